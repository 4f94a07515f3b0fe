#!/usr/bin/env python3
"""Scan capture on a stitched netlist, checked against the synthesized netlist with the same register state."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from netlist import is_net, plain_name, read_models, read_netlist, reference
from scan_shift import CHAINS, KIT_MODELS, closing_parenthesis, read_chains

BENCH = Path(__file__).with_name("capture_tb.sv")
REFERENCE_MODELS = Path(__file__).with_name("cell_models_reference.sv")
TOP = "capture_tb"
REFERENCE_TOP = "capture_reference_tb"

FLOP_CELL = re.compile(r"sg13g2_s?dfrbpq_\d+")
SPARE_PREFIX = "spare_"
SCAN_FLOP_CELL = re.compile(r"sg13g2_sdfrbpq_\d+")
GATE_CELL = "sg13g2_slgcp_1"
# The RTL's root, control and bank read gates take test_mode and are open in capture. Every other gate takes
# its domain's scan enable and runs on its functional enable in capture.
TEST_MODE_GATE = re.compile(r"u_clock_reset\.u_(ctl|sw)_gate\.u_cell|gen_bank\[\d+\]\.u_bank\.u_read_gate\.u_cell")
MACRO_CELLS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")

# Inputs that the testbench drives itself, and inputs held at one value in every load
BENCH_INPUTS = ("clk", "scan_en", "scan_in")
HELD_INPUTS = {"rst_n": 1, "tap_trst_n": 0, "tap_tck": 0, "test_mode": 1}
LOADS = 8
SURVEY_CANDIDATES = 160
DENSITIES = (0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)
STRAGGLER_CANDIDATES = 24
JUSTIFY_ROUNDS = 3
JUSTIFY_CANDIDATES = 6
JUSTIFY_BUDGET = 4000
CELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

UNLOAD = re.compile(r"unload (\d+) (\d+) ([01xzXZ]+)")
VECTOR = re.compile(r"(outputs|gates|loaded|data|resets|state) (\d+) ([01xzXZ]+)")


def fail(message):
    sys.exit(f"ERROR: {message}")


class Design:
    """A flat netlist with the driver and the loads of every net bit."""

    def __init__(self, path, models):
        self.path = path
        self.models = models
        self.netlist = read_netlist(path)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in self.netlist.instances:
            name = plain_name(instance.name)
            cell = models.get(instance.cell)
            if cell is None:
                fail(f"{path}: no model of cell {instance.cell} ({name})")
            self.instances[name] = instance
            for pin, bits in instance.pins.items():
                if pin not in cell.pins:
                    fail(f"{path}: {name} ({instance.cell}) has no pin {pin}")
                for bit in bits:
                    if not is_net(bit):
                        continue
                    if cell.pins[pin][0] == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        # Spare flops are tied low and held in reset, off the chains, and take no part in capture.
        self.flops = {name for name, instance in self.instances.items()
                      if FLOP_CELL.fullmatch(instance.cell) and not name.startswith(SPARE_PREFIX)}
        self.gates = {name for name, instance in self.instances.items() if instance.cell == GATE_CELL}
        self.macros = sorted(name for name, instance in self.instances.items() if instance.cell in MACRO_CELLS)
        self.reach = {}

    def port_bits(self, direction):
        bits = []
        for port, (kind, width) in self.netlist.ports.items():
            if kind != direction:
                continue
            if port in self.netlist.vectors:
                low, high = sorted(self.netlist.vectors[port])
                bits += [(port, index) for index in range(low, high + 1)]
            else:
                bits.append(port)
        return bits

    def input_bits(self, name, skip=()):
        instance = self.instances[name]
        pins = self.models[instance.cell].pins
        return [bit for pin, bits in instance.pins.items() if pins[pin][0] == "input" and pin not in skip
                for bit in bits if is_net(bit)]

    def pin_bit(self, name, pin):
        return self.instances[name].pins[pin][0]

    def macro_reach(self, start):
        """Bit mask of the macros (by index in self.macros) whose outputs reach a net bit through
        combinational cells and clock gates, in the same cycle."""
        stack = [start]
        open_bits = set()
        while stack:
            bit = stack[-1]
            if bit in self.reach:
                stack.pop()
                continue
            driver = self.driver.get(bit)
            if driver is None or driver[0] in self.flops:
                self.reach[bit] = 0
                stack.pop()
                continue
            if driver[0] in self.macros:
                self.reach[bit] = 1 << self.macros.index(driver[0])
                stack.pop()
                continue
            inputs = self.input_bits(driver[0])
            pending = [item for item in inputs if item not in self.reach]
            if pending:
                if bit in open_bits:
                    fail(f"{self.path}: combinational loop through {driver[0]}")
                open_bits.add(bit)
                stack += pending
                continue
            mask = 0
            for item in inputs:
                mask |= self.reach[item]
            self.reach[bit] = mask
            open_bits.discard(bit)
            stack.pop()
        return self.reach[start]

    def sources(self, start):
        """Flops and input port bits in the combinational fan-in of a net bit."""
        flops = set()
        ports = set()
        seen = {start}
        queue = [start]
        while queue:
            bit = queue.pop()
            driver = self.driver.get(bit)
            if driver is None:
                ports.add(bit)
            elif driver[0] in self.flops:
                flops.add(driver[0])
            elif driver[0] not in self.macros:
                for item in self.input_bits(driver[0]):
                    if item not in seen:
                        seen.add(item)
                        queue.append(item)
        return flops, ports

    def clocked_flops(self, gate):
        """Flops whose clock pin the gate's output reaches through the clock tree."""
        flops = []
        seen = set()
        queue = [self.pin_bit(gate, "GCLK")]
        while queue:
            bit = queue.pop()
            for name, pin in self.loads.get(bit, []):
                if name in self.flops:
                    if pin == "CLK":
                        flops.append(name)
                elif name not in self.gates and name not in self.macros and name not in seen:
                    seen.add(name)
                    instance = self.instances[name]
                    pins = self.models[instance.cell].pins
                    queue += [item for pin_name, bits in instance.pins.items()
                              if pins[pin_name][0] == "output" for item in bits if is_net(item)]
        return flops


def port_of(bit):
    return bit[0] if isinstance(bit, tuple) else bit


def bit_name(bit):
    return f"{bit[0]}[{bit[1]}]" if isinstance(bit, tuple) else bit


def register_bus(flop):
    """Register name of a flop without the synthesis suffix and the bit index, such as u_x.count."""
    name = re.sub(r"\$_[A-Z0-9_]+$", "", flop)
    return re.sub(r"\[\d+\]$", "", name)


def parse_function(text):
    """Liberty function as a tree of ("var", pin), ("const", v), ("not", x), ("and" | "or" | "xor", [x, ...])."""
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def operand():
        word = take()
        if word == "!":
            node = ("not", operand())
        elif word == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif word in ("0", "1"):
            node = ("const", int(word))
        else:
            node = ("var", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def level(kind, operators, lower):
        items = [lower()]
        while peek() in operators:
            take()
            items.append(lower())
        return items[0] if len(items) == 1 else (kind, items)

    def xor():
        return level("xor", ("^",), operand)

    def conjunction():
        return level("and", ("*", "&"), xor)

    def expression():
        return level("or", ("+", "|"), conjunction)

    tree = expression()
    if position != len(words):
        raise ValueError(f"function not understood: {text}")
    return tree


def evaluate(tree, values):
    """Three-valued value of a function tree, with None for unknown."""
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate(item, values) for item in tree[1]]
    if kind == "and":
        return 0 if 0 in results else (None if None in results else 1)
    if kind == "or":
        return 1 if 1 in results else (None if None in results else 0)
    return None if None in results else sum(results) % 2


def read_functions(path):
    """Output functions of the kit's combinational cells."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin and not re.search(r"\bIQN?\b", match.group(1)):
            functions[cell][pin] = parse_function(match.group(1))
    return functions


class Justify:
    """Search for source values that set one net bit to a value, by three-valued simulation of its cone
    and decisions on unknown sources only, with backtracking."""

    def __init__(self, design, functions, bit, fixed, settable):
        self.design = design
        self.functions = functions
        self.bit = bit
        self.fixed = fixed
        self.settable = settable
        self.cells = []
        self.sources = set()
        visited = set()
        stack = [(bit, False)]
        while stack:
            item, done = stack.pop()
            driver = design.driver.get(item)
            if driver is None or driver[0] in design.flops or driver[0] in design.macros \
                    or design.instances[driver[0]].cell not in functions:
                self.sources.add(item)
            elif done:
                self.cells.append(driver[0])
            elif driver[0] not in visited:
                visited.add(driver[0])
                stack.append((item, True))
                stack += [(inner, False) for inner in design.input_bits(driver[0])]
        self.free = {}
        for item in self.sources:
            self.free[item] = item in settable
        for name in self.cells:
            self.free.update({out: any(self.free[inner] for inner in design.input_bits(name))
                              for out in self.outputs(name)})

    def outputs(self, name):
        instance = self.design.instances[name]
        return [bits[0] for pin, bits in instance.pins.items() if pin in self.functions[instance.cell]]

    def simulate(self, assignment):
        values = {item: assignment.get(item, self.fixed.get(item)) for item in self.sources}
        for name in self.cells:
            instance = self.design.instances[name]
            pins = {pin: values.get(bits[0]) for pin, bits in instance.pins.items() if len(bits) == 1}
            for pin, tree in self.functions[instance.cell].items():
                if pin in instance.pins:
                    values[instance.pins[pin][0]] = evaluate(tree, pins)
        return values

    def backtrace(self, values, rng):
        item = self.bit
        while item not in self.sources:
            driver = self.design.driver[item]
            choices = [inner for inner in self.design.input_bits(driver[0])
                       if values.get(inner) is None and self.free.get(inner)]
            if not choices:
                return None
            item = rng.choice(choices)
        return item if item in self.settable else None

    def find(self, target, rng, budget=JUSTIFY_BUDGET):
        assignment = {}
        trail = []
        steps = 0
        while steps < budget:
            steps += 1
            values = self.simulate(assignment)
            value = values.get(self.bit)
            if value == target:
                return assignment
            choice = self.backtrace(values, rng) if value is None else None
            if choice is not None:
                first = rng.randrange(2)
                assignment[choice] = first
                trail.append((choice, first, False))
                continue
            # Conflict or no decision left: flip the latest untried choice
            while trail and trail[-1][2]:
                del assignment[trail.pop()[0]]
            if not trail:
                return None
            choice, first, _ = trail.pop()
            assignment[choice] = 1 - first
            trail.append((choice, 1 - first, True))
        return None


def read_fault(path):
    fields = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key not in ("fault", "gate", "value", "chain", "flop", "register"):
            fail(f"{path}:{number}: unknown field {key}")
        fields[key] = value.split()
    if fields.get("fault") not in (["gate_test_enable"], ["gate_enable_stuck"], ["select_tied"], ["swap"]):
        fail(f"{path}: fault must be gate_test_enable, gate_enable_stuck, select_tied or swap")
    # A chain fault names its flop by chain and position, or by name, which holds from one layout to the next
    if fields["fault"] == ["gate_test_enable"]:
        needed = ("gate",)
    elif fields["fault"] == ["gate_enable_stuck"]:
        needed = ("gate", "value")
        if fields.get("value") not in (["0"], ["1"]):
            fail(f"{path}: a stuck enable has the value 0 or 1")
    elif "register" in fields:
        needed = ("register",)
        if "chain" in fields or "flop" in fields:
            fail(f"{path}: a register is named either by name or by chain and flop, not both")
    else:
        needed = ("chain", "flop")
    for key in needed:
        if key not in fields:
            fail(f"{path}: no {key}")
    return fields


def pin_span(text, instance, pin):
    """Start and end of the connection of one pin of an instance in the netlist text."""
    name = re.escape(instance.name + " " if instance.name.startswith("\\") else instance.name)
    start = re.search(rf"^\s*{re.escape(instance.cell)}\s+{name}\s*\(", text, re.M)
    if start is None:
        fail(f"{plain_name(instance.name)} not found in the netlist text")
    end = closing_parenthesis(text, start.end() - 1)
    found = re.compile(rf"\.{pin}\s*\(").search(text, start.end(), end)
    if found is None:
        fail(f"{plain_name(instance.name)} has no pin {pin}")
    return found.end(), closing_parenthesis(text, found.end() - 1)


def broken_copy(design, chains, fault, out):
    """Copy of the stitched netlist with the fault, and the flops at which the capture must fail."""
    text = design.path.read_text()
    kind = fault["fault"][0]
    if kind == "gate_test_enable":
        gate = fault["gate"][0]
        if gate not in design.gates or TEST_MODE_GATE.fullmatch(gate):
            fail(f"{gate} is not a clock gate on its domain's scan enable in {design.path}")
        replacements = [(pin_span(text, design.instances[gate], "SCE"), "test_mode")]
        targets = design.clocked_flops(gate)
        what = f"SCE of {gate} on test_mode"
    elif kind == "gate_enable_stuck":
        gate = fault["gate"][0]
        value = fault["value"][0]
        if gate not in design.gates or TEST_MODE_GATE.fullmatch(gate):
            fail(f"{gate} is not a clock gate on its domain's scan enable in {design.path}")
        replacements = [(pin_span(text, design.instances[gate], "GATE"), f"1'b{value}")]
        targets = design.clocked_flops(gate)
        what = f"GATE of {gate} stuck at {value}"
    else:
        if "register" in fault:
            register = fault["register"][0]
            found = [(port, chain["flops"].index(register)) for port, chain in sorted(chains.items())
                     if register in chain["flops"]]
            if not found:
                fail(f"{register} is on no scan chain")
            port, position = found[0]
            chain = chains[port]["flops"]
        else:
            chain = chains[int(fault["chain"][0])]["flops"]
            position = int(fault["flop"][0])
            if not 0 <= position < len(chain):
                fail(f"chain {fault['chain'][0]} has no flop {position}")
        if kind == "select_tied":
            flop = chain[position]
            replacements = [(pin_span(text, design.instances[flop], "SCE"), "1'b1")]
            targets = [flop]
            what = f"SCE of {flop} tied to 1'b1"
        else:
            if not 0 <= position < len(chain) - 2:
                fail(f"swap needs two flops and a successor after position {position}")
            first, second, after = chain[position:position + 3]
            spans = [pin_span(text, design.instances[flop], "SCD") for flop in (first, second, after)]
            nets = [text[start:end] for start, end in spans]
            # first, second, after become second, first, after in shift order
            replacements = [(spans[1], nets[0]), (spans[0], nets[2]), (spans[2], nets[1])]
            targets = [first, second]
            what = f"{first} and {second} swapped in shift order"
    for (start, end), net in sorted(replacements, reverse=True):
        text = text[:start] + net + text[end:]
    out.write_text(text)
    return targets, what


def write_bench(folder, final, reference_design, flops, gates, unscanned, chain_count, pins, outputs):
    """Generated parts of the testbenches: ports, and the hierarchical access to flops and gates."""
    folder.mkdir(parents=True, exist_ok=True)
    shift_pins = sum(HELD_INPUTS.get(port_of(bit), 0) << index for index, bit in enumerate(pins))
    lines = [f"localparam int PIN_BITS = {len(pins)};",
             f"localparam int OUTPUT_BITS = {len(outputs)};",
             f"localparam logic [PIN_BITS-1:0] SHIFT_PINS = {len(pins)}'h{shift_pins:x};", ""]
    for port, (kind, width) in final.netlist.ports.items():
        span = f"[{width - 1}:0] " if port in final.netlist.vectors else ""
        if port in BENCH_INPUTS:
            lines.append(f"logic {span}{port};")
        else:
            lines.append(f"wire {span}{port};")
    lines += ["", "logic [PIN_BITS-1:0] pins;", "",
              "assign {" + ", ".join(bit_name(bit) for bit in reversed(pins)) + "} = pins;", "",
              "wire [OUTPUT_BITS-1:0] outputs = {" + ", ".join(bit_name(bit) for bit in reversed(outputs)) + "};",
              "", "sas_former dut (.*);"]
    (folder / "capture_ports.svh").write_text("\n".join(lines) + "\n")

    def access(task, direction, width, names, design, member):
        body = [f"task automatic {task}({direction} logic [{width}-1:0] value);"]
        for index, name in enumerate(names):
            target = f"dut.{reference(design.instances[name].name)}.{member}"
            body.append(f"  {target} = value[{index}];" if direction == "input" else f"  value[{index}] = {target};")
        return body + ["endtask", ""]

    lines = [f"localparam int GATES = {len(gates)};", f"localparam int CHAIN_FLOPS = {chain_count};", ""]
    lines += access("sample_gates", "output", "GATES", gates, final, "GATE")
    lines += access("sample_loaded", "output", "CHAIN_FLOPS", flops[:chain_count], final, "Q")
    (folder / "capture_final.svh").write_text("\n".join(lines))

    lines = [f"localparam int FLOPS = {len(flops)};", f"localparam int GATES = {len(gates)};",
             f"localparam int UNSCANNED = {len(unscanned)};", ""]
    lines += access("deposit", "input", "FLOPS", flops, reference_design, "state")
    lines += access("sample_state", "output", "FLOPS", flops, reference_design, "state")
    lines += access("sample_data", "output", "FLOPS", flops, reference_design, "D")
    lines += access("sample_gates", "output", "GATES", gates, reference_design, "GATE")
    lines += access("sample_resets", "output", "UNSCANNED", unscanned, reference_design, "RESET_B")
    (folder / "capture_reference.svh").write_text("\n".join(lines))


def simulate(command, top, sources, folder, bench, plusargs):
    """Compiles and runs one testbench. Returns the results by kind and load, the exit code and seconds."""
    folder.mkdir(parents=True, exist_ok=True)
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    results = folder / "results.txt"
    results.unlink(missing_ok=True)
    files = folder / "files.f"
    models = "".join(f"-v {pdk / model}\n" for model in KIT_MODELS)
    files.write_text(models + "".join(f"{Path(source).resolve()}\n" for source in sources)
                     + f"{BENCH.resolve()}\n+incdir+{bench.resolve()}\n")
    words = [word.format(top=top, files=files.resolve()) for word in shlex.split(command)]
    words += [f"+results={results.resolve()}"] + plusargs

    started = time.monotonic()
    with (folder / "sim.log").open("w") as stream:
        code = subprocess.run(words, stdout=stream, stderr=subprocess.STDOUT, cwd=folder).returncode
    seconds = time.monotonic() - started

    data = {"unload": {}}
    text = results.read_text() if results.exists() else ""
    if code != 0 or "\ndone " not in "\n" + text:
        print((folder / "sim.log").read_text()[-3000:])
        return None, code, seconds
    for line in text.splitlines():
        match = UNLOAD.fullmatch(line)
        if match:
            data["unload"][int(match.group(1)), int(match.group(2))] = match.group(3)[::-1].lower()
            continue
        match = VECTOR.fullmatch(line)
        if match:
            data.setdefault(match.group(1), {})[int(match.group(2))] = match.group(3)[::-1].lower()
        elif not line.startswith("done "):
            fail(f"{results}: line not understood: {line[:80]}")
    return data, code, seconds


def hex_lines(values, width):
    digits = (width + 3) // 4
    return "".join(f"{value:0{digits}x}\n" for value in values)


class Candidates:
    """Register states and input values, and what the reference's survey saw for each."""

    def __init__(self):
        self.states = []
        self.pins = []
        self.labels = []
        self.gates = []
        self.data = []

    def add(self, state, pins, label):
        self.states.append(state)
        self.pins.append(pins)
        self.labels.append(label)


def random_bits(rng, count, density):
    if density == 0.5:
        return rng.getrandbits(count)
    value = 0
    for index in range(count):
        if rng.random() < density:
            value |= 1 << index
    return value


def fill(rng, value, indices, density):
    """Value with the given bit positions drawn again at a density."""
    for index in indices:
        if rng.random() < density:
            value |= 1 << index
        else:
            value &= ~(1 << index)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="stitched netlist of sas_former")
    parser.add_argument("--reference", type=Path, required=True, help="synthesized netlist, before scan")
    parser.add_argument("--chains", type=Path, required=True, help="chain list of the stitching step")
    parser.add_argument("--out", type=Path, required=True, help="folder of the runs")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, in which {top} and {files} stand for the bench and its file list")
    parser.add_argument("--fault", type=Path, action="append", default=[],
                        help="fault file; the capture on the broken copy must fail at the flops it names")
    parser.add_argument("--name", help="name of the netlist in the result lines (default: its file name)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    name = args.name or args.netlist.stem
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    results = []
    problems = []

    for path in [args.netlist, args.reference, args.chains, BENCH, REFERENCE_MODELS] + args.fault:
        if not path.is_file():
            fail(f"{path} is missing")
    faults = [(path, read_fault(path)) for path in args.fault]

    # Netlists
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    models = read_models([pdk / model for model in KIT_MODELS])
    final = Design(args.netlist, models)
    reference_design = Design(args.reference, models)
    chains = read_chains(args.chains)
    print(f"{args.netlist}: {len(final.instances):,} instances, {len(final.flops):,} flops, "
          f"{len(final.gates)} clock gates, {len(final.macros)} macros")
    print(f"{args.reference}: {len(reference_design.instances):,} instances, {len(reference_design.flops):,} flops")

    # Flops: chain flops in shift order, then the unscanned ones
    flops = []
    positions = {}
    for port in range(CHAINS):
        for position, flop in enumerate(chains[port]["flops"]):
            if flop not in final.flops or not SCAN_FLOP_CELL.fullmatch(final.instances[flop].cell):
                fail(f"chain {port} flop {position}: {flop} is not a scan flop of {args.netlist}")
            if flop in positions:
                fail(f"{flop} is on two chains")
            positions[flop] = (port, position)
            flops.append(flop)
    chain_count = len(flops)
    unscanned = sorted(final.flops - set(flops))
    flops += unscanned
    index_of = {flop: index for index, flop in enumerate(flops)}
    scan_flops = {flop for flop in final.flops if SCAN_FLOP_CELL.fullmatch(final.instances[flop].cell)}
    if scan_flops - set(positions):
        fail(f"{len(scan_flops - set(positions))} scan flops are on no chain, such as {sorted(scan_flops - set(positions))[0]}")
    missing = sorted(final.flops ^ reference_design.flops)
    if missing:
        for flop in missing[:20]:
            print(f"  {flop}: only in {args.netlist if flop in final.flops else args.reference}")
        fail(f"{len(missing)} flops do not match by name between the two netlists")
    own_models = set(re.findall(r"^module\s+(\w+)", REFERENCE_MODELS.read_text(), re.M))
    cells = Counter(reference_design.instances[flop].cell for flop in flops)
    if set(cells) - own_models:
        fail(f"no reference model for {sorted(set(cells) - own_models)} in {REFERENCE_MODELS}")
    print(f"flops: {chain_count:,} on {CHAINS} chains, {len(unscanned)} unscanned, all {len(flops):,} matched by "
          f"name in the synthesized netlist ({', '.join(f'{count:,} {cell}' for cell, count in sorted(cells.items()))})")

    # Clock gates on a scan enable and their registers
    gates = sorted(gate for gate in final.gates if not TEST_MODE_GATE.fullmatch(gate))
    if set(gates) - reference_design.gates:
        fail(f"gates missing in the synthesized netlist: {sorted(set(gates) - reference_design.gates)[:5]}")
    gate_flops = {gate: [index_of[flop] for flop in final.clocked_flops(gate)] for gate in gates}
    print(f"clock gates on a scan enable: {len(gates)} ({len(final.gates) - len(gates)} on test_mode left out), "
          f"{sum(map(len, gate_flops.values())):,} flops behind them")

    # Masking: registers and outputs that a macro output decides within the cycle
    masked = {}
    for flop in flops[:chain_count]:
        mask = 0
        for bit in final.input_bits(flop, skip=("SCD",)):
            mask |= final.macro_reach(bit)
        if mask:
            masked[index_of[flop]] = mask
    pins = [bit for bit in final.port_bits("input") if port_of(bit) not in BENCH_INPUTS]
    outputs = [bit for bit in final.port_bits("output") if not (isinstance(bit, tuple) and bit[0] == "scan_out")]
    masked_outputs = {index: final.macro_reach(bit) for index, bit in enumerate(outputs) if final.macro_reach(bit)}

    def macro_names(mask):
        return " ".join(macro for index, macro in enumerate(final.macros) if mask >> index & 1)

    with (out / "masked_registers.txt").open("w") as stream:
        stream.write("# flop\tchain\tposition\tmacros whose outputs reach it within the cycle\n")
        for index in sorted(masked):
            port, position = positions[flops[index]]
            stream.write(f"{flops[index]}\t{port}\t{position}\t{macro_names(masked[index])}\n")
    buses = Counter(register_bus(flops[index]) for index in masked)
    with (out / "masked_summary.txt").open("w") as stream:
        stream.write("# register\tmasked bits\n")
        for bus, count in sorted(buses.items()):
            stream.write(f"{bus}\t{count}\n")
        stream.write(f"# {len(masked):,} register bits in {len(buses)} registers, {len(masked_outputs)} outputs\n")
    with (out / "masked_outputs.txt").open("w") as stream:
        stream.write("# output\tmacros whose outputs reach it within the cycle\n")
        for index in sorted(masked_outputs):
            stream.write(f"{bit_name(outputs[index])}\t{macro_names(masked_outputs[index])}\n")
    bank_bits = sum(1 for index in masked if flops[index].startswith("gen_bank["))
    print(f"masked: {len(masked):,} register bits in {len(buses)} registers ({bank_bits} in the banks), "
          f"{len(masked_outputs)} outputs; see masked_summary.txt")
    if bank_bits < 512:
        problems.append(f"only {bank_bits} bank register bits masked, fewer than the 512 read-register bits")

    # Bench parts and the fixed inputs
    bench = out / "bench"
    write_bench(bench, final, reference_design, flops, gates, unscanned, chain_count, pins, outputs)
    held = {index: HELD_INPUTS[port_of(bit)] for index, bit in enumerate(pins) if port_of(bit) in HELD_INPUTS}
    if {port_of(pins[index]) for index in held} != set(HELD_INPUTS):
        fail(f"{args.netlist} lacks one of the inputs {sorted(HELD_INPUTS)}")

    def with_held(value):
        for index, level in held.items():
            value = value | (1 << index) if level else value & ~(1 << index)
        return value

    # Survey of candidate loads in the reference
    candidates = Candidates()
    candidates.add(0, with_held(0), "all zero")
    candidates.add((1 << chain_count) - 1, with_held((1 << len(pins)) - 1), "all one")
    for number in range(SURVEY_CANDIDATES):
        density = DENSITIES[number % len(DENSITIES)]
        candidates.add(random_bits(rng, chain_count, density), with_held(random_bits(rng, len(pins), density)),
                       f"random, density {density}")

    def survey(first, folder):
        states = candidates.states[first:]
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "states.hex").write_text(hex_lines(states, len(flops)))
        (folder / "pins.hex").write_text(hex_lines(candidates.pins[first:], len(pins)))
        data, code, seconds = simulate(args.simulator, REFERENCE_TOP, [REFERENCE_MODELS, args.reference], folder,
                                       bench, [f"+loads={len(states)}", f"+states={(folder / 'states.hex').resolve()}",
                                               f"+pins={(folder / 'pins.hex').resolve()}"])
        if data is None:
            fail(f"the survey in {folder} ended without its results (exit {code})")
        for load in range(len(states)):
            candidates.gates.append(data["gates"][load])
            candidates.data.append(data["data"][load])
        return seconds

    def reveals(number, gate):
        """Whether an open gate would change a compared register of the gate in this candidate."""
        state = candidates.states[number]
        data = candidates.data[number]
        for index in gate_flops[gate]:
            if index < chain_count and index not in masked and data[index] in "01" \
                    and int(data[index]) != (state >> index & 1):
                return True
        return False

    # A select pin tied to 1 shows only in a load where its flop captures (its gate open, or no gate) a D bit
    # that differs from the bit loaded into the flop before it on the chain, which its SCD would take instead.
    gate_position = {index: position for position, gate in enumerate(gates) for index in gate_flops[gate]}
    previous = {}
    for port in range(CHAINS):
        chain = chains[port]["flops"]
        for position in range(1, len(chain)):
            previous[index_of[chain[position]]] = index_of[chain[position - 1]]
    select_flops = sorted(index for index in previous if index not in masked)

    def selects(number):
        state = candidates.states[number]
        data = candidates.data[number]
        enables = candidates.gates[number]
        shown = set()
        for index in select_flops:
            if index in gate_position and enables[gate_position[index]] != "1":
                continue
            if data[index] in "01" and int(data[index]) != (state >> previous[index] & 1):
                shown.add(("select", index))
        return shown

    def items(number):
        covered = selects(number)
        for position, gate in enumerate(gates):
            value = candidates.gates[number][position]
            if value == "1":
                covered.add((gate, "1"))
            elif value == "0":
                covered.add((gate, "0"))
                if reveals(number, gate):
                    covered.add((gate, "reveal"))
        return covered

    seconds = survey(0, out / "survey" / "round0")
    print(f"survey: {len(candidates.states)} candidate loads in the reference ({seconds:.1f} s)")
    wanted = {(gate, kind) for gate in gates for kind in ("0", "1", "reveal")}
    covered_by = [items(number) for number in range(len(candidates.states))]

    # Stragglers: first states drawn again over the gate's enable cone, then states from a search of the
    # enable's cone for the missing value
    flop_bits = {final.pin_bit(flop, "Q"): index_of[flop] for flop in flops}
    pin_index = {bit: index for index, bit in enumerate(pins)}
    fixed = {bit: 0 for bit in final.port_bits("input") if bit not in pin_index}
    fixed.update({final.pin_bit(flop, "Q"): 0 for flop in unscanned})
    fixed.update({pins[index]: level for index, level in held.items()})
    settable = {bit for bit, index in flop_bits.items() if index < chain_count}
    settable |= {bit for bit in pins if pin_index[bit] not in held}
    functions = read_functions(pdk / CELL_LIBERTY)

    for round_number in range(1, JUSTIFY_ROUNDS + 2):
        reached = set().union(*covered_by)
        stragglers = sorted(wanted - reached)
        if not stragglers:
            break
        first = len(candidates.states)
        searched = found = 0
        for gate, kind in stragglers:
            if round_number == 1:
                cone, ports = final.sources(final.pin_bit(gate, "GATE"))
                indices = {index_of[flop] for flop in cone}
                if kind == "reveal":
                    indices |= set(gate_flops[gate])
                    for index in gate_flops[gate]:
                        indices |= {index_of[flop] for flop in final.sources(final.pin_bit(flops[index], "D"))[0]}
                indices = sorted(index for index in indices if index < chain_count)
                pin_indices = sorted(pin_index[bit] for bit in ports if bit in pin_index and pin_index[bit] not in held)
                for number in range(STRAGGLER_CANDIDATES):
                    base = rng.randrange(first)
                    density = (0.0, 1.0, 0.5, 0.1, 0.9, 0.25, 0.75, 0.03)[number % 8]
                    candidates.add(fill(rng, candidates.states[base], indices, density),
                                   with_held(fill(rng, candidates.pins[base], pin_indices, density)),
                                   f"{candidates.labels[base]}, enable cone of {gate} at density {density}")
                continue
            search = Justify(final, functions, final.pin_bit(gate, "GATE"), fixed, settable)
            for number in range(JUSTIFY_CANDIDATES):
                searched += 1
                assignment = search.find(1 if kind == "1" else 0, rng)
                if assignment is None:
                    continue
                found += 1
                base = rng.randrange(first)
                state, values = candidates.states[base], candidates.pins[base]
                if kind == "reveal":
                    state = fill(rng, state, [index for index in gate_flops[gate] if index < chain_count], 0.5)
                for bit, level in assignment.items():
                    if bit in flop_bits:
                        state = state | (1 << flop_bits[bit]) if level else state & ~(1 << flop_bits[bit])
                    else:
                        values = values | (1 << pin_index[bit]) if level else values & ~(1 << pin_index[bit])
                candidates.add(state, with_held(values),
                               f"{candidates.labels[base]}, {len(assignment)} bits set for GATE of {gate} at "
                               f"{0 if kind != '1' else 1}")
        if first == len(candidates.states):
            break
        seconds = survey(first, out / "survey" / f"round{round_number}")
        covered_by += [items(number) for number in range(first, len(candidates.states))]
        how = "drawn over their enable cones" if round_number == 1 else \
            f"from {found} of {searched} searches of the enable cones"
        print(f"survey round {round_number}: {len(stragglers)} enable values not yet seen, "
              f"{len(candidates.states) - first} loads {how} ({seconds:.1f} s)")

    # Loads: all zero, all one, random states of four densities, then the fewest that cover the rest
    chosen = [0, 1] + [2 + index for index in range(4)]
    reached = set().union(*covered_by)
    remaining = reached - set().union(*(covered_by[number] for number in chosen))
    while remaining:
        best = max(range(len(covered_by)), key=lambda number: (len(covered_by[number] & remaining), -number))
        chosen.append(best)
        remaining -= covered_by[best]
    chosen += [number for number in range(len(candidates.states)) if number not in chosen][:max(0, LOADS - len(chosen))]
    print(f"loads: {len(chosen)} chosen of {len(candidates.states)} candidates")

    # Load files
    lengths = [chains[port]["length"] for port in range(CHAINS)]
    cycles = max(lengths)
    states = [candidates.states[number] for number in chosen]
    load_pins = [candidates.pins[number] for number in chosen]
    (out / "states.hex").write_text(hex_lines(states, len(flops)))
    (out / "pins.hex").write_text(hex_lines(load_pins, len(pins)))
    words = []
    for state in states + [0]:
        for cycle in range(cycles):
            word = 0
            for port in range(CHAINS):
                position = cycles - 1 - cycle
                if position < lengths[port]:
                    word |= (state >> index_of[chains[port]["flops"][position]] & 1) << port
            words.append(word)
    (out / "scan.hex").write_text(hex_lines(words, CHAINS))
    with (out / "loads.txt").open("w") as stream:
        stream.write(f"# {len(chosen)} loads; state bit i is flop i of flops.txt, which lists the chains in "
                     f"shift order from scan_in\n")
        for load, number in enumerate(chosen):
            stream.write(f"load {load} {candidates.labels[number]}\n")
            for port in dict.fromkeys(map(port_of, pins)):
                indices = [index for index, bit in enumerate(pins) if port_of(bit) == port]
                value = sum((load_pins[load] >> index & 1) << position for position, index in enumerate(indices))
                stream.write(f"input {port} {len(indices)}'h{value:x}\n")
            stream.write("input scan_en 1'h0\ninput scan_in 24'h0\ninput clk one pulse\n")
            stream.write(f"state {len(flops)}'h{states[load]:x}\n")
    with (out / "flops.txt").open("w") as stream:
        for index, flop in enumerate(flops):
            port, position = positions.get(flop, ("-", "-"))
            stream.write(f"{index}\t{flop}\t{port}\t{position}\n")

    # Reference capture, and the same with a flop model that inverts D, which must disagree
    def reference_capture(folder, model):
        data, code, seconds = simulate(args.simulator, REFERENCE_TOP, [model, args.reference], folder, bench,
                                       [f"+loads={len(chosen)}", f"+states={(out / 'states.hex').resolve()}",
                                        f"+pins={(out / 'pins.hex').resolve()}", "+capture"])
        if data is None:
            fail(f"the reference capture in {folder} ended without its results (exit {code})")
        for load in range(len(chosen)):
            if set(data["resets"][load]) != {"0"}:
                fail(f"load {load}: an unscanned flop is not held in reset in the reference ({folder})")
        return data, seconds

    expected, seconds = reference_capture(out / "reference", REFERENCE_MODELS)
    print(f"reference capture: {len(chosen)} loads ({seconds:.1f} s)")
    wrong_model = out / "model_check" / "cell_models_inverting.sv"
    wrong_model.parent.mkdir(parents=True, exist_ok=True)
    text = REFERENCE_MODELS.read_text()
    if text.count("state <= D;") != len(own_models):
        fail(f"{REFERENCE_MODELS}: cannot make the inverting copy")
    wrong_model.write_text(text.replace("state <= D;", "state <= ~D;"))
    wrong_expected, wrong_seconds = reference_capture(out / "model_check", wrong_model)

    compared = [index for index in range(chain_count) if index not in masked]

    def compare(data, against):
        """Mismatches of one capture run: (load, what, name, seen, expected)."""
        mismatches = []
        for load in range(len(chosen)):
            seen_outputs = data["outputs"][load]
            for index, bit in enumerate(outputs):
                if index in masked_outputs:
                    continue
                seen, wanted_value = seen_outputs[index], against["outputs"][load][index]
                if wanted_value not in "01" or seen != wanted_value:
                    mismatches.append((load, "output", bit_name(bit), seen, wanted_value))
            for index in compared:
                port, position = positions[flops[index]]
                word = data["unload"].get((load, lengths[port] - 1 - position))
                seen = word[port] if word else "missing"
                wanted_value = against["state"][load][index]
                if wanted_value not in "01" or seen != wanted_value:
                    mismatches.append((load, "register", flops[index], seen, wanted_value))
        return mismatches

    def describe(mismatches):
        kinds = Counter(kind for _, kind, *_ in mismatches)
        unknown = sum(1 for *_, seen, wanted_value in mismatches if seen not in "01" or wanted_value not in "01")
        first = "; ".join(f"load {load} {kind} {what} {seen} expected {wanted_value}"
                          for load, kind, what, seen, wanted_value in mismatches[:3])
        return (f"{kinds['register']:,} register and {kinds['output']:,} output mismatches"
                f"{f', {unknown} unknown' if unknown else ''} ({first})")

    def write_mismatches(folder, mismatches):
        with (folder / "mismatches.txt").open("w") as stream:
            for load, kind, what, seen, wanted_value in mismatches:
                stream.write(f"{load}\t{kind}\t{what}\t{seen}\t{wanted_value}\n")

    def final_capture(netlist, folder):
        data, code, seconds = simulate(args.simulator, TOP, [netlist], folder, bench,
                                       [f"+loads={len(chosen)}", f"+cycles={cycles}",
                                        f"+scan={(out / 'scan.hex').resolve()}", f"+pins={(out / 'pins.hex').resolve()}"])
        return data, code, seconds

    bits_line = f"{len(chosen)} loads of {chain_count:,} bits, {len(compared):,} compared and {len(masked):,} masked, " \
                f"{len(outputs) - len(masked_outputs)} outputs compared and {len(masked_outputs)} masked"

    # Stitched netlist
    data, code, seconds = final_capture(args.netlist, out / "final")
    if data is None:
        results.append(f"{name} capture FAIL exit {code} ({seconds:.0f} s): the simulation ended without its results")
        problems.append("capture of the stitched netlist")
        good = None
    else:
        mismatches = compare(data, expected)
        write_mismatches(out / "final", mismatches)
        loaded_wrong = sum(1 for load in range(len(chosen)) for index in range(chain_count)
                           if data["loaded"][load][index] != str(states[load] >> index & 1))
        changed = sum(1 for load in range(len(chosen)) for index in compared
                      if expected["state"][load][index] != str(states[load] >> index & 1))
        masked_off = 0
        for load in range(len(chosen)):
            for index in masked:
                port, position = positions[flops[index]]
                word = data["unload"].get((load, lengths[port] - 1 - position))
                masked_off += word is None or word[port] != expected["state"][load][index]
        print(f"compared bits that capture changes: {changed:,}; masked bits that differ from the reference: "
              f"{masked_off:,} of {len(masked) * len(chosen):,}")
        if mismatches:
            results.append(f"{name} capture FAIL ({seconds:.0f} s): {describe(mismatches)}")
            problems.append("capture of the stitched netlist")
        elif changed == 0:
            results.append(f"{name} capture FAIL ({seconds:.0f} s): no compared bit changes in capture")
            problems.append("capture of the stitched netlist")
        else:
            results.append(f"{name} capture PASS ({seconds:.0f} s): {bits_line}, {changed:,} bits changed by "
                           f"capture, no mismatch")
        print(f"flops that hold another value than the load before capture, seen inside: {loaded_wrong}")
        good = data

    # The flop model check: the good capture against the inverting reference must fail
    if good is None:
        results.append(f"{name} capture.model_check FAIL: no capture of the stitched netlist to check against")
        results.append(f"{name} capture.gate_coverage FAIL: no capture of the stitched netlist to count from")
        problems.append("model check and gate coverage")
    else:
        mismatches = compare(good, wrong_expected)
        if mismatches:
            results.append(f"{name} capture.model_check PASS, failed as expected ({wrong_seconds:.0f} s): "
                           f"a reference with an inverting flop model gives {describe(mismatches)}")
        else:
            results.append(f"{name} capture.model_check FAIL ({wrong_seconds:.0f} s): the inverting flop model changed "
                           f"nothing, so the simulator did not take the reference models")
            problems.append("model check")

    # Enable coverage of the gates on a scan enable, from the stitched netlist's own capture
    misses = []
    if good is not None:
        with (out / "gate_coverage.txt").open("w") as stream:
            stream.write("# gate\tflops\tloads with GATE 0\tloads with GATE 1\tunknown\t"
                         "enable-0 loads in which an open gate would change a compared register (reference)\n")
            zeros_least = ones_least = len(chosen)
            revealed = 0
            for position, gate in enumerate(gates):
                values = [good["gates"][load][position] for load in range(len(chosen))]
                zeros, ones = values.count("0"), values.count("1")
                shown = sum(1 for load, number in enumerate(chosen)
                            if values[load] == "0" and reveals(number, gate))
                revealed += shown > 0
                zeros_least, ones_least = min(zeros_least, zeros), min(ones_least, ones)
                stream.write(f"{gate}\t{len(gate_flops[gate])}\t{zeros}\t{ones}\t{len(values) - zeros - ones}\t{shown}\n")
                if zeros == 0 or ones == 0:
                    misses.append(gate)
                    stream.write(f"# MISS {gate}: enable 0 in {zeros} loads, 1 in {ones}\n")
        line = (f"{len(gates)} gates on a scan enable, each with GATE 0 in at least {zeros_least} and GATE 1 in at least "
                f"{ones_least} of {len(chosen)} loads; {revealed} with an enable-0 load that an open gate would change")
        if misses:
            results.append(f"{name} capture.gate_coverage FAIL: {len(misses)} gates not seen both ways "
                           f"({', '.join(misses[:5])}); {line}")
            problems.append("gate coverage")
        else:
            results.append(f"{name} capture.gate_coverage PASS: {line}")

    # Select coverage: chain flops, their SCD from another flop and not masked, whose tied select some chosen
    # load would show (reference)
    shown_selects = set().union(*(selects(number) for number in chosen))
    with (out / "select_coverage.txt").open("w") as stream:
        stream.write("# chain flops whose tied select (SCE at 1) no chosen load shows: the flop captures in no load\n"
                     "# a D bit other than the one loaded into the flop before it\n")
        for index in select_flops:
            if ("select", index) not in shown_selects:
                stream.write(f"{flops[index]}\n")
    results.append(f"{name} capture.select_coverage: {len(shown_selects)} of {len(select_flops)} chain flops "
                   f"(SCD from a flop, not masked) with a load that shows a tied select")

    # Broken copies
    for path, fault in faults:
        folder = out / path.stem
        folder.mkdir(parents=True, exist_ok=True)
        targets, what = broken_copy(final, chains, fault, folder / "netlist.v")
        target_indices = {index_of[flop] for flop in targets}
        if fault["fault"][0] == "gate_test_enable" or fault["fault"] == ["gate_enable_stuck"] and fault["value"] == ["1"]:
            gate = fault["gate"][0]
            shown = [load for load, number in enumerate(chosen)
                     if good is not None and good["gates"][load][gates.index(gate)] == "0" and reveals(number, gate)]
            if not shown:
                problems.append(f"{path.stem} not exercised")
                results.append(f"{name} capture.{path.stem} FAIL: no load has {gate} at enable 0 with a register "
                               f"that an open gate would change")
                continue
        elif fault["fault"] == ["gate_enable_stuck"]:
            gate = fault["gate"][0]
            if good is None or not any(good["gates"][load][gates.index(gate)] == "1" for load in range(len(chosen))):
                problems.append(f"{path.stem} not exercised")
                results.append(f"{name} capture.{path.stem} FAIL: no load has {gate} at enable 1")
                continue
        elif not target_indices - set(masked):
            fail(f"{path}: the flops {targets} are masked")
        data, code, seconds = final_capture(folder / "netlist.v", folder)
        if data is None:
            results.append(f"{name} capture.{path.stem} FAIL exit {code} ({seconds:.0f} s): the simulation ended "
                           f"without its results, which is not the failure that {path.name} expects")
            problems.append(path.stem)
            continue
        mismatches = compare(data, expected)
        write_mismatches(folder, mismatches)
        at_targets = [item for item in mismatches if item[1] == "register" and index_of[item[2]] in target_indices]
        if at_targets:
            results.append(f"{name} capture.{path.stem} PASS, failed as expected ({seconds:.0f} s): {what}; "
                           f"{describe(mismatches)}, {len(at_targets)} at the faulty flops")
        else:
            results.append(f"{name} capture.{path.stem} FAIL, expected a failure at {', '.join(targets[:3])} "
                           f"({seconds:.0f} s): {what}; {describe(mismatches) if mismatches else 'no mismatch'}")
            problems.append(path.stem)

    print()
    for line in results:
        print(line)
    (out / "result.txt").write_text("\n".join(results) + "\n")
    if problems:
        print(f"capture simulation FAIL: {'; '.join(problems)}")
        sys.exit(1)
    print(f"capture simulation PASS: {len(results)} runs as expected")


if __name__ == "__main__":
    main()
