#!/usr/bin/env python3
"""Writes the table of clock gating by unit from the register record of synthesis."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT_GATES = {"u_clock_reset.u_sw_gate.u_cell", "u_clock_reset.u_ctl_gate.u_cell"}
# Gates that the RTL places in front of leaf registers: the bank read gates, and RTL 3's memory-test and
# cfg_regs gates
PLACED_GATE = re.compile(r"gen_bank\[\d+\]\.u_bank\.u_read_gate\.u_cell|u_mbist\..*u_gate\.u_cell"
                         r"|u_cfg_regs\..*u_gate_\w+\.u_cell")
INSTANTIATED_GATE = re.compile(r".+\.u_cell")
SMALL_SETS = "Registers that share an enable in sets of fewer than four flops keep their multiplexers"

# Why the rest of each unit's flops run on an ungated clock
REASONS = {
    "gen_bank": "The read data loads behind the bank read gates, and the command and read-modify-write addresses "
                "under their valids. The command bits load every cycle.",
    "u_bank_xbar": "Every register with a load enable is gated. The others load every cycle.",
    "u_cfg_regs": "Synthesis infers no gate behind a clock that the constraints define at a pin, and ``ctl_clk`` "
                  "is defined at the control clock gate, so the writable, capture and response registers load "
                  "behind gates placed in the RTL. Counters, status and handshake flags load every cycle.",
    "u_clock_reset": f"{SMALL_SETS} (``iso_active``, ``rst_active``).",
    "u_credit_pipe": "No register loads under an enable.",
    "u_echo_pipe": "The payload loads under its valid. The valid and frame bits load every cycle.",
    "u_echo_rx": "Every register with a load enable is gated. The others load every cycle.",
    "u_fft_engine": "The datapath registers load every cycle, because their valids are high 95% of the scatter "
                    "window. " + f"{SMALL_SETS} (the sequencer's state and counters).",
    "u_frame_ctrl": f"{SMALL_SETS} (the busy flags and the phase counter).",
    "u_gridder": f"{SMALL_SETS} (``bin_held``).",
    "u_image_tx": f"{SMALL_SETS} (``image_tvalid`` and the write pointer).",
    "u_mbist": "Every register but ``bist_en`` is behind the sequencer's or a collar's gate placed in the RTL. "
               "``bist_en`` is clocked in reset.",
    "u_ping_store": f"{SMALL_SETS} (the buffer states and pointers).",
    "u_pixel_pipe": "The payload loads under its valid. The valid bit loads every cycle.",
    "u_stolt_mapper": f"{SMALL_SETS} (the control flags).",
    "u_tap": "The TAP runs on ``tap_tck`` and is left out of clock gating, as it is of scan.",
}


def fail(message):
    sys.exit(f"gating_table: {message}")


def read_registers(path):
    """Unit, enable and gate of every register that synthesis kept."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    registers = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields where six are expected")
        source, fate, instance, _, _, detail = fields
        unit = re.match(r"[A-Za-z_]\w*", source)
        if not unit or fate not in ("kept", "removed"):
            fail(f"{path}:{number}: cannot read '{line}'")
        if fate == "removed":
            continue
        if "$_DFFE_" in instance:
            enable = True
        elif "$_DFF_" in instance:
            enable = False
        else:
            fail(f"{path}:{number}: {instance} is neither an enable flop nor a plain one")
        gate = re.fullmatch(r"behind the clock gate (\S+)", detail)
        if not gate and detail != "-":
            fail(f"{path}:{number}: cannot read the detail '{detail}'")
        registers.append((unit.group(0), enable, gate.group(1) if gate else None))
    if not registers:
        fail(f"{path} holds no kept register")
    return registers


def tally(registers):
    units = defaultdict(lambda: {"flops": 0, "enable": 0, "inferred": 0, "gates": set(), "placed": 0,
                                 "placed_gates": set()})
    for unit, enable, gate in registers:
        row = units[unit]
        row["flops"] += 1
        row["enable"] += enable
        if gate is None or gate in ROOT_GATES:
            continue
        if PLACED_GATE.fullmatch(gate):
            row["placed"] += 1
            row["placed_gates"].add(gate)
        elif INSTANTIATED_GATE.fullmatch(gate):
            fail(f"{gate} is a clock gate of the RTL that the table does not know")
        else:
            row["inferred"] += 1
            row["gates"].add(gate)
    return units


def share(gated, flops):
    return f"{100.0 * gated / flops:.1f}" if flops else "0.0"


def write_table(units, out):
    missing = sorted(set(units) - set(REASONS))
    if missing:
        fail(f"no reason written for {', '.join(missing)}")
    header = ["unit", "flops", "enable flops", "behind an inferred gate", "inferred gates",
              "behind a gate of the RTL", "gates of the RTL", "gated (%)", "reason"]
    rows = []
    for unit in sorted(units):
        row = units[unit]
        rows.append([f"``{unit}``", f"{row['flops']:,}", f"{row['enable']:,}", f"{row['inferred']:,}",
                     f"{len(row['gates']):,}", f"{row['placed']:,}", f"{len(row['placed_gates']):,}",
                     share(row["inferred"] + row["placed"], row["flops"]), REASONS[unit]])
    total = {key: sum(row[key] for row in units.values()) for key in ("flops", "enable", "inferred", "placed")}
    gates = set().union(*(row["gates"] for row in units.values()))
    placed_gates = set().union(*(row["placed_gates"] for row in units.values()))
    rows.append(["total", f"{total['flops']:,}", f"{total['enable']:,}", f"{total['inferred']:,}", f"{len(gates):,}",
                 f"{total['placed']:,}", f"{len(placed_gates):,}", share(total["inferred"] + total["placed"], total["flops"]),
                 ""])

    lines = [".. Generated by doc/gating_table.py (make gating-table) from the register record of synthesis. "
             "Do not edit.",
             "",
             ".. list-table:: Clock gating by unit",
             "   :header-rows: 1",
             "   :widths: 14 7 7 9 7 9 7 7 33",
             ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in cells[1:])
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="register record of synthesis (registers.txt)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    write_table(tally(read_registers(args.registers)), args.out)


if __name__ == "__main__":
    main()
