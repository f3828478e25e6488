#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh  Continuous integration steps and their summary
# ---------------------------------------------------------------------------
# The function checks of both levels and the placed levels' early sign-off
# run in the background beside the layout flow, and the netlist checks
# beside each other once their inputs are built. Every step is run, and
# each failure is counted.
set -u
cd "$(dirname "$0")/.."

ci_dir=build/ci
rm -rf "$ci_dir"
mkdir -p "$ci_dir"
passed=0
failed=0

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (log: $ci_dir/$name.log)"
    tail -n 15 "$ci_dir/$name.log"
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1
  shift
  "$@" > "$ci_dir/$name.log" 2>&1
  record "$name" $?
}

background() {
  local name=$1
  shift
  ( "$@" > "$ci_dir/$name.log" 2>&1
    echo $? > "$ci_dir/$name.status" ) &
}

collect() {
  local name=$1
  tail -n 3 "$ci_dir/$name.log"
  record "$name" "$(cat "$ci_dir/$name.status" 2>/dev/null || echo 1)"
}

# ---------------------------------------------------------------------------
# Function checks: design rules, bench runs, mutants and coverage
# ---------------------------------------------------------------------------
for level in lpm_tile lpm_top; do
  background "$level.function" signoff run "signoff/$level.toml" \
    --only lock,design,bench,mutants,coverage --out "$ci_dir/$level.function"
done

step lint make lint
step model-check make model-check
background bench-probes make bench-probes

# ---------------------------------------------------------------------------
# Tile: layout to GDS, views, checks
# ---------------------------------------------------------------------------
step tile-place make tile-place
background tile-early signoff run signoff/lpm_tile.toml --early \
  build/tile/results/asap7/lpm_tile/base/3_place.odb.def --out build/signoff_early_tile
step tile-check make tile-check
step tile-final make tile-final tile-gds tile-abstract tile-netlist
step tile-route-gate scripts/route_gate.sh tile build/tile/logs/asap7/lpm_tile/base

# The tile's netlist checks run beside the top's layout. Their inputs are
# built by now, and the cell models are made once, ahead of every scan run.
step scan-cells make scan-cells
background equiv-tile make equiv-tile
background tile-scan-shift make tile-scan-shift

# ---------------------------------------------------------------------------
# Top: layout to GDS, checks
# ---------------------------------------------------------------------------
step top-place make top-place
background top-early signoff run signoff/lpm_top.toml --early \
  build/top/results/asap7/lpm_top/base/3_place.odb.def --out build/signoff_early_top
step top-check make top-check
step sources-check make sources-check
step top-final make top-final top-gds top-netlist
step top-route-gate scripts/route_gate.sh top build/top/logs/asap7/lpm_top/base

# ---------------------------------------------------------------------------
# Netlist checks: equivalence, chains, scan shift, reset, Vt share
# ---------------------------------------------------------------------------
# Side by side, each in a make of its own on inputs that are built
background equiv-top make equiv-top
background top-scan-shift make top-scan-shift
background xcheck make xcheck
step chains-check make chains-check
step vt-check make vt-check
step util-check make util-check

wait
for name in equiv-tile tile-scan-shift equiv-top top-scan-shift xcheck \
            tile-early top-early lpm_tile.function lpm_top.function bench-probes; do
  collect "$name"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
