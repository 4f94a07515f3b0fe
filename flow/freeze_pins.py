#!/usr/bin/env python3
"""Writes flow/pins.tcl, the frozen place of every signal pin, from an abstract of a released layout.

    git show b757ba9:views/sas_former.lef > /tmp/sas_former_1.5.lef
    python3 flow/freeze_pins.py --lef /tmp/sas_former_1.5.lef --source "views/sas_former.lef of commit b757ba9" \
        --out flow/pins.tcl
"""

import argparse
import re
import sys
from pathlib import Path


def signal_pins(text, macro):
    """Layer and rectangle (um) of each signal pin of the macro, which must have exactly one."""
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not body:
        sys.exit(f"no macro {macro} in the LEF")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body.group(1), re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, *(float(value) for value in found.groups())))
        if len(shapes) != 1:
            sys.exit(f"pin {name} has {len(shapes)} shapes, not one")
        pins[name] = shapes[0]
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", type=Path, required=True, help="abstract of the released layout")
    parser.add_argument("--macro", default="sas_former")
    parser.add_argument("--source", required=True, help="what the LEF is, for the file's first lines")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    pins = signal_pins(args.lef.read_text(), args.macro)
    lines = ["# Signal pins of sas_former, frozen at their places in",
             f"# {args.source}: name, layer and rectangle in um.",
             "# Written by flow/freeze_pins.py; the floorplan places every signal pin here.",
             "set frozen_pins {"]
    for name in sorted(pins):
        layer, x0, y0, x1, y1 = pins[name]
        lines.append(f"    {{{name} {layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}")
    lines.append("}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{len(pins)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
