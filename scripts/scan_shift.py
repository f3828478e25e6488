#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation of a level's netlist
# ---------------------------------------------------------------------------
import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_chains import NetlistError, package_value, read_report  # noqa: E402

HARNESS = Path(__file__).resolve().parent / "scan_shift.sv"
MARGIN = 128
SHORTEST_COMPARE = 64


# ---------------------------------------------------------------------------
# Expected chains per scan port
# ---------------------------------------------------------------------------
def expected_lengths(arguments):
    own = package_value(arguments.package, arguments.chains)
    report = read_report(arguments.report)
    if sorted(report) != list(range(own)):
        raise NetlistError(f"{arguments.report}: chains {sorted(report)}, expected 0 to {own - 1}")
    lengths = [report[index][0] for index in range(own)]
    if arguments.level == "top":
        block_chains = package_value(arguments.package, "TILE_SCAN_CHAINS")
        blocks = package_value(arguments.package, "TILES")
        block_report = read_report(arguments.block_report)
        if sorted(block_report) != list(range(block_chains)):
            raise NetlistError(f"{arguments.block_report}: chains {sorted(block_report)}, "
                               f"expected 0 to {block_chains - 1}")
        for _ in range(blocks):
            lengths.extend(block_report[index][0] for index in range(block_chains))
    return lengths


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def simulate(arguments, files, cycles, log):
    defines = ["-DLEVEL_TOP"] if arguments.level == "top" else []
    plusargs = [f"+cycles={cycles}", f"+seed={arguments.seed}"]
    work = Path(arguments.work)
    if arguments.simulator == "icarus":
        image = work / "scan_shift.vvp"
        commands = [["iverilog", "-g2012", *defines, "-s", "scan_shift", "-o", str(image), *map(str, files)],
                    ["vvp", "-n", str(image), *plusargs]]
    else:
        commands = [[*shlex.split(arguments.simulator), *defines, "--top", "scan_shift",
                     *map(str, files), *plusargs]]
    started = time.monotonic()
    with open(log, "w") as output:
        for command in commands:
            output.write(" ".join(command) + "\n")
            output.flush()
            remaining = arguments.timeout - (time.monotonic() - started)
            try:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=max(remaining, 1)).returncode
            except subprocess.TimeoutExpired:
                raise NetlistError(f"simulation ran over {arguments.timeout} s (log: {log})")
            if status != 0:
                raise NetlistError(f"{command[0]} ended with {status} (log: {log})")
    return time.monotonic() - started


def read_trace(log, ports, cycles):
    inputs = []
    outputs = []
    finished = False
    for line in Path(log).read_text().splitlines():
        if not line.startswith("SHIFT "):
            continue
        fields = line.split()
        if fields[1] == "END":
            finished = int(fields[2]) == cycles
            continue
        if len(fields) != 4 or int(fields[1]) != len(inputs) or len(fields[2]) != ports or len(fields[3]) != ports:
            raise NetlistError(f"{log}: unparsed line: {line}")
        inputs.append(fields[2][::-1])
        outputs.append(fields[3][::-1].lower())
    if not finished or len(inputs) != cycles:
        raise NetlistError(f"{log}: {len(inputs)} of {cycles} cycles recorded")
    return inputs, outputs


def measure(inputs, outputs, port):
    """Delays and polarities at which scan_out[port] repeats scan_in[port]"""
    sent = [int(row[port]) for row in inputs]
    seen = [row[port] for row in outputs]
    found = []
    for delay in range(len(sent) - SHORTEST_COMPARE + 1):
        for inverted in (0, 1):
            if all(seen[cycle] == str(sent[cycle - delay] ^ inverted) for cycle in range(delay, len(sent))):
                found.append((delay, inverted))
    return found


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-report")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models of every threshold")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--package", default="rtl/common/lpm_pkg.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default="icarus",
                        help="icarus, or a command taking -D, --top, files and plusargs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=110)
    arguments = parser.parse_args()
    arguments.chains = "TOP_SCAN_CHAINS" if arguments.level == "top" else "TILE_SCAN_CHAINS"

    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        for path in [arguments.netlist, arguments.report, *arguments.macros] + (
                [arguments.block_netlist, arguments.block_report] if arguments.level == "top" else []):
            if not path or not Path(path).is_file():
                raise NetlistError(f"missing input: {path}")
        lengths = expected_lengths(arguments)
        cycles = max(lengths) + MARGIN
        files = [arguments.package, *arguments.cells, *arguments.macros]
        if arguments.level == "top":
            files.append(arguments.block_netlist)
        files += [arguments.netlist, HARNESS]

        log = work / "scan_shift.log"
        seconds = simulate(arguments, files, cycles, log)
        inputs, outputs = read_trace(log, len(lengths), cycles)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    # Each port against its chain
    failures = 0
    print(f"{'port':>4}  {'chain':>5}  {'measured':>8}  {'inverted':>8}  result")
    for port, length in enumerate(lengths):
        found = measure(inputs, outputs, port)
        unknown = [cycle for cycle in range(min(length, cycles), cycles) if outputs[cycle][port] not in "01"]
        passed = found == [(length, length % 2)] and not unknown
        if unknown:
            verdict = f"FAIL X or Z in {len(unknown)} cycles from {unknown[0]}"
        elif not found:
            verdict = "FAIL no delay repeats the input"
        elif not passed:
            verdict = f"FAIL expected {length} and {'inverted' if length % 2 else 'true'}"
        else:
            verdict = "ok"
        measured = ", ".join(str(delay) for delay, _ in found) or "-"
        inverted = ", ".join("yes" if flag else "no" for _, flag in found) or "-"
        print(f"{port:>4}  {length:>5}  {measured:>8}  {inverted:>8}  {verdict}")
        failures += not passed

    print(f"scan_shift: {arguments.level}, {len(lengths)} chains, {cycles} cycles, {seconds:.0f} s of simulation")
    if failures:
        print(f"scan_shift: {failures} chains failed")
        return 1
    print("scan_shift: every chain passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
