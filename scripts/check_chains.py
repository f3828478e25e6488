#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_chains.py  Scan chains traced through a gate netlist
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)

MAX_CHAIN = 500


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------
def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped[1:]))
        elif name is not None:
            tokens.append(("id", name))
        elif number is not None:
            tokens.append(("num", number))
        elif other is not None:
            tokens.append(("op", other))
    return tokens


def constant_bits(number):
    if "'" not in number:
        value = int(number)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(32))]
    size, _, rest = number.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(size) if size else 32
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(width))]


def bit_name(name, index):
    return f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [bit_name(name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction
                for bit in self.bits(port)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{token[1]}' "
                               f"at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "id" and token[1] not in ("input", "output", "inout", "wire", "logic", "reg"):
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif self.peek()[0] == "id":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected '{keyword}' in {module.name}")
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.direction[name] = kind
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self, module):
        token = self.take()
        if token[1] == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if token[0] == "num":
            return constant_bits(token[1])
        if token[0] != "id":
            raise NetlistError(f"{self.path}: unexpected '{token[1]}' in an expression")
        name = token[1]
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take()[1])
                self.take("]")
                step = -1 if first >= last else 1
                return [bit_name(name, index) for index in range(first, last + step, step)]
            self.take("]")
            return [bit_name(name, first)]
        return module.bits(name)

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            depth = 0
            self.take("#")
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text), path).modules()


# Port directions and widths of library cells and macros
LIBRARY_MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
LIBRARY_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")


def read_library(paths, names=None):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in LIBRARY_MODULE.finditer(text):
            name = match.group(1)
            if names is not None and name not in names:
                continue
            cell = Module(name)
            for port in LIBRARY_PORT.finditer(match.group(3)):
                for port_name in re.split(r"[,\s]+", port.group(5).strip()):
                    if not port_name:
                        continue
                    cell.ports.append(port_name)
                    cell.direction[port_name] = port.group(1)
                    if port.group(2):
                        cell.ranges[port_name] = (int(port.group(3)), int(port.group(4)))
            cells[name] = cell
            # The kit's models are RVT only, and the other thresholds share their pins
            if name.endswith("_ASAP7_75t_R"):
                for threshold in ("L", "SL"):
                    cells[name[:-1] + threshold] = cell
    return cells


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.alias = {}
        self.driver = {}
        self.loads = {}
        self.instances = {}
        for left, right in module.assigns:
            self.join(left, right)
        for bit in module.port_bits("input"):
            self.drive(bit, ("port", bit))
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.net(bit), []).append(("port", bit))
        for cell, name, pins in module.instances:
            if not pins and cell not in library:
                continue
            if cell not in library:
                raise NetlistError(f"no model of cell {cell} (instance {name})")
            master = library[cell]
            connections = {}
            for pin, bits in pins.items():
                if pin not in master.direction:
                    raise NetlistError(f"cell {cell} has no pin {pin} (instance {name})")
                pin_bits = master.bits(pin)
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{name}.{pin}: {len(bits)} bits on a {len(pin_bits)}-bit pin")
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.net(net)
                    connections[pin_bit] = net
                    if master.direction[pin] == "output":
                        self.drive(net, (name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.instances[name] = (cell, connections)

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left = self.net(left)
        right = self.net(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.alias[left] = right

    def drive(self, net, source):
        net = self.net(net)
        if net.startswith("1'b"):
            return
        if net in self.driver and self.driver[net] != source:
            raise NetlistError(f"net {net} has two drivers: {self.driver[net]} and {source}")
        self.driver[net] = source

    def pin(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def cell(self, instance):
        return self.instances[instance][0]


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_flop(cell):
    return cell.startswith(("SDF", "DFF", "ASYNC_DFF"))


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


def through_buffers(design, net):
    """Driver of a net behind buffers and inverters, and the inversions passed"""
    inversions = 0
    seen = set()
    while True:
        if net is None:
            return ("undriven", "unconnected pin"), inversions
        if net.startswith("1'b"):
            return ("constant", net), inversions
        source = design.driver.get(net)
        if source is None:
            return ("undriven", net), inversions
        instance, pin = source
        if instance == "port":
            return source, inversions
        cell = design.cell(instance)
        if not (is_buffer(cell) or is_inverter(cell)) or net in seen:
            return source, inversions
        seen.add(net)
        inversions += is_inverter(cell)
        net = design.pin(instance, "A")


def clock_root(design, instance, cache):
    """Port that clocks an instance, through buffers, inverters and clock gates"""
    net = design.pin(instance, "CLK")
    trail = []
    root = None
    while root is None:
        if net is None or net.startswith("1'b"):
            root = "none"
            break
        if net in cache:
            root = cache[net]
            break
        trail.append(net)
        source = design.driver.get(net)
        if source is None:
            root = "none"
        elif source[0] == "port":
            root = re.sub(r"\[\d+\]$", "", source[1])
        else:
            cell = design.cell(source[0])
            if is_buffer(cell) or is_inverter(cell):
                net = design.pin(source[0], "A")
            elif is_clock_gate(cell):
                net = design.pin(source[0], "CLK")
            else:
                root = f"logic {source[0]}"
        if len(trail) > 1000:
            root = "loop"
    for visited in trail:
        cache[visited] = root
    return root


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.source = None
        self.through = []
        self.problems = []


def trace_chain(design, index, blocks):
    """Chain ending at scan_out[index], walked back to its scan input.

    blocks maps a hardened block's instance to the chains inside it, as a
    list of (length, inversions) by chain number."""
    chain = Chain(index)
    net = design.net(bit_name("scan_out", index))
    seen = set()
    while True:
        source, inversions = through_buffers(design, net)
        chain.inversions += inversions
        if source[0] == "port":
            chain.source = source[1]
            break
        if source[0] in ("constant", "undriven"):
            chain.problems.append(f"{source[0]} net {source[1]} after {len(chain.flops)} flops")
            break
        instance, pin = source
        if instance in seen:
            chain.problems.append(f"loop at {instance}")
            break
        seen.add(instance)
        cell = design.cell(instance)
        if is_scan_flop(cell) and pin == "QN":
            chain.flops.append(instance)
            chain.inversions += 1
            net = design.pin(instance, "SI")
            if net is None:
                chain.problems.append(f"{instance} has no SI connection")
                break
            continue
        match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if instance in blocks and match:
            number = int(match.group(1))
            length, block_inversions = blocks[instance][number]
            chain.through.append((instance, number, length))
            chain.inversions += block_inversions
            net = design.pin(instance, bit_name("scan_in", number))
            continue
        chain.problems.append(f"stopped at {cell} {instance} pin {pin} after {len(chain.flops)} flops")
        break
    chain.flops.reverse()
    chain.through.reverse()
    return chain


def chain_length(chain):
    return len(chain.flops) + sum(length for _, _, length in chain.through)


# ---------------------------------------------------------------------------
# Chain report of the layout
# ---------------------------------------------------------------------------
def read_report(path):
    """Chains of the layout's report: {chain: (length, first flop, last flop)}"""
    chains = {}
    header = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[:2] == ["chain", "flops"]:
            header = True
            continue
        if (header and len(fields) == 5 and fields[0].isdigit() and fields[1].isdigit()
                and re.fullmatch(r"\d+(\.\d*)?", fields[2])):
            chain = int(fields[0])
            if chain in chains:
                raise NetlistError(f"{path}:{number}: chain {chain} listed twice")
            # The layout's database escapes the brackets in instance names
            chains[chain] = (int(fields[1]), fields[3].replace("\\", ""), fields[4].replace("\\", ""))
            continue
        raise NetlistError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


# ---------------------------------------------------------------------------
# Package constants
# ---------------------------------------------------------------------------
def package_value(package, name):
    match = re.search(rf"\b{name}\s*=\s*(\d+)\s*;", Path(package).read_text())
    if not match:
        raise NetlistError(f"{package}: no value for {name}")
    return int(match.group(1))


def synchronizer_patterns(rtl_files):
    """Flop name patterns of synchronizer first stages and of reset synchronizers"""
    first_stages = []
    reset_stages = []
    for path in rtl_files:
        text = Path(path).read_text()
        for module, stage in (("lpm_sync", r"meta"), ("lpm_reset_sync", r"stage\[0\]")):
            for match in re.finditer(rf"\b{module}\b\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.S):
                first_stages.append(rf"(^|\.){match.group(1)}\.{stage}(\[\d+\])?\$")
                if module == "lpm_reset_sync":
                    reset_stages.append(rf"(^|\.){match.group(1)}\.stage\[\d+\]\$")
    never = r"(?!)"
    return re.compile("|".join(first_stages) or never), re.compile("|".join(reset_stages) or never)


# ---------------------------------------------------------------------------
# Checks of one level
# ---------------------------------------------------------------------------
def check_level(arguments):
    failures = []

    def result(name, passed, detail):
        print(f"{'ok' if passed else 'FAIL':4} {name:22} {detail}")
        if not passed:
            failures.append(name)

    library_files = arguments.cells + arguments.macros
    netlists = read_netlist(arguments.netlist)
    if arguments.design not in netlists:
        raise NetlistError(f"{arguments.netlist}: no module {arguments.design}")
    library = read_library(library_files)

    # Chains of the hardened blocks, from their own netlist
    blocks = {}
    block_chains = {}
    if arguments.block_netlist:
        block_module = read_netlist(arguments.block_netlist)[arguments.block]
        library[arguments.block] = block_module
        block_design = Design(block_module, library)
        count = len(block_module.bits("scan_out"))
        block_chains = [trace_chain(block_design, index, {}) for index in range(count)]
        for chain in block_chains:
            if chain.problems or chain.source != bit_name("scan_in", chain.index):
                raise NetlistError(f"{arguments.block} chain {chain.index} is broken: "
                                   f"{chain.problems or chain.source}")

    design = Design(netlists[arguments.design], library)
    for instance, (cell, _) in design.instances.items():
        if cell == arguments.block:
            blocks[instance] = [(len(chain.flops), chain.inversions) for chain in block_chains]

    wanted = package_value(arguments.package, arguments.chains)
    ports = len(design.module.bits("scan_out"))
    own_chains = [trace_chain(design, index, {}) for index in range(wanted)]
    block_ports = [trace_chain(design, index, blocks) for index in range(wanted, ports)]

    # Count and ports
    result("chain count", ports == wanted + len(blocks) * len(block_chains),
           f"{wanted} chains of {arguments.design} ({arguments.chains}), "
           f"{len(blocks)} blocks of {len(block_chains)}, {ports} scan outputs")

    broken = [f"{chain.index}: {chain.problems[0]}" for chain in own_chains + block_ports if chain.problems]
    wrong_port = [f"{chain.index} from {chain.source}" for chain in own_chains + block_ports
                  if not chain.problems and chain.source != bit_name("scan_in", chain.index)]
    result("chains traced", not broken and not wrong_port,
           f"{len(own_chains) + len(block_ports)} chains from scan_out back to scan_in; "
           f"broken: {broken[:3]} wrong input: {wrong_port[:3]}")

    # Tile chains through the top
    if blocks:
        expected = {}
        for position, instance in enumerate(sorted(blocks, key=lambda name: int(re.sub(r"\D", "", name) or 0))):
            for number in range(len(block_chains)):
                expected[wanted + position * len(block_chains) + number] = (instance, number)
        misrouted = []
        for chain in block_ports:
            if chain.problems:
                continue
            if chain.flops or [(instance, number) for instance, number, _ in chain.through] != [expected[chain.index]]:
                misrouted.append(f"{chain.index}: {len(chain.flops)} flops, through "
                                 f"{[(instance, number) for instance, number, _ in chain.through]}")
        result("block chains", not misrouted,
               f"scan port {wanted} + {len(block_chains)}t + c through chain c of block t alone; "
               f"wrong: {misrouted[:3]}")

    # Length and balance
    lengths = [len(chain.flops) for chain in own_chains]
    longest = max(lengths) if lengths else 0
    shortest = min(lengths) if lengths else 0
    result("chain length", longest <= MAX_CHAIN, f"longest {longest} flops, limit {MAX_CHAIN}")
    result("balance", longest - shortest <= 1, f"{shortest} to {longest} flops, within 1 allowed")

    # Membership by clock
    cache = {}
    on_chain = {}
    for chain in own_chains:
        for flop in chain.flops:
            on_chain.setdefault(flop, []).append(chain.index)
    clocks = {}
    for instance, (cell, _) in design.instances.items():
        if is_flop(cell):
            clocks[instance] = clock_root(design, instance, cache)
    if not arguments.rtl:
        raise NetlistError("no RTL files to find the synchronizers in")
    first_stage, reset_stage = synchronizer_patterns(arguments.rtl)
    missing = []
    twice = [flop for flop, indices in on_chain.items() if len(indices) > 1]
    tck_on_chain = []
    off_chain = []
    unclocked = []
    for instance, root in sorted(clocks.items()):
        cell = design.cell(instance)
        if root not in ("clk", "tap_tck"):
            unclocked.append(f"{instance} ({root})")
        elif root == "tap_tck" and instance in on_chain:
            tck_on_chain.append(instance)
        elif root == "clk" and instance not in on_chain:
            if is_scan_flop(cell):
                missing.append(instance)
            elif not reset_stage.search(instance):
                off_chain.append(instance)
    scan_flops = sum(1 for instance, root in clocks.items() if root == "clk" and is_scan_flop(design.cell(instance)))
    result("clock roots", not unclocked, f"{len(clocks)} flops; not clocked by clk or tap_tck: {unclocked[:3]}")
    result("clk flops on chains", not missing and not twice,
           f"{sum(lengths)} on chains of {scan_flops} clk scan flops; "
           f"off: {len(missing)} {missing[:3]}; on two: {twice[:3]}")
    result("non-scan clk flops", not off_chain,
           f"{sum(1 for i, r in clocks.items() if r == 'clk' and not is_scan_flop(design.cell(i)))} "
           f"outside the chains, all reset synchronizer stages; others: {off_chain[:3]}")
    tck_flops = sum(1 for root in clocks.values() if root == "tap_tck")
    result("tck flops", not tck_on_chain, f"{tck_flops} tap_tck flops, on a chain: {tck_on_chain[:3]}")

    # Chain ends
    bad_ends = [f"{chain.index}: {chain.flops[-1]}" for chain in own_chains
                if chain.flops and first_stage.search(chain.flops[-1])]
    first_stages = sum(1 for instance in clocks if first_stage.search(instance))
    result("chain ends", not bad_ends, f"no chain ends on one of {first_stages} synchronizer first stages; "
                                        f"wrong: {bad_ends[:3]}")

    # Scan enable
    enable_faults = []
    for chain in own_chains:
        for flop in chain.flops:
            source, inversions = through_buffers(design, design.pin(flop, "SE"))
            if source != ("port", "scan_en") or inversions % 2:
                enable_faults.append(f"{flop} from {source} through {inversions} inverters")
    result("scan enable", not enable_faults, f"SE of every chain flop from scan_en through buffers; "
                                             f"wrong: {len(enable_faults)} {enable_faults[:2]}")

    gate_faults = []
    gates = [instance for instance, (cell, _) in design.instances.items() if is_clock_gate(cell)]
    for gate in gates:
        source, inversions = through_buffers(design, design.pin(gate, "SE"))
        if source != ("port", "scan_en") or inversions % 2:
            gate_faults.append(f"{gate} from {source} through {inversions} inverters")
    result("clock gate enable", not gate_faults, f"test enable of {len(gates)} clock gates from scan_en; "
                                                 f"wrong: {gate_faults[:2]}")

    # Layout report
    report = read_report(arguments.report)
    mismatches = []
    if sorted(report) != list(range(wanted)):
        mismatches.append(f"report lists chains {sorted(report)[:3]}..{sorted(report)[-3:]}, {len(report)} in all")
    for chain in own_chains:
        if chain.index not in report:
            continue
        length, first, last = report[chain.index]
        if length != len(chain.flops):
            mismatches.append(f"chain {chain.index}: report {length}, netlist {len(chain.flops)}")
        elif chain.flops and (first, last) != (chain.flops[0], chain.flops[-1]):
            mismatches.append(f"chain {chain.index}: report {first} to {last}, "
                              f"netlist {chain.flops[0]} to {chain.flops[-1]}")
    result("layout report", not mismatches, f"{arguments.report}; mismatches: {mismatches[:3]}")

    if failures:
        print(f"check_chains: {len(failures)} checks failed")
        return 1
    print("check_chains: all checks passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--package", default="rtl/common/lpm_pkg.sv")
    parser.add_argument("--chains", required=True, help="package constant of the chain count")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--block", default="lpm_tile")
    parser.add_argument("--block-netlist")
    arguments = parser.parse_args()
    try:
        return check_level(arguments)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL check_chains: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
