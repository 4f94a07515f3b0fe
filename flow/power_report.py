#!/usr/bin/env python3
"""Power of a sas_former run by class, unit, register group, clock tree and net, from its power and pin activity."""

import argparse
import collections
import json
import math
import re
import statistics
import sys
from pathlib import Path

from clock_power import ROWS, part_of

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD = "sg13g2_"
FLOP = re.compile(r"sg13g2_(sdf|df|dlh|dll)\w*_\d+")
GATE = re.compile(r"sg13g2_slgcp_\d+")
FOLLOWER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT = re.compile(r"\w+_DOUT\[\d+\]")
MACRO_CLOCK = re.compile(r"[AB]_(BIST_)?CLK")
ROOT_GATES = ("switched root gate", "control root gate")
CLASSES = ["clock network", "flops that load", "flops that hold", "flops behind a closed gate",
           "flops without activity", "combinational", "macros"]
TREE_ROOTS = ("taps", "always-on line", "control line")
TREE_PARTS = ("tap trees", "always-on line trees", "tck trees", "gate trees")
SINKS = ("flops", "gates", "macro pins", "other")

# Kinds of cells without hierarchy, first match wins
KINDS = [
    ("fill and antenna cells", "cell", r"sg13g2_(fill|decap|antenna|tap)\w*"),
    ("clock network cells", "name", r"clk_\w+|clkbuf_\w+|clockgate\$_\d+"),
    ("scan buffers", "name", r"scan_\w+"),
    ("spare cells", "name", r"spare_\w+"),
    ("hold buffers", "name", r"hold\w*"),
    ("repair buffers", "name", r"(rebuffer|fanout|load_slew|max_cap|split|wire)\d+"),
    ("port buffers", "name", r"(input|output)\d+"),
    ("synthesized logic", "name", r"_\d+_"),
    ("other cells", "name", r".*"),
]
TRACED = {"synthesized logic", "repair buffers", "hold buffers"}

# Register groups, first match wins
CFG_WRITABLE = (r"u_cfg_regs\.(bin_first|bin_last|ctrl_enable|frame_len|grid_scale|irq_enable|origin_x|origin_y"
                r"|out_shift|pwr_hold|pwr_iso|pwr_sw_rst)\b.*")
GROUPS = [
    ("MBIST sequencer and collars", r"u_mbist\..*"),
    ("cfg_regs writable registers", CFG_WRITABLE),
    ("cfg_regs counters", r"u_cfg_regs\.(frame_count|drop_count)\b.*"),
    ("cfg_regs AXI4-Lite capture", r"u_cfg_regs\.(write_data|write_strobe|write_word|read_word)\b.*"),
    ("cfg_regs responses", r"u_cfg_regs\.(cfg_rdata|cfg_rresp|cfg_bresp)\b.*"),
    ("cfg_regs handshakes and status", r"u_cfg_regs\..*"),
    ("bank command registers", r"gen_bank\[\d+\]\.u_bank\.(command_|rmw_|read_done).*"),
    ("bank read registers", r"gen_bank\[\d+\]\.u_bank\.rd_data.*"),
    ("crossbar pipelines", r"u_bank_xbar\..*"),
    ("FFT engine", r"u_fft_engine\..*"),
    ("echo pipe", r"u_echo_pipe\..*"),
    ("pixel pipe", r"u_pixel_pipe\..*"),
]
PLAN_HOLD_UW = 4.92
PLAN_STOPPED_UW = 0.11


class Failure(Exception):
    pass


class Refusal(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def lines_of(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: cannot be read ({error.strerror})")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


def read_instances(path):
    lines = lines_of(path)
    if not lines:
        raise Failure(f"{path}:1: empty, no header")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Failure(f"{path}:1: no column {', '.join(missing)}")
    if header != COLUMNS:
        raise Failure(f"{path}:1: columns {' '.join(header)}, expected {' '.join(COLUMNS)}")
    instances = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
        name, cell = unescape(fields[0]), fields[1]
        if not name or not cell:
            raise Failure(f"{where}: no instance or cell")
        internal, switching, leakage, total = (number(value, where) for value in fields[2:])
        parts = internal + switching + leakage
        if abs(parts - total) > 1e-6 * abs(total) + 1e-15:
            raise Failure(f"{where}: total_w {total:.6g} is not the sum of its parts, {parts:.6g}")
        if name in instances:
            raise Failure(f"{where}: {name} listed twice")
        instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        raise Failure(f"{path}:2: no instances")
    return instances


def read_activity(path):
    """Toggles per second and duty of each pin (inst.pin) or port, from a Tcl or a TSV activity file."""
    lines = lines_of(path)
    tcl = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    first = next((line for line in lines if line.strip()), "")
    is_tcl = first.startswith("set ")
    closed = False
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        if not line.strip():
            continue
        if is_tcl:
            # The Tcl file ends on the loop that applies the values, which holds no data.
            if line.startswith("foreach "):
                closed = True
                break
            found = tcl.fullmatch(line)
            if not found:
                raise Failure(f"{where}: cannot read the line")
            pin, rate, duty = found.groups()
        else:
            fields = line.split("\t")
            if line_number == 1 and fields == ["pin", "toggles_per_s", "duty"]:
                continue
            if len(fields) != 3:
                raise Failure(f"{where}: {len(fields)} fields, expected pin, toggles_per_s and duty")
            pin, rate, duty = fields
        pin = unescape(pin)
        rate, duty = number(rate, where), number(duty, where)
        if rate < 0 or not 0 <= duty <= 1:
            raise Failure(f"{where}: toggle rate {rate:g} or duty {duty:g} out of range")
        if pin in activity:
            raise Failure(f"{where}: {pin} set twice")
        activity[pin] = (rate, duty)
    if is_tcl and not closed:
        raise Failure(f"{path}:{len(lines)}: no closing foreach loop, the file is cut short")
    if not activity:
        raise Failure(f"{path}:1: no activity")
    return activity


def read_pins(path, signoff):
    """Pins counted by the power run. A trial's log also holds the timer's own report, which is not read."""
    pins = None
    finished = False
    lines = lines_of(path)
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["PINS"]:
            if len(words) != 2 or not words[1].isdigit():
                raise Failure(f"{path}:{line_number}: cannot read '{line}'")
            if pins is not None:
                raise Failure(f"{path}:{line_number}: a second PINS line")
            pins = int(words[1])
        elif words == ["SCRIPT", "FINISHED"]:
            finished = True
        elif words[:1] == ["Error:"]:
            raise Failure(f"{path}:{line_number}: the power run failed: {line}")
        elif signoff:
            raise Failure(f"{path}:{line_number}: cannot read '{line}'")
    if pins is None:
        raise Failure(f"{path}:{len(lines) + 1}: no PINS line")
    if signoff and not finished:
        raise Failure(f"{path}:{len(lines) + 1}: no SCRIPT FINISHED line, the power run did not end")
    if pins == 0:
        raise Failure(f"{path}: PINS 0")
    return pins


def read_unannotated(path):
    names = set()
    for line_number, line in enumerate(lines_of(path), 1):
        if not line.strip():
            continue
        if len(line.split()) != 1:
            raise Failure(f"{path}:{line_number}: cannot read '{line}'")
        names.add(line.strip())
    return names


def read_clocks(path):
    lines = lines_of(path)
    names = set()
    finished = False
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if words[:2] in (["GROUP", "clock"], ["GROUP", "sequential"]) and len(words) == 3:
            if words[1] == "clock":
                names.add(unescape(words[2]))
        elif words[:1] == ["CLOCK"] and len(words) == 4:
            number(words[2], f"{path}:{line_number}")
        elif words == ["SCRIPT", "FINISHED"]:
            finished = True
        else:
            raise Failure(f"{path}:{line_number}: cannot read '{line}'")
    if not finished:
        raise Failure(f"{path}:{len(lines) + 1}: no SCRIPT FINISHED line, the clock run did not end")
    if not names:
        raise Failure(f"{path}:{len(lines) + 1}: no GROUP clock lines")
    return names


def read_figures(path):
    try:
        with open(path) as file:
            figures = json.load(file).get("figures")
    except OSError as error:
        raise Failure(f"{path}: cannot be read ({error.strerror})")
    except (json.JSONDecodeError, AttributeError) as error:
        raise Failure(f"{path}: not a sign-off report ({error})")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures section")
    for key in ("power_mw", "clock_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path}: no figures.{key}")
    return figures


class Layout:
    """Cells, ports and connectivity of a DEF."""

    def __init__(self, path):
        self.path = path
        self.cells, self.ports, self.nets, self.lines = {}, {}, {}, {}
        declared = {}
        section = None
        statement = None
        try:
            file = open(path)
        except OSError as error:
            raise Failure(f"{path}: cannot be read ({error.strerror})")
        with file:
            for line_number, line in enumerate(file, 1):
                words = line.split(None, 2)
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                    section = words[0]
                    if len(words) < 2 or not words[1].isdigit():
                        raise Failure(f"{path}:{line_number}: {section} without its count")
                    declared[section] = (int(words[1]), line_number)
                    continue
                if words[0] == "END" and len(words) > 1 and words[1].strip() == section:
                    self.close(statement, section)
                    section = statement = None
                    continue
                if section is None:
                    continue
                if words[0] == "-":
                    self.close(statement, section)
                    statement = [line_number, line, False]
                elif statement is None:
                    raise Failure(f"{path}:{line_number}: cannot read the line in {section}")
                elif not statement[2]:
                    statement[1] += line
                if statement is not None and section == "NETS" and not statement[2]:
                    # Only the connections are kept, and they end where the routing starts.
                    text = statement[1]
                    cut = re.search(r"(^|\s)\+\s|;\s*$", text[text.index("-") + 1:])
                    if cut:
                        statement[1] = text[:text.index("-") + 1 + cut.start()]
                        statement[2] = True
        if section is not None:
            raise Failure(f"{path}:{line_number}: {section} not closed, the file is cut short")
        for section, store in (("COMPONENTS", self.cells), ("PINS", self.ports), ("NETS", self.nets)):
            if section not in declared:
                raise Failure(f"{path}: no {section} section")
            count, line_number = declared[section]
            if len(store) != count:
                raise Failure(f"{path}:{line_number}: {section} declares {count}, {len(store)} read")
        self.connect()

    def close(self, statement, section):
        if statement is None:
            return
        line_number, text, _ = statement
        where = f"{self.path}:{line_number}"
        if section == "COMPONENTS":
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
            if not found:
                raise Failure(f"{where}: cannot read the component")
            self.cells[unescape(found.group(1))] = found.group(2)
        elif section == "PINS":
            found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
            if not found or not direction:
                raise Failure(f"{where}: cannot read the pin")
            self.ports[unescape(found.group(1))] = (unescape(found.group(2)), direction.group(1))
        else:
            found = re.match(r"\s*-\s+(\S+)(.*)", text, re.S)
            if not found:
                raise Failure(f"{where}: cannot read the net")
            members = [(unescape(inst), unescape(pin)) for inst, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))]
            name = unescape(found.group(1))
            self.nets[name] = members
            self.lines[name] = line_number

    def is_output(self, inst, pin):
        cell = self.cells[inst]
        return pin in OUTPUTS if cell.startswith(STANDARD) else bool(MACRO_OUTPUT.fullmatch(pin))

    def connect(self):
        self.driver, self.loads = {}, {}
        self.out_nets = collections.defaultdict(dict)
        self.in_nets = collections.defaultdict(dict)
        for name, members in self.nets.items():
            drivers, loads = [], []
            for inst, pin in members:
                if inst == "PIN":
                    if pin not in self.ports:
                        raise Failure(f"{self.path}:{self.lines[name]}: net {name} names the unknown port {pin}")
                    (drivers if self.ports[pin][1] == "INPUT" else loads).append(("PIN", pin))
                    continue
                if inst not in self.cells:
                    raise Failure(f"{self.path}:{self.lines[name]}: net {name} names the unknown instance {inst}")
                if self.is_output(inst, pin):
                    drivers.append((inst, pin))
                    self.out_nets[inst][pin] = name
                else:
                    loads.append((inst, pin))
                    self.in_nets[inst][pin] = name
            if len(drivers) > 1 or (not drivers and loads):
                raise Failure(f"{self.path}:{self.lines[name]}: net {name} has {len(drivers)} drivers")
            self.driver[name] = drivers[0] if drivers else None
            self.loads[name] = loads

    def is_clock_pin(self, inst, pin):
        cell = self.cells[inst]
        if FLOP.fullmatch(cell) or GATE.fullmatch(cell):
            return pin == "CLK"
        return not cell.startswith(STANDARD) and bool(MACRO_CLOCK.fullmatch(pin))

    def clock_network(self, clock_ports):
        """Cells on a path from the clock ports to a clock pin of a flop, gate or macro, or to an output port."""
        work = []
        for port in clock_ports:
            if port not in self.ports:
                raise Failure(f"{self.path}: no clock port {port}")
            work.append(self.ports[port][0])
        seen = set(work)
        reached = set()
        while work:
            for inst, pin in self.loads.get(work.pop(), []):
                if inst == "PIN":
                    continue
                cell = self.cells[inst]
                if FLOP.fullmatch(cell) or not cell.startswith(STANDARD):
                    continue
                if GATE.fullmatch(cell) and pin != "CLK":
                    continue
                reached.add(inst)
                for net in self.out_nets[inst].values():
                    if net not in seen:
                        seen.add(net)
                        work.append(net)

        # Cells that lead to a sink
        leads = {}
        def settle(start):
            stack = [(start, False)]
            while stack:
                inst, expanded = stack.pop()
                if inst in leads and leads[inst] is not None:
                    continue
                below = [(load, pin) for net in self.out_nets[inst].values() for load, pin in self.loads[net]]
                if expanded:
                    leads[inst] = any(load == "PIN" or self.is_clock_pin(load, pin) or leads.get(load)
                                      for load, pin in below)
                    continue
                leads[inst] = None
                stack.append((inst, True))
                stack.extend((load, False) for load, _ in below if load in reached and load not in leads)
        for inst in reached:
            settle(inst)
        return {inst for inst in reached if leads[inst]}


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return lines + [""]


def heading(text):
    return [text, "-" * len(text), ""]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def literal(unit):
    return unit if unit.startswith("(") else f"``{unit}``"


def clock_pin_of(cell):
    return "GATE" if cell.startswith(("sg13g2_dlh", "sg13g2_dll")) else "CLK"


def unit_of(name, cell):
    if "." in name:
        return name.split(".")[0]
    for kind, key, pattern in KINDS:
        if re.fullmatch(pattern, cell if key == "cell" else name):
            return f"({kind})"


def traced_kind(unit):
    return unit.strip("()") in TRACED


def check_layout(layout, instances, tsv):
    only_def = sorted(set(layout.cells) - set(instances))
    only_tsv = sorted(set(instances) - set(layout.cells))
    if only_def or only_tsv:
        example = f"{only_def[0]} only in the DEF" if only_def else f"{only_tsv[0]} only in {tsv}"
        raise Failure(f"{layout.path}: {len(only_def)} instances not in {tsv} and {len(only_tsv)} the other way, "
                      f"such as {example}")
    for name, (cell, *_) in instances.items():
        if layout.cells[name] != cell:
            raise Failure(f"{layout.path}: {name} is a {layout.cells[name]}, {tsv} says {cell}")


def core_clock(activity, instances, port, path):
    """Frequency of the core clock, from its port or else from the fastest flop clock pin."""
    rate = activity.get(port, (0.0, 0.0))[0]
    if rate > 0:
        return rate / 2, f"its port ``{port}``"
    rate = max((activity.get(f"{name}.CLK", (0.0, 0.0))[0] for name, (cell, *_) in instances.items()
                if FLOP.fullmatch(cell)), default=0.0)
    if rate <= 0:
        raise Failure(f"{path}: no toggle rate for {port} or any flop clock pin")
    return rate / 2, "the fastest flop clock pin"


def classify(instances, activity, layout, clock, clock_ports):
    """Class of every instance, and for each flop whether it is on a clock and the nearest gate above it."""
    clock_nets = {net for net, driver in layout.driver.items()
                  if driver and (driver[0] in clock or (driver[0] == "PIN" and driver[1] in clock_ports))}

    # The root gates belong to the distribution, so a flop below them alone is behind no gate.
    gate_above = {}
    def gate_of(net):
        path, found = [], None
        while net not in gate_above:
            path.append(net)
            driver = layout.driver[net]
            if driver is None or driver[0] == "PIN":
                break
            inst = driver[0]
            cell = layout.cells[inst]
            if GATE.fullmatch(cell) and part_of(inst, cell) not in ROOT_GATES:
                found = inst
                break
            pin = "CLK" if GATE.fullmatch(cell) else "A"
            if not (GATE.fullmatch(cell) or FOLLOWER.fullmatch(cell)) or pin not in layout.in_nets[inst]:
                raise Failure(f"{layout.path}:{layout.lines[net]}: the clock passes {inst} ({cell}), "
                              "neither a buffer nor a clock gate")
            net = layout.in_nets[inst][pin]
        else:
            found = gate_above[net]
        for step in path:
            gate_above[step] = found
        return found

    classes, flops = {}, {}
    for name, (cell, *_) in instances.items():
        if name in clock:
            classes[name] = "clock network"
        elif not cell.startswith(STANDARD):
            classes[name] = "macros"
        elif FLOP.fullmatch(cell):
            clock_pin = clock_pin_of(cell)
            clock_rate = activity.get(f"{name}.{clock_pin}")
            output = activity.get(f"{name}.Q")
            if clock_rate is None or output is None:
                classes[name] = "flops without activity"
            elif clock_rate[0] == 0:
                classes[name] = "flops behind a closed gate"
            elif output[0] == 0:
                classes[name] = "flops that hold"
            else:
                classes[name] = "flops that load"
            net = layout.in_nets[name].get(clock_pin)
            clocked = net in clock_nets
            flops[name] = {"clocked": clocked, "gate": gate_of(net) if clocked else None,
                           "rate": clock_rate[0] if clock_rate else None}
        else:
            classes[name] = "combinational"
    return classes, flops


def clock_parts(instances, clock):
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in clock:
        cell, internal, switching, _, power = instances[name]
        part = part_of(name, cell)
        sums = parts["other" if part.startswith("other") else part.split(",")[0]]
        sums[0] += 1
        sums[1] += internal
        sums[2] += switching
        sums[3] += power
    def row_of(part):
        return max(index for index, start in enumerate(ROWS) if part.startswith(start)), part
    return dict(sorted(parts.items(), key=lambda item: row_of(item[0])))


def leaf_trees(instances, layout, clock, idle):
    """The leaf buffers below each tap and always-on line, the clock pins that they reach, and the tree of each
    idle flop with its power per sink."""
    def in_tree(inst):
        return inst in clock and part_of(inst, instances[inst][0]).startswith(TREE_PARTS)

    trees, price = [], {}
    for root in sorted(clock):
        if part_of(root, instances[root][0]) not in TREE_ROOTS:
            continue
        buffers, sinks, idle_here = [], collections.Counter(), []
        work = list(layout.out_nets[root].values())
        while work:
            for inst, pin in layout.loads[work.pop()]:
                if inst == "PIN":
                    sinks["other"] += 1
                elif in_tree(inst):
                    buffers.append(inst)
                    work.extend(layout.out_nets[inst].values())
                elif layout.is_clock_pin(inst, pin):
                    cell = layout.cells[inst]
                    sinks["flops" if FLOP.fullmatch(cell) else "gates" if GATE.fullmatch(cell) else "macro pins"] += 1
                    if inst in idle:
                        sinks["idle"] += 1
                        idle_here.append(inst)
                elif inst in clock:
                    sinks["other"] += 1
        if buffers or sinks["flops"] or sinks["gates"] or sinks["macro pins"]:
            power = sum(instances[inst][4] for inst in buffers)
            trees.append((root, len(buffers), sinks, power))
            count = sum(sinks[key] for key in SINKS)
            price.update((inst, (root, power / count)) for inst in idle_here)
    return trees, price


def trace_units(instances, layout):
    """Unit of every instance by name, and with the unnamed logic given to the one unit that it feeds."""
    units = {name: unit_of(name, cell) for name, (cell, *_) in instances.items()}

    # An inferred gate's enable logic goes with the flops below the gate.
    def gated_units(gate):
        found, work = set(), list(layout.out_nets[gate].values())
        while work:
            for inst, _ in layout.loads[work.pop()]:
                if inst == "PIN":
                    continue
                if FOLLOWER.fullmatch(layout.cells[inst]):
                    work.extend(layout.out_nets[inst].values())
                else:
                    found.add(units[inst])
        return found

    feeds = {}
    for start in instances:
        if not traced_kind(units[start]) or start in feeds:
            continue
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            if feeds.get(inst) is not None:
                continue
            loads = [load for net in layout.out_nets[inst].values() for load, _ in layout.loads[net]]
            if expanded:
                found = set()
                for load in loads:
                    if load == "PIN":
                        found.add("(output ports)")
                    elif traced_kind(units[load]):
                        found |= feeds.get(load) or set()
                    elif GATE.fullmatch(layout.cells[load]) and units[load].startswith("("):
                        found |= gated_units(load)
                    else:
                        found.add(units[load])
                feeds[inst] = frozenset(found)
                continue
            feeds[inst] = None
            stack.append((inst, True))
            stack.extend((load, False) for load in loads
                         if load != "PIN" and traced_kind(units[load]) and load not in feeds)

    with_logic = {}
    for name, unit in units.items():
        targets = feeds.get(name)
        if targets is None:
            with_logic[name] = unit
        else:
            with_logic[name] = next(iter(targets)) if len(targets) == 1 else "(logic shared by several units)"
    return units, with_logic


def net_power(instances, activity, layout):
    """Switching power, driver, fanout and toggle rate of every net that a cell drives, highest power first."""
    nets = []
    for net, driver in layout.driver.items():
        if driver is None or driver[0] == "PIN":
            continue
        inst, pin = driver
        rate = activity.get(f"{inst}.{pin}")
        switching = instances[inst][2]
        outputs = layout.out_nets[inst]
        # The power run gives one figure an instance, so a macro's is shared among its outputs by toggle rate.
        shared = len(outputs) > 1
        if shared:
            rates = sum(activity.get(f"{inst}.{other}", (0.0, 0.0))[0] for other in outputs)
            switching *= (rate[0] if rate else 0.0) / rates if rates else 1 / len(outputs)
        nets.append((switching, net, inst, pin, len(layout.loads[net]), rate, shared))
    return sorted(nets, key=lambda item: (-item[0], item[1]))


def flop_sums(names, classes, flops, instances):
    sums = collections.Counter()
    for name in names:
        group, power = classes[name], instances[name][4]
        sums["flops"] += 1
        sums["power"] += power
        sums[group] += 1
        sums[group + " power"] += power
        if flops[name]["clocked"] and flops[name]["gate"] is None:
            sums["free"] += 1
            if group == "flops that hold":
                sums["free hold"] += 1
                sums["free hold power"] += power
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="folder with instances.tsv, power.log and unannotated.txt")
    parser.add_argument("--activity", required=True, help="pin activity, sign-off's activity.tcl or a TSV")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout that the power is of")
    kind = parser.add_mutually_exclusive_group(required=True)
    kind.add_argument("--report", help="sign-off's report.json, whose total and clock power must be met")
    kind.add_argument("--trial", action="store_true",
                      help="a trial folder: the clock network from the DEF alone, no clocks.log or report.json")
    parser.add_argument("--out", required=True, help="reStructuredText report")
    parser.add_argument("--top", type=int, default=30, help="nets listed by switching power")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="least share of pins annotated, in percent")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "tap_tck"], help="core clock first")
    parser.add_argument("--run", help="name of the run in the report's title")
    args = parser.parse_args()

    try:
        text, summary = report(args)
    except Failure as failure:
        print(f"power_report: FAIL {failure}", file=sys.stderr)
        sys.exit(2)
    except Refusal as refusal:
        print(f"power_report: REFUSED {refusal}", file=sys.stderr)
        sys.exit(3)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print("\n".join(summary + [f"report: {args.out}"]))


def report(args):
    power_dir = Path(args.power)
    tsv, power_log, unannotated_path = (power_dir / name for name in ("instances.tsv", "power.log", "unannotated.txt"))

    # Annotation first, so that a trial without its own activity is refused at once
    pins = read_pins(power_log, not args.trial)
    unannotated = read_unannotated(unannotated_path)
    if len(unannotated) > pins:
        raise Failure(f"{unannotated_path}: {len(unannotated)} pins, more than the {pins} of {power_log}")
    annotated = 100 * (pins - len(unannotated)) / pins
    if annotated < args.min_annotated:
        raise Refusal(f"{annotated:.2f}% of {pins} pins annotated ({len(unannotated)} in {unannotated_path}), "
                      f"below {args.min_annotated:g}%")

    instances = read_instances(tsv)
    activity = read_activity(args.activity)
    layout = Layout(args.def_path)
    check_layout(layout, instances, tsv)
    if not args.trial:
        figures = read_figures(args.report)
        logged = read_clocks(power_dir / "clocks.log")

    # Clock network
    clock = layout.clock_network(args.clock_ports)
    if not args.trial and clock != logged:
        extra, lacking = sorted(clock - logged), sorted(logged - clock)
        example = f"{extra[0]} only in the DEF" if extra else f"{lacking[0]} only in clocks.log"
        raise Failure(f"{power_dir / 'clocks.log'}: {len(logged)} clock cells, the DEF traces {len(clock)}, "
                      f"such as {example}")
    clk_hz, clk_source = core_clock(activity, instances, args.clock_ports[0], args.activity)

    # Classes and totals
    classes, flops = classify(instances, activity, layout, clock, args.clock_ports)
    total = sum(power[4] for power in instances.values())
    by_class, counts = collections.Counter(), collections.Counter()
    for name, group in classes.items():
        by_class[group] += instances[name][4]
        counts[group] += 1
    if abs(sum(by_class.values()) - total) > 1e-9 * total:
        raise Failure(f"{tsv}: classes add up to {mw(sum(by_class.values()))} mW, instances to {mw(total)} mW")
    checks = []
    if not args.trial:
        for key, mine in (("power_mw", total), ("clock_power_mw", by_class["clock network"])):
            theirs = figures[key] / 1e3
            if abs(mine - theirs) > 0.005 * theirs:
                raise Failure(f"{args.report}: figures.{key} is {mw(theirs)} mW, the instances give {mw(mine)} mW "
                              f"({100 * abs(mine - theirs) / theirs:.2f}% apart, limit 0.5%)")
            checks.append((key, mine, theirs))

        # Sign-off's other groups, shown and not enforced
        flop_power = sum(by_class[group] for group in CLASSES if group.startswith("flops"))
        for key, mine in (("sequential_power_mw", flop_power), ("combinational_power_mw", by_class["combinational"]),
                          ("macro_power_mw", by_class["macros"])):
            if isinstance(figures.get(key), (int, float)):
                checks.append((key, mine, figures[key] / 1e3))

    parts = clock_parts(instances, clock)
    idle = {name for name, flop in flops.items()
            if classes[name] == "flops that hold" and flop["clocked"] and flop["gate"] is None}
    trees, price = leaf_trees(instances, layout, clock, idle)
    units, with_logic = trace_units(instances, layout)
    nets = net_power(instances, activity, layout)

    # Title and classes
    run = args.run or str(power_dir)
    lines = [f"Power of {run}", "=" * len(f"Power of {run}"), ""]
    lines += [f"The power of each instance comes from ``{tsv}``, the pin activity from ``{args.activity}`` and the "
              f"connectivity from ``{args.def_path}``. The activity runs ``{args.clock_ports[0]}`` at "
              f"{clk_hz / 1e6:.2f} MHz, as {clk_source} shows. The clock network is "
              + ("traced in the DEF from the clock ports to the clock pins of flops, gates and macros."
                 if args.trial else
                 f"the {len(clock)} cells that ``clocks.log`` lists, which the DEF's own trace matches exactly."), ""]
    lines += heading("Power by class")
    rows = [[group, str(counts[group]), mw(by_class[group]), share(by_class[group], total)]
            for group in CLASSES if counts[group] or group != "flops without activity"]
    rows.append(["total", str(len(instances)), mw(total), "100.0%"])
    lines += table("Power by class", ["class", "instances", "power (mW)", "share"], rows, [40, 15, 15, 15])
    if checks:
        lines += table("Against the sign-off report", ["figure", "instances (mW)", "report.json (mW)", "difference"],
                       [[f"``{key}``", mw(mine), mw(theirs), f"{100 * (mine - theirs) / theirs:+.3f}%"]
                        for key, mine, theirs in checks], [40, 20, 20, 20])
    unclocked = sum(1 for flop in flops.values() if not flop["clocked"])
    lines += ["A flop that holds has its clock pin toggling and its ``Q`` still through the window. A flop behind a "
              f"closed gate has a still clock pin, and the {unclocked} flops on no clock (the spares) count there "
              "too. The sign-off report's sequential group holds every flop.", ""]

    # Clock network
    lines += heading("Clock network by part")
    rows = [[part, str(sums[0]), mw(sums[1]), mw(sums[2]), mw(sums[3]), share(sums[3], by_class["clock network"])]
            for part, sums in parts.items()]
    rows.append(["clock network", str(len(clock)), mw(sum(sums[1] for sums in parts.values())),
                 mw(sum(sums[2] for sums in parts.values())), mw(by_class["clock network"]), "100.0%"])
    lines += table("Clock network by part of the distribution",
                   ["part", "cells", "internal (mW)", "switching (mW)", "total (mW)", "share"], rows)

    lines += heading("Tree power per sink")
    if trees:
        lines += ["Each tree holds the leaf buffers below one tap or always-on line. Its sinks are the clock pins that "
                  "it drives (flops, gates and macro pins) and any other clock cell or port below it. A sink that "
                  "leaves a tree saves about that tree's power per sink. Idle flops hold their value behind no "
                  "gate, and their sinks are the ones that a new gate would take out of the tree.", ""]
        rows = []
        taps = collections.Counter()
        for root, buffers, sinks, power in trees:
            count = sum(sinks[key] for key in SINKS)
            rows.append([f"``{root}``", str(buffers)] + [str(sinks[key]) for key in SINKS + ("idle",)]
                        + [uw(power), uw(power / count) if count else "-"])
            if part_of(root, instances[root][0]) == "taps":
                taps.update(sinks)
                taps["buffers"] += buffers
                taps["power"] += power
        sinks = sum(taps[key] for key in SINKS)
        if sinks:
            rows.append(["all tap trees", str(taps["buffers"])] + [str(taps[key]) for key in SINKS + ("idle",)]
                        + [uw(taps["power"]), uw(taps["power"] / sinks)])
        lines += table("Leaf trees", ["root", "buffers", "flops", "gates", "macro pins", "other", "idle flops",
                                      "power (uW)", "per sink (uW)"], rows)
    else:
        lines += ["This layout has no tap or always-on line trees.", ""]

    # Units
    lines += heading("Power by unit")
    lines += ["A unit is the first level of an instance's name. Cells without hierarchy are grouped by kind. "
              "The last column adds to each unit the synthesized logic and the repair and hold buffers that feed "
              "that unit alone, and the enable logic of the inferred gates in front of its flops.", ""]
    unit_power, unit_count, unit_flops, traced_power = (collections.Counter() for _ in range(4))
    for name, power in instances.items():
        unit_power[units[name]] += power[4]
        unit_count[units[name]] += 1
        unit_flops[units[name]] += name in flops
        traced_power[with_logic[name]] += power[4]
    rows = [[literal(unit), str(unit_count[unit]), str(unit_flops[unit]), mw(unit_power[unit]),
             share(unit_power[unit], total), mw(traced_power[unit])]
            for unit in sorted(set(unit_power) | set(traced_power), key=lambda unit: (-traced_power[unit], unit))]
    rows.append(["total", str(len(instances)), str(len(flops)), mw(total), "100.0%", mw(total)])
    lines += table("Power by unit", ["unit", "instances", "flops", "by name (mW)", "share", "with its logic (mW)"],
                   rows)

    # Flops by unit and by register group
    free = sum(1 for flop in flops.values() if flop["clocked"] and flop["gate"] is None)
    lines += heading("Flops by unit")
    lines += [f"Of the {len(flops)} flops, {sum(1 for flop in flops.values() if flop['clocked'])} are on a clock and "
              f"{free} of these are behind no clock gate: their clock reaches the root through buffers and the root "
              "gates alone.", ""]
    unknown = counts["flops without activity"] > 0
    header = ["unit", "flops", "behind no gate", "load", "hold", "hold, behind no gate", "gated off"]
    header += ["no activity"] * unknown + ["hold (mW)", "hold, behind no gate (mW)", "all flops (mW)"]
    def flop_row(label, names):
        sums = flop_sums(names, classes, flops, instances)
        row = [label, str(sums["flops"]), str(sums["free"]), str(sums["flops that load"]),
               str(sums["flops that hold"]), str(sums["free hold"]), str(sums["flops behind a closed gate"])]
        row += [str(sums["flops without activity"])] * unknown
        return row + [mw(sums["flops that hold power"]), mw(sums["free hold power"]), mw(sums["power"])]
    by_unit = collections.defaultdict(list)
    for name in flops:
        by_unit[units[name]].append(name)
    order = sorted(by_unit, key=lambda unit: (-sum(instances[name][4] for name in by_unit[unit]), unit))
    rows = [flop_row(literal(unit), by_unit[unit]) for unit in order] + [flop_row("total", flops)]
    lines += table("Flops by unit and class", header, rows)

    lines += heading("Register groups")
    lines += ["These are the registers that the power recovery prices. Each flop falls in the first group whose "
              "name pattern it matches.", ""]
    grouped = collections.defaultdict(list)
    for name in flops:
        label = next((label for label, pattern in GROUPS if re.fullmatch(pattern, name)), None)
        if label:
            grouped[label].append(name)
    rows = [flop_row(label, grouped[label]) for label, _ in GROUPS if grouped[label]]
    lines += table("Flops by register group", ["group"] + header[1:], rows)
    lines += ["The idle flops of a group leave their leaf trees once a gate stops them. Each is priced at its own "
              "tree's power per sink, before the new gates' own power.", ""]
    rows = []
    for label, _ in GROUPS:
        priced = [price[name] for name in grouped[label] if name in price]
        if priced:
            roots = sorted(collections.Counter(root for root, _ in priced).items())
            rows.append([label, str(len(priced)), ", ".join(f"``{root}`` {count}" for root, count in roots),
                         mw(sum(value for _, value in priced))])
    lines += table("Leaf tree power of the idle flops by register group",
                   ["group", "idle flops in leaf trees", "trees", "tree power (mW)"], rows, [30, 15, 40, 15])

    # Power of one flop
    holding = collections.defaultdict(list)
    for name, flop in flops.items():
        if classes[name] == "flops that hold":
            megahertz = round(flop["rate"] / 2e6, 2) if flop["gate"] is None else 0
            holding[megahertz].append(instances[name][4])
    stopped = [instances[name][4] for name, flop in flops.items()
               if classes[name] == "flops behind a closed gate" and flop["gate"] is not None]
    lines += heading("Power of one flop")
    lines += [f"The plan prices a flop that holds at {PLAN_HOLD_UW:.2f} uW and one behind a closed gate at "
              f"{PLAN_STOPPED_UW:.2f} uW. Flops that hold behind no gate are split by the frequency of their clock.",
              ""]
    groups = [(f"holding its value, behind no gate, clock at {megahertz:.2f} MHz", holding[megahertz])
              for megahertz in sorted(holding, reverse=True) if megahertz]
    groups.append(("holding its value, behind a gate that opens", holding[0]))
    groups.append(("holding its value, every clock", [power for values in holding.values() for power in values]))
    groups.append(("behind a closed gate", stopped))
    rows = [[label, str(len(values)), uw(statistics.mean(values)) if values else "-",
             uw(statistics.median(values)) if values else "-"] for label, values in groups]
    lines += table("Total power of one flop", ["flop", "flops", "mean (uW)", "median (uW)"], rows, [50, 15, 15, 15])

    # Nets
    def net_rows(selected):
        rows = []
        for switching, net, inst, pin, fanout, rate, shared in selected:
            rows.append([f"``{net}``", f"``{inst}.{pin}`` ({instances[inst][0]})", literal(with_logic[inst]),
                         str(fanout), uw(switching) + (" (shared)" if shared else ""),
                         f"{rate[0] / 1e6:.2f}" if rate else "-", f"{rate[0] / clk_hz:.3f}" if rate else "-"])
        return rows
    header = ["net", "driver", "unit", "fanout", "switching (uW)", "toggles (M/s)", "toggles a cycle"]
    lines += heading("Nets by switching power")
    lines += [f"Toggles a cycle are counted against ``{args.clock_ports[0]}``. The unit is the driver's, with the "
              "unnamed logic traced as in the unit table. A net driven by a macro shares the macro's switching power "
              "with its other outputs in proportion to their toggle rates (shared).", ""]
    lines += table(f"The {args.top} nets with the most switching power", header, net_rows(nets[:args.top]))
    data_nets = [item for item in nets if classes[item[2]] != "clock network"]
    lines += table(f"The {args.top} nets outside the clock network with the most switching power", header,
                   net_rows(data_nets[:args.top]))

    lines += heading("Annotation")
    rows = [["pins counted by the power run", str(pins)], ["pins without activity of their own", str(len(unannotated))],
            ["pins annotated", f"{pins - len(unannotated)} ({annotated:.2f}%)"],
            ["least share accepted", f"{args.min_annotated:g}%"]]
    lines += table("Pins annotated by the activity", ["figure", "value"], rows, [60, 40])

    summary = [f"total {mw(total)} mW"]
    summary += [f"  {group}: {mw(by_class[group])} mW ({counts[group]})" for group in CLASSES if counts[group]]
    summary.append(f"tap trees {mw(parts.get('tap trees', [0, 0, 0, 0.0])[3])} mW, "
                   f"flops behind no gate {free} of {len(flops)}")
    full_rate = holding.get(round(clk_hz / 1e6, 2))
    if full_rate and stopped:
        summary.append(f"flop holding at {clk_hz / 1e6:.2f} MHz {uw(statistics.median(full_rate))} uW (median), "
                       f"behind a closed gate {uw(statistics.mean(stopped))} uW (mean)")
    summary.append(f"annotated {annotated:.2f}% of {pins} pins")
    summary += [f"{key}: {mw(mine)} mW, report.json {mw(theirs)} mW" for key, mine, theirs in checks[:2]]
    return "\n".join(lines), summary


if __name__ == "__main__":
    main()
