#!/usr/bin/env python3
"""Writes the layout tables of the integration notes from the routed DEF and the scan chain list."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "E": "R270", "W": "R90",
                "FN": "MY", "FS": "MX", "FE": "MX90", "FW": "MY90"}


def fail(message):
    sys.exit(f"integration_tables: {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


def place_box(box, x, y, orient):
    """A pin shape (relative to its point) placed at (x, y) in one of the eight DEF orientations."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
        "E": lambda u, v: (v, -u), "W": lambda u, v: (-v, u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
        "FE": lambda u, v: (v, u), "FW": lambda u, v: (-v, -u),
    }[orient]
    points = [turn(u, v) for u, v in corners]
    xs = [x + u for u, _ in points]
    ys = [y + v for _, v in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    text = Path(path).read_text(errors="replace")
    if not re.search(r"^END DESIGN", text, re.M):
        fail(f"{path} ends before END DESIGN")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (design and units and die):
        fail(f"{path} has no DESIGN, UNITS or rectangular DIEAREA")
    scale = 1.0 / int(units.group(1))
    layout = {"design": design.group(1), "die": tuple(int(value) for value in die.groups()), "scale": scale}

    # Row grid
    rows = [(int(y), int(step)) for y, step in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) \S+ DO \d+ BY 1 STEP (\d+) 0 ;",
                                                        text, re.M)]
    row_ys = sorted({y for y, _ in rows})
    if len(row_ys) < 2:
        fail(f"{path} has fewer than two rows, so their height is unknown")
    layout["row_height"] = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
    layout["site_width"] = min(step for _, step in rows)

    # Regions
    layout["regions"] = [(name, tuple(int(value) for value in box))
                         for name, *box in re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                      section(text, "REGIONS"))]

    # Macros, that is every instance of a master outside the standard cell library
    macros = []
    for statement in section(text, "COMPONENTS").split(";"):
        head = re.match(r"\s*- (\S+) (\S+)", statement)
        if not head or head.group(2).startswith("sg13g2_"):
            continue
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not placed:
            fail(f"macro {head.group(1)} is not placed")
        macros.append((head.group(1).replace("\\", ""), head.group(2), int(placed.group(1)), int(placed.group(2)),
                       placed.group(3)))
    layout["macros"] = macros

    # Pins
    pins = []
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", section(text, "PINS"), re.M | re.S):
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        use = re.search(r"\+ USE (\S+)", body)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        points = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not shapes or len(shapes) != len(points):
            fail(f"pin {name} has {len(shapes)} shapes and {len(points)} placements")
        for (layer, *box), (x, y, orient) in zip(shapes, points):
            placed = place_box([int(value) for value in box], int(x), int(y), orient)
            pins.append({"name": name.replace("\\", ""), "direction": direction.group(1) if direction else "",
                         "use": use.group(1) if use else "SIGNAL", "layer": layer, "box": placed})
    layout["pins"] = pins
    return layout


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return None


def um(value, scale):
    microns = value * scale
    text = f"{microns:,.2f}"
    return text if abs(round(microns, 2) - microns) < 1e-9 else f"{microns:,.3f}"


def bus_name(name):
    return name.split("[")[0]


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def csv_table(title, header, rows):
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{cell}"' for cell in header), ""]
    lines.extend("   " + ", ".join(f'"{cell}"' for cell in row) for row in rows)
    return lines


def part(name, lines):
    return [f".. begin {name}", ""] + lines + ["", f".. end {name}", ""]


def outline_part(layout):
    scale = layout["scale"]
    die = layout["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    rows = [[f"{um(die[0], scale)}, {um(die[1], scale)}", f"{um(die[2], scale)}, {um(die[3], scale)}",
             um(width, scale), um(height, scale), f"{width * height * scale * scale:,.0f}"]]
    lines = list_table("Outline", ["lower left (um)", "upper right (um)", "width (um)", "height (um)",
                                   "area (um2)"], rows)
    lines += ["", f"Cell rows are {um(layout['row_height'], scale)} um high, on sites "
                  f"{um(layout['site_width'], scale)} um wide."]
    return part("outline", lines)


def regions_part(layout):
    scale = layout["scale"]
    rows = [[f"``{name}``", f"{um(box[0], scale)}, {um(box[1], scale)}", f"{um(box[2], scale)}, {um(box[3], scale)}",
             um(box[2] - box[0], scale), um(box[3] - box[1], scale)]
            for name, box in sorted(layout["regions"], key=lambda region: region[1][0])]
    return part("regions", list_table("Always-on regions", ["region", "lower left (um)", "upper right (um)",
                                                             "width (um)", "height (um)"], rows))


def macros_part(layout):
    scale = layout["scale"]
    if not layout["macros"]:
        fail("the DEF has no macro")
    rows = [[f"``{name}``", master, f"{um(x, scale)}, {um(y, scale)}", ORIENTATIONS.get(orient, orient)]
            for name, master, x, y, orient in sorted(layout["macros"], key=lambda macro: (-macro[3], macro[2]))]
    return part("macros", list_table("SRAM macros, north row first", ["instance", "master", "origin (um)",
                                                                       "orientation"], rows))


def taps_part(layout):
    scale = layout["scale"]
    die = layout["die"]
    taps = defaultdict(list)
    for pin in layout["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin["box"], die)
        if edge not in ("north", "south"):
            fail(f"a {pin['name']} tap on {pin['layer']} is not on a long edge")
        x0, y0, x1, y1 = pin["box"]
        taps[(pin["name"], pin["layer"], (x0 + x1) // 2, x1 - x0, y1 - y0)].append(edge)
    if not taps:
        fail("the DEF has no supply pin")
    rows = []
    counts = defaultdict(int)
    for (name, layer, centre, width, depth), edges in sorted(taps.items(), key=lambda tap: tap[0][2]):
        counts[name] += len(edges)
        rows.append([f"``{name}``", layer, um(centre, scale), um(width, scale), um(depth, scale),
                     " and ".join(sorted(edges))])
    lines = list_table("Supply taps, west to east", ["rail", "layer", "centre x (um)", "width (um)",
                                                      "depth from the edge (um)", "edges"], rows)
    summary = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
    lines += ["", f"That is {summary} taps in all."]
    return part("taps", lines)


def signal_pins(layout):
    found = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin["box"], layout["die"])
        if edge is None:
            fail(f"pin {pin['name']} is not on the die edge")
        found.append(dict(pin, edge=edge))
    if not found:
        fail("the DEF has no signal pin")
    return found


def along(pin):
    """Centre of a pin along its edge, its width along the edge and its depth into the die."""
    x0, y0, x1, y1 = pin["box"]
    if pin["edge"] in ("west", "east"):
        return (y0 + y1) // 2, y1 - y0, x1 - x0
    return (x0 + x1) // 2, x1 - x0, y1 - y0


def ports_part(layout, pins):
    scale = layout["scale"]
    buses = defaultdict(list)
    for pin in pins:
        buses[(bus_name(pin["name"]), pin["direction"].lower(), pin["edge"], pin["layer"])].append(along(pin)[0])
    rows = []
    for (name, direction, edge, layer), positions in sorted(buses.items(), key=lambda bus: (bus[0][2] != "west", bus[0][2], min(bus[1]))):
        rows.append([f"``{name}``", direction, edge, layer, str(len(positions)), um(min(positions), scale),
                     um(max(positions), scale)])
    lines = csv_table("Ports by edge, each with the span of its pins along the edge",
                      ["port", "direction", "edge", "layer", "pins", "lowest (um)", "highest (um)"], rows)
    return part("ports", lines)


def pin_order_part(layout, pins):
    scale = layout["scale"]
    shapes = {(pin["layer"], *along(pin)[1:]) for pin in pins}
    uniform = len(shapes) == 1
    header = ["edge", "pin", "direction", "centre (um)"] if uniform else \
        ["edge", "pin", "direction", "layer", "centre (um)", "width (um)", "depth (um)"]
    rows = []
    centres = defaultdict(list)
    for pin in sorted(pins, key=lambda pin: (pin["edge"] != "west", pin["edge"], along(pin)[0])):
        centre, width, depth = along(pin)
        centres[pin["edge"]].append(centre)
        row = [pin["edge"], pin["name"], pin["direction"].lower(), um(centre, scale)]
        if not uniform:
            row[3:3] = [pin["layer"]]
            row += [um(width, scale), um(depth, scale)]
        rows.append(row)
    lines = []
    if uniform:
        layer, width, depth = shapes.pop()
        lines += [f"Every signal pin is a {layer} rectangle {um(width, scale)} um along its edge and "
                  f"{um(depth, scale)} um deep.", ""]
    lines += csv_table("Signal pins, south to north along each edge", header, rows)
    closest = [f"{um(min(b - a for a, b in zip(values, values[1:])), scale)} um apart on the {edge} edge"
               for edge, values in sorted(centres.items(), key=lambda item: item[0] != "west") if len(values) > 1]
    if closest:
        lines += ["", f"The closest pin centres are {' and '.join(closest)}."]
    return part("pins", lines)


def chains_part(chains_path, pins):
    data = json.loads(Path(chains_path).read_text())
    chains = data.get("chains")
    if not chains:
        fail(f"{chains_path} lists no chain")
    names = {pin["name"] for pin in pins}
    rows = []
    groups = defaultdict(list)
    for chain in chains:
        for key in ("scan_in", "scan_out", "domain", "clock", "length", "flops"):
            if key not in chain:
                fail(f"a chain in {chains_path} has no {key}")
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {chain['scan_in']} gives length {chain['length']} but lists {len(chain['flops'])} flops")
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in names:
                fail(f"{port} of {chains_path} is not a pin of the DEF")
        domain = chain["domain"].replace("_", "-")
        groups[(domain, chain["clock"])].append(chain["length"])
        rows.append([f"{bit_of(chain['scan_in'])}", f"``{chain['scan_in']}``", f"``{chain['scan_out']}``", domain,
                     f"``{chain['clock']}``", f"{chain['length']:,}"])
    lines = csv_table("Scan chains", ["chain", "input", "output", "domain", "clock", "flops"], rows)
    summary = [[domain, f"``{clock}``", str(len(lengths)), f"{min(lengths):,}", f"{max(lengths):,}",
                f"{sum(lengths):,}"] for (domain, clock), lengths in sorted(groups.items())]
    total = sum(chain["length"] for chain in chains)
    summary.append(["all", "", str(len(chains)), f"{min(chain['length'] for chain in chains):,}",
                    f"{max(chain['length'] for chain in chains):,}", f"{total:,}"])
    lines += [""] + list_table("Scan chains by domain and clock", ["domain", "clock", "chains", "shortest",
                                                                    "longest", "flops"], summary)
    return part("chains", lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--chains", required=True, help="scan chain list written at stitching")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    layout = read_def(args.def_path)
    pins = signal_pins(layout)
    header = (f".. Generated by doc/integration_tables.py (make integration-tables) from {args.def_path} "
              f"and {args.chains}, design {layout['design']}. Do not edit.")
    lines = [header, ""]
    lines += outline_part(layout)
    lines += regions_part(layout)
    lines += macros_part(layout)
    lines += taps_part(layout)
    lines += ports_part(layout, pins)
    lines += pin_order_part(layout, pins)
    lines += chains_part(args.chains, pins)

    output = Path(args.out)
    output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"{output}: {len(pins)} signal pins, {sum(1 for pin in layout['pins'] if pin['use'] != 'SIGNAL')} "
          f"supply taps, {len(layout['macros'])} macros")


if __name__ == "__main__":
    main()
