# ---------------------------------------------------------------------------
# Makefile  Build, test and hand-off targets of Tewkesbury-LPM
# ---------------------------------------------------------------------------
# Run from the project's root. Results go under build/.
SHELL := /bin/bash

include tools/flow.mk
include flow/stamps.mk
include flow/tile.mk
include flow/top.mk
include scripts/checks_scan.mk
include scripts/checks_sta.mk
include scripts/checks_power.mk

.PHONY: all lint bench bench-probes designs model-check ci signoff clean

all: tile-place top-place

# ---------------------------------------------------------------------------
# RTL checks
# ---------------------------------------------------------------------------
RTL_FILES   := rtl/common/lpm_pkg.sv $(filter-out rtl/common/lpm_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
               $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_FILES := model/lpm_like_pkg.sv model/lpm_model_pkg.sv tb/lpm_tb_pkg.sv tb/lpm_tap_driver.sv tb/lpm_tb.sv
SRAM_MODELS := $(sort $(wildcard tb/models/*.v))
CELL_MODELS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RUNS  := workload virus patterns batches errors backpressure offsets longrows reset mbist random dispatch
PROBE_RUNS  := tile_load crossing

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-DECLFILENAME -Wno-TIMESCALEMOD \
	  -Wno-MULTITOP -Irtl/common --top-module lpm_top scripts/lint.vlt $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)

build/bench/lpm_tb: $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES) $(wildcard tb/*.svh model/*.svh)
	mkdir -p build/bench
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Irtl/common -Itb -Imodel \
	  --top-module lpm_tb --Mdir build/bench/obj -o ../lpm_tb \
	  $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES) > build/bench/build.log 2>&1 \
	  || (tail -30 build/bench/build.log; false)

# The probe runs watch the tile ports and model the MBIST status
# synchronizer by name (tb/lpm_bench_probes.svh), so they are built apart,
# run on the RTL alone, and are not among the sign-off command's runs.
build/bench/lpm_tb_probes: $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES) $(wildcard tb/*.svh model/*.svh)
	mkdir -p build/bench
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Irtl/common -Itb -Imodel \
	  +define+LPM_BENCH_PROBES --top-module lpm_tb --Mdir build/bench/probes_obj -o ../lpm_tb_probes \
	  $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES) > build/bench/probes_build.log 2>&1 \
	  || (tail -30 build/bench/probes_build.log; false)

bench: build/bench/lpm_tb build/bench/lpm_tb_probes
	for run in $(BENCH_RUNS); do \
	  build/bench/lpm_tb +test=$$run +period_ns=0.68 > build/bench/$$run.log 2>&1 & \
	done; \
	for run in $(PROBE_RUNS); do \
	  build/bench/lpm_tb_probes +test=$$run +period_ns=0.68 > build/bench/$$run.log 2>&1 & \
	done; wait; \
	status=0; for run in $(BENCH_RUNS) $(PROBE_RUNS); do \
	  if [ "$$(tail -n 1 build/bench/$$run.log)" = "BENCH PASS" ] || grep -q "^BENCH PASS" build/bench/$$run.log; then \
	    echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; exit $$status

bench-probes: build/bench/lpm_tb_probes
	for run in $(PROBE_RUNS); do \
	  build/bench/lpm_tb_probes +test=$$run +period_ns=0.68 > build/bench/$$run.log 2>&1 & \
	done; wait; \
	status=0; for run in $(PROBE_RUNS); do \
	  if grep -q "^BENCH PASS" build/bench/$$run.log && ! grep -q "BENCH FAIL" build/bench/$$run.log; then \
	    echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; exit $$status

designs:
	python3 scripts/design_json.py

# Reference LIKE function against Python's regular expressions
model-check:
	python3 model/like_check.py

clean:
	rm -rf build/*

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Every level to GDS, with the final DEF that the sign-off configurations
# read, the whole sign-off of the tile and then of the top,
# whose levels check reads the tile's run, and the project's own checks.
# Every step runs, and the target fails if any of them failed. The own
# checks run side by side, each with its own logs under build/. A flat
# timing session holds about 5 GB, so four jobs stay well inside 48 GB.
OWN_CHECKS := chains-check tile-scan-shift top-scan-shift xcheck vt-check util-check \
              flat-timing clock-check virus-ratio ir-tiles
CHECK_JOBS ?= 4

signoff: tile-final tile-gds tile-abstract tile-netlist top-final top-gds top-netlist
	status=0; \
	signoff run signoff/lpm_tile.toml --record || status=1; \
	signoff run signoff/lpm_top.toml -j 8 --record || status=1; \
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) --output-sync=target $(OWN_CHECKS) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# GDS, LEF, Liberty of each corner, netlists, SPEF and plain SDC of both
# levels, written from their final databases into build/handoff with a
# manifest, and checked against each other (make handoff-check).
include flow/handoff.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci:
	bash scripts/ci.sh
