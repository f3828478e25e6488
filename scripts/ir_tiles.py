#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_tiles.py  Static drop at each tile instance
# ---------------------------------------------------------------------------
import argparse
import csv
import gzip
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


class CheckFailed(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def nominal_volts(liberty):
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as stream:
        for line in stream:
            match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line)
            if match:
                return float(match[1])
    raise CheckFailed(f"{liberty} states no nom_voltage")


def read_report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise CheckFailed(f"missing {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckFailed(f"{path} is not JSON: {error}")


def figure(report, name, folder):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise CheckFailed(f"{folder}/report.json has no figure {name}")
    return float(value)


# The item text starts with the value, as in "0.41234 % (at most 0.6), ..."
def rail_drops(report, folder):
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([-+\d.eE]+) %", item.get("text", ""))
        if match and value:
            drops[match[1]] = float(value[1])
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CheckFailed(f"{folder}/report.json gives no ir drop of {', '.join(missing)}")
    return drops


# Columns: Instance, Terminal, Layer, X location, Y location, Voltage
def instance_volts(path, instances):
    if not Path(path).is_file():
        raise CheckFailed(f"missing {path}")
    found = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or not {"Instance", "Voltage"} <= set(reader.fieldnames):
            raise CheckFailed(f"{path} has no Instance and Voltage columns")
        for row in reader:
            name = row["Instance"].replace("\\", "")
            if name in instances:
                try:
                    found.setdefault(name, []).append(float(row["Voltage"]))
                except ValueError:
                    raise CheckFailed(f"{path}: voltage {row['Voltage']!r} of {name} is not a number")
    missing = [name for name in instances if name not in found]
    if missing:
        raise CheckFailed(f"{path} has no voltage at {', '.join(missing)}")
    return found


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def check(args):
    supply = nominal_volts(args.supply_lib)
    instances = [f"u_tile_{index}" for index in range(args.tiles)]

    top = read_report(args.top)
    tile = read_report(args.tile)
    tile_drops = rail_drops(tile, args.tile)
    tile_worst = figure(tile, "ir_drop_pct", args.tile)
    if abs(max(tile_drops.values()) - tile_worst) > 1e-3 * max(tile_worst, 1e-3):
        raise CheckFailed(f"the tile's rail drops {tile_drops} do not give its ir_drop_pct {tile_worst}")
    top_worst = figure(top, "ir_drop_pct", args.top)

    rows = []
    for rail in RAILS:
        volts = instance_volts(Path(args.top) / "ir" / f"{rail}.voltage.csv", instances)
        level = supply if rail == "VDD" else 0.0
        for name in instances:
            top_pct = 100.0 * max(abs(value - level) for value in volts[name]) / supply
            rows.append((name, rail, top_pct, tile_drops[rail], top_pct + tile_drops[rail]))
        if max(row[2] for row in rows if row[1] == rail) > top_worst + 1e-6:
            raise CheckFailed(f"the drop at a tile on {rail} exceeds the top's own ir_drop_pct {top_worst}")

    lines = [f"supply {supply:g} V, limit {args.limit:g} % of supply at virus power",
             f"{'instance':<10}{'rail':<6}{'top_pct':>9}{'tile_pct':>10}{'sum_pct':>9}{'sum_mv':>8}  verdict"]
    failed = []
    for name, rail, top_pct, tile_pct, total in rows:
        verdict = "pass" if total <= args.limit else "FAIL"
        if verdict == "FAIL":
            failed.append(f"{name} {rail}")
        lines.append(f"{name:<10}{rail:<6}{top_pct:>9.3f}{tile_pct:>10.3f}{total:>9.3f}"
                     f"{10 * supply * total:>8.2f}  {verdict}")
    summary = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(summary)
    print(summary, end="")
    if failed:
        raise CheckFailed(f"over {args.limit:g} %: {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--tile", required=True, help="the tile's sign-off folder")
    parser.add_argument("--supply-lib", required=True, help="a Liberty file of the power corner")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--limit", type=float, default=2.4)
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        check(args)
    except CheckFailed as failure:
        print(f"FAIL: {failure}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
