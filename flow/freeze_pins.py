#!/usr/bin/env python3
"""Writes a pins file (flow/pins.tcl, flow/pins_3to1.tcl), the frozen place of every signal pin, from an abstract
of a released layout or from the DEF of a level's floorplan.

    git show b757ba9:views/sas_former.lef > /tmp/sas_former_1.5.lef
    python3 flow/freeze_pins.py --lef /tmp/sas_former_1.5.lef --source "views/sas_former.lef of commit b757ba9" \
        --out flow/pins.tcl
    python3 flow/freeze_pins.py --def build/sas_former_3to1/floorplan/floorplan.def \
        --source "the floorplan DEF of sas_former_3to1 at commit ..." --out flow/pins_3to1.tcl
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


def def_pins(text):
    """Layer and rectangle (um) of each signal pin of a DEF, each with one port, placed in orientation N."""
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("no PINS section in the DEF")
    pins = {}
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            sys.exit(f"unparsed pin entry: {entry.strip()[:80]}")
        name = name.group(1).replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry) or "+ SPECIAL" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or len(places) != 1:
            sys.exit(f"pin {name} has {len(shapes)} shapes and {len(places)} places, not one of each")
        layer, *box = shapes[0]
        x, y, orient = places[0]
        if orient != "N":
            sys.exit(f"pin {name} is placed {orient}, not N")
        x0, y0, x1, y1 = (int(value) for value in box)
        pins[name] = (layer, (int(x) + x0) / units, (int(y) + y0) / units, (int(x) + x1) / units, (int(y) + y1) / units)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef", type=Path, help="abstract of the released layout")
    source.add_argument("--def", dest="def_path", type=Path, help="DEF of a level's floorplan")
    parser.add_argument("--macro", default="sas_former")
    parser.add_argument("--source", required=True, help="what the LEF is, for the file's first lines")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    pins = signal_pins(args.lef.read_text(), args.macro) if args.lef else def_pins(args.def_path.read_text())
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
