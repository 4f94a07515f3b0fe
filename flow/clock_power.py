#!/usr/bin/env python3
"""Sign-off's clock network power of sas_former, by part of the clock distribution.

The clock network is every instance that sign-off's power run lists as "GROUP clock NAME" in clocks.log, and
its power is taken from instances.tsv. The total must match report.json's clock_power_mw. The SRAM clock pins
are counted inside the switching power of the buffers that drive them, so their share is estimated apart from
the kit's typical Liberty.

    python3 flow/clock_power.py --power build/signoff/sas_former/power \
        --report build/signoff/sas_former/report.json \
        --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        --sram-liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib
"""

import argparse
import fnmatch
import json
import os
import re
import sys

# Parts named by instance, first match wins. The tree builder's buffers (clkbuf_*, up to release 1.3) are
# parted by the net that their tree starts from.
PARTS = [
    ("trunk and H-tree", ["clk_trunk_*", "clk_htree_*"]),
    ("taps", ["clk_tap_*"]),
    ("always-on trunk", ["clk_aon_trunk_*"]),
    ("inferred gates", ["clockgate$_*"]),
    ("bank read gates", ["*u_read_gate.u_cell"]),
    ("switched root gate", ["u_clock_reset.u_sw_gate.u_cell"]),
    ("control root gate", ["u_clock_reset.u_ctl_gate.u_cell"]),
    ("always-on line", ["clk_aon_line_*"]),
    ("control line", ["clk_ctl_line_*"]),
    ("balance stages", ["clk_balance_*"]),
]
# The flow's own trees: leaf buffers by the root that they hang from, gate subtrees by their gate
BUILT = [
    ("always-on line trees", "clk_leaf_clk_*"),
    ("tap trees", "clk_leaf_*"),
    ("gate trees", "clk_gate_*"),
]
TREES = [
    ("tap trees", "*clk_tap_*"),
    ("always-on line trees", "*_line_*"),
    ("tck trees", "*tap_tck*"),
    ("gate trees", "*"),
]
TAP_TREE_CELLS = ["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
# Rows of the table, from the root down, by the start of the part's name
ROWS = ["trunk", "taps", "tap trees", "gate buffers", "gate trees", "inferred", "bank", "switched", "control root",
        "always-on trunk", "always-on line", "control line", "always-on line trees", "balance", "tck", "other"]


def part_of(name, cell):
    # One buffer below a gate for slew: clk_gate_slew_N, and clk_gate_N up to release 1.3
    if re.fullmatch(r"clk_gate_(slew_)?\d+", name):
        return "gate buffers"
    for part, patterns in PARTS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return part
    for tree, pattern in BUILT:
        if fnmatch.fnmatchcase(name, pattern):
            return f"{tree}, {cell}"
    if name.startswith("clkbuf_"):
        tree = next(tree for tree, pattern in TREES if fnmatch.fnmatchcase(name, pattern))
        return f"{tree}, {cell}"
    return f"other: {name}"


def read_clocks(path):
    """Clock network instances and the period of clk in seconds."""
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[-1] != "SCRIPT FINISHED":
        sys.exit(f"{path}: the power run did not finish")
    names = set()
    period = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:2] == ["GROUP", "clock"] and len(words) == 3:
            names.add(words[2])
        elif words[:2] == ["CLOCK", "clk"]:
            try:
                period = float(words[2])
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: cannot read '{line}'")
        elif words[:1] not in (["GROUP"], ["CLOCK"], ["SCRIPT"]):
            sys.exit(f"{path}:{number}: cannot read '{line}'")
    if not names or period is None:
        sys.exit(f"{path}: no clock instances or no CLOCK line for clk")
    return names, period


def read_instances(path):
    """Cell and internal, switching and total power in watts of every instance."""
    instances = {}
    with open(path) as file:
        header = file.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected columns {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, _, total = (float(value) for value in fields[2:])
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            instances[fields[0]] = (fields[1], internal, switching, total)
    return instances


def read_liberty_pins(path):
    """Capacitance in pF of every pin of every cell, and the names of the clock pins."""
    capacitance = {}
    clocks = set()
    cell = pin = None
    with open(path) as file:
        text = file.read()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        sys.exit(f"{path}: capacitance not in pF")
    for line in text.splitlines():
        found = re.match(r'\s*(cell|pin)\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            if found.group(1) == "cell":
                cell, pin = found.group(2), None
            else:
                pin = found.group(2)
            continue
        if pin is None:
            continue
        found = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)", line)
        if found and (cell, pin) not in capacitance:
            capacitance[(cell, pin)] = float(found.group(1))
        if re.match(r'\s*clock\s*:\s*"?true"?', line):
            clocks.add((cell, pin))
    return capacitance, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--power", required=True, help="sign-off's power folder, with clocks.log and instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--sram-liberty", nargs="+", required=True, help="typical Liberty of each SRAM")
    parser.add_argument("--voltage", type=float, default=1.2)
    args = parser.parse_args()

    names, period = read_clocks(os.path.join(args.power, "clocks.log"))
    instances = read_instances(os.path.join(args.power, "instances.tsv"))
    with open(args.report) as file:
        reported = json.load(file)["figures"]["clock_power_mw"]
    capacitance, _ = read_liberty_pins(args.liberty)
    clock_pins = set()
    for path in args.sram_liberty:
        pins, clocks = read_liberty_pins(path)
        capacitance.update(pins)
        clock_pins |= clocks

    # Sums by part, in mW
    parts = {}
    for name in sorted(names):
        if name not in instances:
            sys.exit(f"{name}: in clocks.log but not in instances.tsv")
        cell, internal, switching, total = instances[name]
        sums = parts.setdefault(part_of(name, cell), [0, 0.0, 0.0, 0.0])
        sums[0] += 1
        sums[1] += 1000 * internal
        sums[2] += 1000 * switching
        sums[3] += 1000 * total

    print(f"{'part':<36} {'cells':>6} {'internal':>9} {'switching':>9} {'total':>9}  (mW, typical)")
    def row(part):
        return max(number for number, start in enumerate(ROWS) if part.startswith(start)), part

    for part in sorted(parts, key=row):
        cells, internal, switching, total = parts[part]
        print(f"{part:<36} {cells:>6} {internal:>9.3f} {switching:>9.3f} {total:>9.3f}")
    totals = [sum(sums[column] for sums in parts.values()) for column in range(4)]
    print(f"{'total':<36} {totals[0]:>6} {totals[1]:>9.3f} {totals[2]:>9.3f} {totals[3]:>9.3f}")
    print(f"report.json clock_power_mw {reported:.3f}")

    # SRAM clock pins, charged and discharged once a clk cycle
    frequency = 1 / period
    srams = {}
    for cell, *_ in instances.values():
        if any(pin_cell == cell for pin_cell, _ in clock_pins):
            srams[cell] = srams.get(cell, 0) + 1
    if not srams:
        sys.exit("no SRAM with a clock pin in the Liberty given")
    sram_mw = 0.0
    for cell, count in sorted(srams.items()):
        pins = sorted(pin for pin_cell, pin in clock_pins if pin_cell == cell)
        pin_pf = sum(capacitance[(cell, pin)] for pin in pins)
        power = count * pin_pf * 1e-12 * args.voltage ** 2 * frequency * 1000
        sram_mw += power
        print(f"note: {count} x {cell}, clock pins {' '.join(pins)}, {1000 * pin_pf:.2f} fF each: {power:.3f} mW")
    print(f"note: SRAM clock pins {sram_mw:.3f} mW at {args.voltage:g} V and {frequency / 1e6:.1f} MHz, "
          "inside the switching power of the tap trees")

    # Tap tree buffers by size
    print(f"{'tap tree cell':<16} {'cells':>6} {'internal uW/cell':>17} {'switching uW/cell':>18} {'input fF':>9}")
    for cell in TAP_TREE_CELLS:
        cells, internal, switching, _ = parts.get(f"tap trees, {cell}", [0, 0.0, 0.0, 0.0])
        pin_ff = 1000 * capacitance.get((cell, "A"), float("nan"))
        if cells:
            print(f"{cell:<16} {cells:>6} {1000 * internal / cells:>17.2f} {1000 * switching / cells:>18.2f} {pin_ff:>9.2f}")

    if abs(totals[3] - reported) > 0.01:
        sys.exit(f"the parts sum to {totals[3]:.3f} mW, report.json gives {reported:.3f} mW")


if __name__ == "__main__":
    main()
