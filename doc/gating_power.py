#!/usr/bin/env python3
"""Enable activity and power of the clock gates in the sign-off workload's scatter window."""

import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

GATE = "sg13g2_slgcp_1"
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d")
INSTANTIATED = re.compile(r".+\.u_cell$")
ALWAYS_ON = ("u_cfg_regs", "u_tap", "u_clock_reset", "u_iso_", "u_echo_rx")
GATE_AREA = 30.8448
MUX_AREA = 18.144


def fail(message):
    sys.exit(f"gating_power: {message}")


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        # The file ends on the loop that applies the values.
        if line.startswith("foreach "):
            break
        if not line.strip():
            continue
        found = pattern.match(line)
        if not found:
            fail(f"{path}:{number}: cannot read the line")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


def read_power(path):
    power = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                power[row["instance"].replace("\\", "")] = (row["cell"], float(row["internal_w"]) * 1e6,
                                                           float(row["total_w"]) * 1e6)
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: cannot read the row {row}")
    if not power:
        fail(f"{path}: no instances")
    return power


def read_nets(path):
    text = Path(path).read_text()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail(f"{path}: no NETS section")
    nets = {}
    pins = collections.defaultdict(dict)
    for statement in text[start:end].split(";"):
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found:
            continue
        net = found.group(1).replace("\\", "")
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        nets[net] = members
        for inst, pin in members:
            pins[inst][pin] = net
    return nets, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="sign-off's activity of the power window")
    parser.add_argument("--power", required=True, help="sign-off's power of each instance")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--run", required=True, help="the run that these come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    activity = read_activity(args.activity)
    power = read_power(args.power)
    nets, pins = read_nets(args.def_path)

    def below(net):
        flops, buffers, work = [], [], [net]
        while work:
            for inst, pin in nets.get(work.pop(), []):
                cell = power.get(inst, ("",))[0]
                if pin == "CLK" and FLOP.fullmatch(cell):
                    flops.append(inst)
                elif pin == "A" and cell.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                    buffers.append(inst)
                    work.append(pins[inst].get("X", pins[inst].get("Y")))
        return flops, buffers

    gates = []
    for inst, (cell, internal, total) in sorted(power.items()):
        if cell != GATE or INSTANTIATED.match(inst):
            continue
        if f"{inst}.GATE" not in activity:
            fail(f"no activity for {inst}.GATE")
        flops, buffers = below(pins[inst]["GCLK"])
        if not flops:
            fail(f"{inst} drives no flop")
        duty = activity[f"{inst}.GATE"][1]
        gates.append({"name": inst, "unit": flops[0].split(".")[0], "flops": flops, "duty": duty, "power": total,
                      "tree": sum(power[buffer][2] for buffer in buffers), "buffers": len(buffers)})
    if not gates:
        fail("no inferred clock gates")

    # Clock power of a flop that is clocked but holds its value, and of one behind a closed gate. Since RTL 3
    # many plain flops sit behind gates of the RTL, so a clocked one must see its clock toggle.
    clocked = [power[inst][1] for inst, (cell, _, _) in power.items()
               if FLOP.fullmatch(cell) and "$_DFF_" in inst and not inst.startswith(ALWAYS_ON)
               and activity.get(f"{inst}.Q", (1.0, 0.0))[0] == 0.0
               and activity.get(f"{inst}.CLK", (0.0, 0.0))[0] > 0.0]
    stopped = [power[flop][2] for gate in gates if gate["duty"] == 0.0 for flop in gate["flops"]]
    if not clocked or not stopped:
        fail("no quiet clocked flop or no closed gate to measure")
    flop_clock = statistics.median(clocked)
    flop_stopped = statistics.mean(stopped)
    gate_power = statistics.mean(gate["power"] for gate in gates)
    buffers = statistics.mean(gate["buffers"] for gate in gates)
    saving = flop_clock - flop_stopped

    lines = [f".. Generated by doc/gating_power.py (make gating-power) from {args.run}. Do not edit.", ""]
    lines += [".. list-table:: Clock power of the gates in the scatter window",
              "   :header-rows: 1", "", "   * - figure", "     - value"]
    rows = [("inferred gates", f"{len(gates)}"),
            ("mean power of a gate", f"{gate_power:.2f} uW"),
            ("mean clock buffers below a gate", f"{buffers:.1f}"),
            ("clock power of a flop that holds its value", f"{flop_clock:.2f} uW (median of {len(clocked)})"),
            ("power of a flop behind a closed gate", f"{flop_stopped:.2f} uW (mean of {len(stopped)})"),
            ("duty below which a gate of 4 flops saves power", f"{1 - gate_power / (4 * saving):.2f}"),
            ("duty below which a gate of 8 flops saves power", f"{1 - gate_power / (8 * saving):.2f}"),
            ("fewest flops for which a gate saves area", f"{int(GATE_AREA // MUX_AREA) + 1}")]
    for name, value in rows:
        lines += [f"   * - {name}", f"     - {value}"]

    lines += ["", ".. list-table:: Enable duty of the inferred gates by unit", "   :header-rows: 1", "",
              "   * - unit", "     - gates", "     - flops", "     - gates never enabled", "     - median duty",
              "     - highest duty", "     - gates that cost power"]
    by_unit = collections.defaultdict(list)
    for gate in gates:
        by_unit[gate["unit"]].append(gate)
    losing = []
    for unit in sorted(by_unit):
        group = by_unit[unit]
        duties = [gate["duty"] for gate in group]
        costly = [gate for gate in group if len(gate["flops"]) * saving * (1 - gate["duty"]) < gate_power]
        losing += costly
        lines += [f"   * - ``{unit}``", f"     - {len(group)}", f"     - {sum(len(g['flops']) for g in group)}",
                  f"     - {sum(1 for d in duties if d == 0.0)}", f"     - {statistics.median(duties):.3f}",
                  f"     - {max(duties):.3f}", f"     - {len(costly)}"]
    lines.append("")
    if losing:
        lines.append("Gates that cost power in this window: " + ", ".join(
            f"``{gate['name']}`` ({len(gate['flops'])} flops from ``{gate['flops'][0].split('$')[0]}``, "
            f"duty {gate['duty']:.3f})" for gate in losing) + ".")
        lines.append("")
    Path(args.out).write_text("\n".join(lines))
    print(f"{len(gates)} gates, gate {gate_power:.2f} uW, flop clock {flop_clock:.2f} uW, stopped {flop_stopped:.2f} uW, "
          f"{len(losing)} gates cost power")


if __name__ == "__main__":
    main()
