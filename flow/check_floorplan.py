#!/usr/bin/env python3
"""Holds the DEF of a layout stage of sas_former from placement on, the tree stage's DEF and the layout settings to
the floorplan, power domain, scan, clock gating, clock distribution and spare cell targets."""

import argparse
import collections
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

# Targets by level: core and die in um, the macro rows west to east, and where the ping buffers stand in no row,
# their arrangement in the channel and clearance in um from the bank pin edges. The 3:1 die must also fit the
# chip's slot (width, height, area).
FOUR_TO_ONE = {"core": (4037.28, 1009.26), "die": (4046.88, 1016.82),
               "north": ["bank0", "bank1", "ping0", "bank2", "bank3"],
               "south": ["bank4", "bank5", "ping1", "bank6", "bank7"],
               "pings": None, "ping_clearance": None, "slot": None}
LEVELS = {
    "sas_former": FOUR_TO_ONE,
    "sas_former_125mhz": FOUR_TO_ONE,
    "sas_former_3to1": {"core": (3494.40, 1160.46), "die": (3504.00, 1168.02),
                        "north": ["bank0", "bank1", "bank2", "bank3"],
                        "south": ["bank4", "bank5", "bank6", "bank7"],
                        "pings": "facing", "ping_clearance": 175.0, "slot": (3515.0, 1172.0, 4114950.0)},
}

# Targets of the specification
UTILIZATION_PCT = 52.0
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
WEST_PINS = ["clk", "rst_n", "echo_*", "cfg_*", "tap_*", "test_mode", "scan_en", "scan_in*", "scan_out*"]
EAST_PINS = ["image_*"]
TAPS = {"VDD": 4, "VDD_SW": 4, "VSS": 6}
AON_UNITS = ["u_clock_reset", "u_cfg_regs", "u_tap", "u_echo_rx",
             "u_iso_west_in", "u_iso_west_out", "u_iso_east_in", "u_iso_east_out"]
SCAN_EXCLUDED = ["u_tap"]
SCAN_CHAINS = 24
SCAN_CHAIN_LENGTH = 500
# The synthesis of release 1.1 puts 2,119 of 5,825 flops (36.4%) behind an inferred gate. The floor sits just
# under that, so that a few groups more or fewer do not fail it.
GATED_SHARE_PCT = 45.0

# Clock gates, flops and delay cells of the kit, and the nets that the gates' test enables come from
GATE_MASTER = "sg13g2_slgcp_1"
# The RTL's root, control and bank read gates keep test_mode as test enable. Every other gate, inferred or
# placed by the RTL, takes its domain's scan enable.
TEST_MODE_GATE = re.compile(r"u_clock_reset\.u_(ctl|sw)_gate\.u_cell|gen_bank\[\d+\]\.u_bank\.u_read_gate\.u_cell")
TEST_MODE_GATES = 10
BANK_READ_GATE = re.compile(r"gen_bank\[\d+\]\.u_bank\.u_read_gate\.u_cell")
FLOP_MASTERS = ["sg13g2_dfrbp_*", "sg13g2_sdfrbp_*", "sg13g2_dfrbpq_*", "sg13g2_sdfrbpq_*"]
# Spare cells are marked by their name, and their inputs are tied low by tie cells of their own. A name is
# spare_AREA_CLUSTER_CELL_N, where AREA is w, c or e for an always-on region or the name of a switched tile.
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(rf"{SPARE_PREFIX}([a-z]|\d+[sn])_(\d+)_(\w+)_(\d+)")
SPARE_REGIONS = {"w": "aon_west", "c": "aon_corridor", "e": "aon_east"}
SPARE_TIE = "sg13g2_tielo"
SPARE_TIE_PIN = "L_LO"
SPARE_TIE_FANOUT = 8
SPARE_SHARE_PCT = 2.0
SPARE_MIN_CLUSTERS = 2
EAST_DENSITY = 0.60
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
DELAY_CELLS = "sg13g2_dlygate*"
# Hold repair names the cells that it inserts holdN. A buffer of another repair that hold repair sizes into a
# delay cell is renamed hold_NAME by the flow.
HOLD_CELL_NAME = re.compile(r"hold\d+")
HOLD_SIZED_NAME = re.compile(r"hold_\S+")
SCAN_ENABLE_PORT = "scan_en"
TEST_MODE_PORT = "test_mode"
SWITCHED_SCAN_ENABLE = "u_iso_west_in.scan_iso_en"
INPUT_CLAMP_UNIT = "u_iso_west_in"

# Designed cells of the clock and scan_en distribution, by name; the clock's exist from the tree stage on
CLOCK_CELLS = ["clk_trunk_*", "clk_htree_*", "clk_tap_*", "clk_aon_trunk_*"]
SCAN_ENABLE_CELLS = ["scan_en_trunk_*", "scan_en_tap_*"]
CLOCK_BRANCH_DRIVERS = ["clk_trunk_*", "clk_htree_*"]
SCAN_ENABLE_BRANCH_DRIVERS = ["scan_en_trunk_*"]
TAP_NAME = re.compile(r"(clk|scan_en)_tap_(\d+[ns])")

# Layout stages that the check runs after, and how their DEFs are named in its output
STAGES = ["place", "tree", "cts", "route", "eco", "final"]
LABELS = {"place": "placed"}


def read_settings(path):
    """Every variable of the Tcl settings, as a list of words."""
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive}} continue\n"
              "  puts \"$name\\x1f[join [set $name] \\x1e]\"\n"
              "}\n")
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.split("\n"):
        if not line:
            continue
        name, _, value = line.partition("\x1f")
        settings[name] = value.split("\x1e") if value else []
    return settings


def read_lef(paths):
    """Size, class, signal pin boxes, inputs, outputs and power pins of each macro, the manufacturing grid and the
    site sizes."""
    masters = {}
    grid = None
    sites = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        found = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)", text, re.M)
        if found:
            grid = float(found.group(1))
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            pins = []
            inputs = set()
            outputs = set()
            power = set()
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"USE\s+POWER", pin_body):
                    power.add(pin)
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs.add(pin)
                elif re.search(r"DIRECTION\s+INPUT", pin_body):
                    inputs.add(pin)
                for box in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    pins.append(tuple(float(v) for v in box))
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": " ".join(kind.group(1).split()), "pins": pins, "inputs": inputs,
                             "outputs": outputs, "power": power}
    return masters, grid, sites


def sections(text):
    found = {}
    for name in ("REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}\s*$", text, re.M | re.S)
        if match:
            found[name] = match.group(1)
    return found


def statements(body):
    return [" ".join(part.split()) for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


def read_def(path, masters):
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN", text, re.M):
        sys.exit(f"{path} ends before END DESIGN")
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = [(site, int(x), int(y), int(columns), int(lines), int(step_x), int(step_y))
                      for site, x, y, columns, lines, step_x, step_y in
                      re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    parts = sections(text)

    design["regions"] = {}
    for statement in statements(parts.get("REGIONS", "")):
        tokens = statement.split()
        boxes = [tuple(int(v) for v in box)
                 for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        design["regions"][tokens[1]] = boxes

    design["components"] = {}
    for statement in statements(parts.get("COMPONENTS", "")):
        tokens = statement.split()
        component = {"master": tokens[2], "status": None, "region": None, "halo": None}
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            component["status"] = placed.group(1)
            component["x"], component["y"] = int(placed.group(2)), int(placed.group(3))
            component["orient"] = placed.group(4)
        region = re.search(r"\+ REGION (\S+)", statement)
        if region:
            component["region"] = region.group(1)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
        if halo:
            component["halo"] = [int(v) for v in halo.groups()]
        design["components"][plain(tokens[1])] = component

    design["pins"] = {}
    for statement in statements(parts.get("PINS", "")):
        name = plain(statement.split()[1])
        ports = []
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", port)
            if layer and placed:
                x, y = int(placed.group(1)), int(placed.group(2))
                ports.append({"layer": layer.group(1), "x": x, "y": y,
                              "box": [x + int(layer.group(2)), y + int(layer.group(3)),
                                      x + int(layer.group(4)), y + int(layer.group(5))]})
        special = "+ SPECIAL" in statement
        design["pins"][name] = {"ports": ports, "special": special}

    design["nets"] = {}
    design["net_layers"] = {}
    design["net_use"] = {}
    for statement in statements(parts.get("NETS", "")):
        name = plain(statement.split()[1])
        head = statement.split("+")[0]
        design["nets"][name] = [(plain(comp), pin) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", statement))
        use = re.search(r"\+ USE (\w+)", statement)
        if use:
            design["net_use"][name] = use.group(1)

    # Spare cells, by their name, and the nets of their tie cells
    spares = {name for name in design["components"] if name.startswith(SPARE_PREFIX)}
    design["spares"] = spares
    design["spare_ties"] = {net for net, pins in design["nets"].items()
                            if any(comp in spares and pin == SPARE_TIE_PIN for comp, pin in pins)}
    design["spares_unused"] = spares - used_spares(design, masters)

    # Supply connections, with * for every component that has the pin, and the Metal1 rails by height
    design["special_layers"] = {}
    design["supplies"] = {}
    design["rails"] = {}
    for statement in statements(parts.get("SPECIALNETS", "")):
        name = plain(statement.split()[1])
        design["special_layers"][name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\w+) \d+", statement))
        for comp, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
            design["supplies"].setdefault(plain(comp), {})[pin] = name
        followpins = r"Metal1 \d+ \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (?:-?\d+|\*) \)"
        for x1, y, x2 in re.findall(followpins, statement):
            x2 = x1 if x2 == "*" else x2
            design["rails"].setdefault(int(y), []).append((min(int(x1), int(x2)), max(int(x1), int(x2)), name))
    return design


def used_spares(design, masters):
    """Spares in use: those with an output that reaches a port or a pin of a cell that is no spare, directly,
    through buffers, inverters and scan clamps, or through other spares in use. Scan data pins and scan outputs
    do not count, so that a spare flop stitched into a chain is still unused."""
    components = design["components"]
    spares = design["spares"]
    members, pins_of = connections(design)

    def outputs(comp):
        master = masters.get(components[comp]["master"])
        return master["outputs"] if master else set()

    def passes(comp, pin):
        master = components[comp]["master"]
        return pin == "A" and (master.startswith(BUFFERS + INVERTERS)
                               or (master.startswith("sg13g2_and2_") and "scan_iso" in comp))

    def reach(spare):
        """True where the spare drives logic, else the spares that it drives."""
        found = set()
        work = [pins_of.get(spare, {}).get(pin) for pin in outputs(spare)]
        seen = set()
        while work:
            net = work.pop()
            if net is None or net in seen or net in design["spare_ties"]:
                continue
            seen.add(net)
            for comp, pin in members.get(net, []):
                if comp == "PIN":
                    if not pin.startswith("scan_out"):
                        return True
                elif pin in outputs(comp) or pin == "SCD":
                    continue
                elif comp in spares:
                    found.add(comp)
                elif passes(comp, pin):
                    work.append(pins_of[comp].get("X", pins_of[comp].get("Y")))
                else:
                    return True
        return found

    reached = {spare: reach(spare) for spare in spares}
    used = {spare for spare, found in reached.items() if found is True}
    while True:
        more = {spare for spare, found in reached.items()
                if spare not in used and found is not True and found & used}
        if not more:
            return used
        used |= more


def unit_of(name):
    found = re.match(r"^([^./]+)[./]", name)
    return found.group(1) if found else ""


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Report:
    def __init__(self):
        self.failed = 0
        self.skipped = 0

    def check(self, name, good, detail=""):
        print(f"{'PASS' if good else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if not good:
            self.failed += 1

    def skip(self, name, reason):
        print(f"SKIP {name}: {reason}")
        self.skipped += 1

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")


def placed_box(component, master, units):
    width = round(master["width"] * units)
    height = round(master["height"] * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def check_settings(report, settings, targets):
    report.check("settings utilization", abs(float(settings["utilization"][0]) * 100 - UTILIZATION_PCT) < 1e-6,
                 f"{settings['utilization'][0]}")
    core = [float(value) for value in settings["core_size"]]
    margins = [float(settings["core_margin_x"][0]), float(settings["core_margin_y"][0])]
    die = [size + 2 * margin for size, margin in zip(core, margins)]
    report.check("settings frozen outline",
                 all(abs(a - b) < 1e-6 for a, b in zip(core + die, list(targets["core"]) + list(targets["die"]))),
                 f"core {core[0]} x {core[1]} um, die {die[0]:.2f} x {die[1]:.2f} um")
    if targets["pings"]:
        arrangement = settings.get("ping_arrangement", [])
        clearance = settings.get("ping_clearance", [])
        report.check("settings ping buffers", arrangement == [targets["pings"]] and len(clearance) == 1
                     and abs(float(clearance[0]) - targets["ping_clearance"]) < 1e-6,
                     f"{' '.join(arrangement) or 'no arrangement'}, {' '.join(clearance) or 'no'} um clearance "
                     f"against {targets['pings']}, {targets['ping_clearance']} um")
    report.check("settings top signal layer", settings["signal_layer_max"] == [TOP_SIGNAL_LAYER],
                 " ".join(settings["signal_layer_max"]))
    report.check("settings lowest signal layer", settings["signal_layer_min"][0] in SIGNAL_LAYERS,
                 " ".join(settings["signal_layer_min"]))
    report.check("settings pin layer", settings["pin_layer"][0] in SIGNAL_LAYERS, " ".join(settings["pin_layer"]))
    report.check("settings west pins", sorted(settings["west_pins"]) == sorted(WEST_PINS),
                 " ".join(settings["west_pins"]))
    report.check("settings east pins", sorted(settings["east_pins"]) == sorted(EAST_PINS),
                 " ".join(settings["east_pins"]))
    report.check("settings always-on units", sorted(settings["aon_units"]) == sorted(AON_UNITS),
                 " ".join(settings["aon_units"]))
    report.check("settings scan exclusions", sorted(settings["scan_exclude"]) == sorted(SCAN_EXCLUDED),
                 " ".join(settings["scan_exclude"]))
    report.check("settings macro halo", float(settings["macro_halo"][0]) > 0, settings["macro_halo"][0])


def find_macros(design, settings):
    macros = {}
    for name, component in design["components"].items():
        if component["master"] == settings["bank_master"][0]:
            found = re.search(r"gen_bank\[(\d+)\]", name)
            if found:
                macros[f"bank{found.group(1)}"] = name
        elif component["master"] == settings["ping_master"][0]:
            found = re.search(r"gen_ping\[(\d+)\]", name)
            if found:
                macros[f"ping{found.group(1)}"] = name
    return macros


def pins_south(component, master):
    """True where the placed orientation turns the macro's pin edge, on one side of its abstract, to the south."""
    pins_low = max(pin[3] for pin in master["pins"]) < master["height"] / 2
    return pins_low == (component["orient"] in ("N", "FN"))


def check_macros(report, design, settings, masters, grid, core, targets):
    units = design["units"]
    north_row = targets["north"]
    south_row = targets["south"]
    macros = find_macros(design, settings)
    report.check("macros found", len(macros) == 10, f"{len(macros)} of 10")
    boxes = {}
    step = round(grid * units) if grid else 1
    for key, name in sorted(macros.items()):
        component = design["components"][name]
        master = masters[component["master"]]
        if component["status"] is None:
            report.check(f"macro {key} placed", False, name)
            continue
        box = placed_box(component, master, units)
        boxes[key] = box
        report.check(f"macro {key} fixed", component["status"] == "FIXED", component["status"])
        report.check(f"macro {key} inside core", inside(box, core))
        report.check(f"macro {key} on manufacturing grid",
                     component["x"] % step == 0 and component["y"] % step == 0,
                     f"({component['x']}, {component['y']})")

        facing_south = pins_south(component, master)
        if key in north_row:
            report.check(f"macro {key} R0, pins facing the channel", component["orient"] == "N" and facing_south,
                         component["orient"])
        elif key in south_row:
            report.check(f"macro {key} MX, pins facing the channel", component["orient"] == "FS" and not facing_south,
                         component["orient"])

        halo = component["halo"] or [0, 0, 0, 0]
        wanted = round(float(settings["macro_halo"][0]) * units)
        report.check(f"macro {key} halo", min(halo) >= wanted, f"{[v / units for v in halo]} um")

    # Rows flush with the core edges; the ping buffers may stand in the channel instead
    for key in north_row:
        if key in boxes and key.startswith("bank"):
            report.check(f"macro {key} flush with the north edge", boxes[key][3] == core[3])
    for key in south_row:
        if key in boxes and key.startswith("bank"):
            report.check(f"macro {key} flush with the south edge", boxes[key][1] == core[1])
    if "ping0" in boxes and "ping1" in boxes and not targets["pings"]:
        report.check("ping buffers north and south", boxes["ping0"][1] > boxes["ping1"][3])

    # Even spacing, to the site that each macro's place is rounded down to
    site = round(float(settings["site_width"][0]) * units)
    for side, row in (("north", north_row), ("south", south_row)):
        missing = [key for key in row if key not in boxes]
        gaps = [boxes[east][0] - boxes[west][2] for west, east in zip(row, row[1:]) if not {west, east} & set(missing)]
        report.check(f"macro {side} row evenly spaced", not missing and max(gaps) - min(gaps) <= site,
                     f"no {', '.join(missing)}" if missing
                     else "gaps " + ", ".join(f"{gap / units:.2f}" for gap in gaps) + " um")
    for first in sorted(boxes):
        for second in sorted(boxes):
            if first < second and overlaps(boxes[first], boxes[second]):
                report.check(f"macros {first} and {second} apart", False)
    return boxes


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def check_pings(report, design, settings, masters, boxes, core, targets):
    """Ping buffers in the channel, in the arrangement of the level, clear of the bank pin edges, the hub's
    place at the centre of the strip and the always-on corridor."""
    units = design["units"]
    components = design["components"]
    macros = find_macros(design, settings)
    missing = [key for key in ("ping0", "ping1") if key not in boxes]
    banks = [key for key in targets["north"] + targets["south"] if key not in boxes]
    if missing or banks:
        report.check("ping buffers and bank rows placed", False, "no " + ", ".join(missing + banks))
        return
    halo = round(float(settings["macro_halo"][0]) * units)
    halos = {key: grown(boxes[key], halo) for key in ("ping0", "ping1")}

    # Facing: ping0 R0 with its pins to the south, above ping1 MX with its pins to the north
    upper, lower = (components[macros[key]] for key in ("ping0", "ping1"))
    upper_south = pins_south(upper, masters[upper["master"]])
    lower_south = pins_south(lower, masters[lower["master"]])
    report.check("ping buffers facing", upper["orient"] == "N" and upper_south and lower["orient"] == "FS"
                 and not lower_south and boxes["ping0"][1] > boxes["ping1"][3],
                 f"ping0 {upper['orient']} with pins {'south' if upper_south else 'north'} at "
                 f"{boxes['ping0'][1] / units:.2f} um, ping1 {lower['orient']} with pins "
                 f"{'south' if lower_south else 'north'} up to {boxes['ping1'][3] / units:.2f} um")

    # Channel between the bank rows' halos, and the clearance from each bank's pin edge
    bottom = max(boxes[key][3] for key in targets["south"]) + halo
    top = min(boxes[key][1] for key in targets["north"]) - halo
    outside = [key for key, box in halos.items() if box[1] < bottom or box[3] > top]
    report.check("ping buffers in the channel", not outside,
                 f"halos {', '.join(f'{halos[key][1] / units:.2f} to {halos[key][3] / units:.2f}' for key in halos)} "
                 f"um against {bottom / units:.2f} to {top / units:.2f} um")
    distances = sorted([(boxes[bank][1] - boxes[key][3], key, bank) for key in halos for bank in targets["north"]]
                       + [(boxes[key][1] - boxes[bank][3], key, bank) for key in halos for bank in targets["south"]])
    nearest, key, bank = distances[0]
    wanted = round(targets["ping_clearance"] * units)
    report.check("ping buffers clear of the bank pin edges", nearest >= wanted,
                 f"nearest {nearest / units:.2f} um, {key} to {bank}, against at least {wanted / units:.2f} um")

    # West of the centre line, where the hub's bank registers stand, and off the corridor
    centre = (core[0] + core[2]) / 2
    east = max(box[2] for box in halos.values())
    report.check("ping buffers west of the centre", east <= centre,
                 f"halos up to {east / units:.2f} um against the centre at {centre / units:.2f} um")
    corridor = SPARE_REGIONS["c"]
    fences = design["regions"].get(corridor, [])
    crossed = [key for key, box in halos.items() if any(overlaps(box, fence) for fence in fences)]
    report.check(f"ping buffers clear of {corridor}", bool(fences) and not crossed,
                 f"{', '.join(crossed)} on it" if crossed else "" if fences else f"no {corridor} region")


def check_outline(report, design, masters, sites, core, targets):
    units = design["units"]
    die = design["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    die_um = targets["die"]
    report.figure("die_width_um", f"{die_size[0] / units:.2f}")
    report.figure("die_height_um", f"{die_size[1] / units:.2f}")
    report.check("die frozen", all(abs(a - round(b * units)) <= 1 for a, b in zip(die_size, die_um)),
                 f"{die_size[0] / units:.3f} x {die_size[1] / units:.3f} um against "
                 f"{die_um[0]:.3f} x {die_um[1]:.3f} um")
    if targets["slot"]:
        width, height, area = targets["slot"]
        size = [value / units for value in die_size]
        report.check("die within the slot", size[0] <= width and size[1] <= height and size[0] * size[1] <= area,
                     f"{size[0]:.2f} x {size[1]:.2f} um, {size[0] * size[1]:.0f} um2 against at most "
                     f"{width:g} x {height:g} um, {area:.0f} um2")

    # The DEF holds no core box, so it is taken as the extent of the rows and the macros, which stand flush
    # with the core edges.
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in design["rows"]:
        width, height = (round(size * units) for size in sites[site])
        boxes.append([x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height])
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK") and component["status"]:
            boxes.append(placed_box(component, master, units))
    if not boxes:
        report.check("core frozen", False, "no rows or macros")
        return
    extent = [min(box[0] for box in boxes), min(box[1] for box in boxes),
              max(box[2] for box in boxes), max(box[3] for box in boxes)]
    size = (extent[2] - extent[0], extent[3] - extent[1])
    report.figure("core_width_um", f"{size[0] / units:.2f}")
    report.figure("core_height_um", f"{size[1] / units:.2f}")
    core_um = targets["core"]
    report.check("core frozen",
                 all(abs(a - round(b * units)) <= 1 for a, b in zip(size, core_um))
                 and all(abs(a - b) <= 1 for a, b in zip(extent, core)),
                 f"{size[0] / units:.3f} x {size[1] / units:.3f} um at "
                 f"({extent[0] / units:.2f}, {extent[1] / units:.2f}) against "
                 f"{core_um[0]:.3f} x {core_um[1]:.3f} um at ({core[0] / units:.2f}, {core[1] / units:.2f})")


def check_cells(report, design, settings, masters, boxes, core):
    units = design["units"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units**2
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    in_halo = []
    halo = round(float(settings["macro_halo"][0]) * units)
    keep_out = {key: [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for key, box in boxes.items()}
    region_area = {name: 0.0 for name in design["regions"]}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report.check(f"master {component['master']} known", False, name)
            continue
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
            continue
        if master["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        cell_area += area
        if component["status"] is None:
            unplaced += 1
            continue
        box = placed_box(component, master, units)
        for key, zone in keep_out.items():
            if overlaps(box, zone):
                in_halo.append(f"{name} at {key}")
        if component["region"]:
            region_area[component["region"]] += area

    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.figure("utilization_pct", f"{utilization:.2f}")
    report.figure("cell_area_um2", f"{cell_area:.0f}")
    report.figure("macro_area_um2", f"{macro_area:.0f}")
    report.figure("core_area_um2", f"{core_area:.0f}")
    report.check("cells placed", unplaced == 0, f"{unplaced} unplaced")
    report.check("cells clear of macro halos", not in_halo, ", ".join(in_halo[:5]))
    for region, fences in sorted(design["regions"].items()):
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in fences) / units**2
        report.figure(f"density_{region}_pct", f"{100.0 * region_area[region] / area:.1f}")


def supply_pins(design, name, component, master, box, supplies):
    """Each power pin of a placed cell with its supply net and the rails of the supplies named along the edge
    that it sits on. The power pin sits on the top edge of a cell in N and on the bottom edge in FS."""
    wildcard = design["supplies"].get("*", {})
    edge = box[3] if component["orient"] in ("N", "FN") else box[1]
    rails = {net for low, high, net in design["rails"].get(edge, []) if low < box[2] and box[0] < high
             and net in supplies}
    return [(pin, design["supplies"].get(name, {}).get(pin, wildcard.get(pin)), rails)
            for pin in sorted(master["power"])]


def check_domains(report, design, settings, masters, stage):
    """Each cell's domain three ways: its region, where it stands against the fences, and its supply pin, which
    must also match the Metal1 rail that the cell abuts."""
    units = design["units"]
    aon_supply = settings["aon_supply"][0]
    switched_supply = settings["switched_supply"][0]
    outside_fence = []
    intruders = []
    unit_in_wrong_domain = []
    wrong_supply = []
    wrong_row = []
    examined = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("CORE") or component["status"] is None:
            continue
        box = placed_box(component, master, units)
        region = component["region"]

        # Fill and tap cells carry no logic, so only their supply and rail are held to their region.
        if master["class"] not in ("CORE SPACER", "CORE WELLTAP"):
            if region:
                if not any(inside(box, fence) for fence in design["regions"].get(region, [])):
                    outside_fence.append(name)
            else:
                for fence_name, fences in design["regions"].items():
                    if any(overlaps(box, fence) for fence in fences):
                        intruders.append(f"{name} in {fence_name}")
            unit = unit_of(name)
            if unit in AON_UNITS and not region:
                unit_in_wrong_domain.append(name)
            elif unit and unit not in AON_UNITS and region:
                unit_in_wrong_domain.append(name)

        # Supply pin and rail
        wanted = aon_supply if region else switched_supply
        for pin, supply, rails in supply_pins(design, name, component, master, box, (aon_supply, switched_supply)):
            examined += 1
            if supply != wanted:
                wrong_supply.append(f"{name} {pin} ({region or 'switched'}) on {supply or 'nothing'}")
            if rails != {supply}:
                wrong_row.append(f"{name} on {supply or 'nothing'} at ({box[0] / units:.2f}, {box[1] / units:.2f}) "
                                 f"on a {' and '.join(sorted(rails)) or 'railless'} row")

    detail = f"{examined} supply pins, {len(wrong_supply)} on another supply" if examined else "no supply pins"
    if wrong_supply:
        detail += ": " + ", ".join(wrong_supply[:5])
    report.check(f"always-on cells inside their fences on the {stage} DEF", not outside_fence,
                 ", ".join(outside_fence[:5]))
    report.check(f"fences free of switched cells on the {stage} DEF", not intruders, ", ".join(intruders[:5]))
    report.check(f"units in their domains on the {stage} DEF", not unit_in_wrong_domain,
                 ", ".join(unit_in_wrong_domain[:5]))
    report.check(f"supply pins of the cells' domains on the {stage} DEF", examined and not wrong_supply, detail)
    detail = f"{examined} supply pins, {len(wrong_row)} on a row of another supply" if examined else "no supply pins"
    if not design["rails"]:
        detail = "no Metal1 rails"
    elif wrong_row:
        detail += ": " + ", ".join(wrong_row[:5])
    report.check(f"cells on rows of their own supply on the {stage} DEF", examined and design["rails"]
                 and not wrong_row, detail)


def side_of(port, die):
    distances = {"west": port["x"] - die[0], "east": die[2] - port["x"],
                 "south": port["y"] - die[1], "north": die[3] - port["y"]}
    return min(distances, key=distances.get)


def check_pins(report, design, settings):
    die = design["die"]
    units = design["units"]
    wrong = []
    outside_mouth = []
    west = design["regions"].get("aon_west", [])
    east = design["regions"].get("aon_east", [])
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        for port in pin["ports"]:
            side = side_of(port, die)
            wanted = "west" if matches(name, WEST_PINS) else "east" if matches(name, EAST_PINS) else None
            if wanted is None or side != wanted:
                wrong.append(f"{name} on {side}")
            mouth = west if wanted == "west" else east
            if mouth and not any(box[1] <= port["y"] <= box[3] for box in mouth):
                outside_mouth.append(name)
            if port["layer"] not in SIGNAL_LAYERS:
                wrong.append(f"{name} on {port['layer']}")
    report.check("signal pins on their edges", not wrong, ", ".join(wrong[:8]))
    report.check("signal pins beside their always-on region", not outside_mouth, ", ".join(outside_mouth[:8]))

    # Frozen places (the level's pins file), to the database unit
    frozen = {}
    for entry in settings.get("frozen_pins", []):
        name, layer, *box = entry.split()
        frozen[name] = (layer, [round(float(value) * units) for value in box])
    moved = []
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in sorted(signal.items()):
        places = [(port["layer"], port["box"]) for port in pin["ports"]]
        if name not in frozen:
            moved.append(f"{name} has no frozen place")
        elif places != [frozen[name]]:
            moved.append(f"{name} at {places} for {frozen[name]}")
    unused = sorted(set(frozen) - set(signal))
    report.check("signal pins at their frozen places", bool(frozen) and not moved and not unused,
                 f"{len(signal) - len(moved)} of {len(signal)} in place, {len(frozen)} frozen"
                 + (": " + ", ".join(moved[:4]) if moved else "") + (f"; no port for {', '.join(unused[:4])}" if unused else ""))

    for net, count in TAPS.items():
        pin = design["pins"].get(net)
        ports = pin["ports"] if pin else []
        edges = [side_of(port, die) for port in ports]
        layers = {port["layer"] for port in ports}
        report.check(f"taps {net}", len(ports) == count and set(edges) <= {"north", "south"}
                     and edges.count("north") == edges.count("south") and layers <= {SUPPLY_LAYER},
                     f"{len(ports)} on {sorted(set(edges))} {sorted(layers)}")
    vdd = design["pins"].get("VDD")
    if vdd and west:
        report.check("VDD taps over the west region",
                     all(any(box[0] <= port["x"] <= box[2] for box in west) for port in vdd["ports"]),
                     ", ".join(f"{port['x'] / units:.1f}" for port in vdd["ports"]))


def check_layers(report, design, stage):
    name = f"signal wiring at or below {TOP_SIGNAL_LAYER}"
    wired = sum(1 for layers in design["net_layers"].values() if layers)
    if not wired and STAGES.index(stage) < STAGES.index("route"):
        report.skip(name, "no signal wiring before the route stage")
    elif not wired:
        report.check(name, False, f"no signal wiring in the {stage} DEF")
    else:
        high = [f"{net} on {sorted(layers - set(SIGNAL_LAYERS))}" for net, layers in design["net_layers"].items()
                if layers - set(SIGNAL_LAYERS)]
        report.check(name, not high, f"{wired} wired nets" + (": " + ", ".join(high[:5]) if high else ""))
    chip = [net for net, layers in design["special_layers"].items() if CHIP_LAYER in layers]
    report.check(f"nothing on {CHIP_LAYER}", not chip, ", ".join(chip))


def check_scan(report, design, settings):
    twins = dict(zip(settings["scan_pairs"][0::2], settings["scan_pairs"][1::2]))
    scan_masters = set(twins.values())
    plain_flops = [name for name, component in design["components"].items()
                   if component["master"] in twins and unit_of(name) not in SCAN_EXCLUDED]
    scanned_tap = [name for name, component in design["components"].items()
                   if component["master"] in scan_masters and unit_of(name) in SCAN_EXCLUDED]
    report.check("flops swapped to scan flops", not plain_flops, ", ".join(plain_flops[:5]))
    report.check("TAP registers left out of scan", not scanned_tap, ", ".join(scanned_tap[:5]))
    report.figure("scan_flops", sum(1 for name, component in design["components"].items()
                                    if component["master"] in scan_masters and name not in design["spares_unused"]))

    # Chains, where stitched: from each scan_in port through scan inputs (SCD) to a scan_out port. A link
    # may pass buffers, the inverter pairs that repair builds, and the scan clamps, whose data input is A,
    # but no other logic. Polarity is left to the scan shift simulation.
    sinks = {}
    pins_of = {}
    for net, pins in design["nets"].items():
        for comp, pin in pins:
            sinks.setdefault(net, []).append((comp, pin))
            pins_of.setdefault(comp, {})[pin] = net

    def passes(comp, pin):
        master = design["components"][comp]["master"]
        return pin == "A" and (master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_"))
                               or (master.startswith("sg13g2_and2_") and "scan_iso" in comp))

    def next_flop(net):
        """The scan flop that a net reaches through buffers and clamps, or None at a port."""
        work = [net]
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for comp, pin in sinks.get(net, []):
                if comp == "PIN":
                    continue
                if pin == "SCD":
                    return comp
                if passes(comp, pin):
                    work.append(pins_of[comp].get("X", pins_of[comp].get("Y")))
        return None

    chains = []
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in")):
        net = pins_of.get("PIN", {}).get(port)
        flops = []
        flop = next_flop(net) if net else None
        while flop and flop not in flops:
            flops.append(flop)
            flop = next_flop(pins_of[flop].get("Q"))
        if flops:
            chains.append((port, flops))
    if not chains:
        report.check("scan chains", False, "none stitched, although placement stitches them")
        return
    domains_mixed = [port for port, flops in chains
                     if len({bool(design["components"][flop]["region"]) for flop in flops}) > 1]
    longest = max((len(flops) for _, flops in chains), default=0)
    report.figure("scan_chains", len(chains))
    report.figure("scan_chain_longest", longest)
    report.check("scan chain count", len(chains) <= SCAN_CHAINS, f"{len(chains)}")
    report.check("scan chain length", longest <= SCAN_CHAIN_LENGTH, f"{longest}")
    report.check("scan chains within one domain", not domains_mixed, ", ".join(domains_mixed))
    on_chain = sum(len(flops) for _, flops in chains)
    scan_flops = sum(1 for name, component in design["components"].items()
                     if component["master"] in scan_masters and name not in design["spares_unused"])
    report.check("scan flops on a chain", on_chain == scan_flops, f"{on_chain} of {scan_flops}")
    chained = [flop for _, flops in chains for flop in flops if flop in design["spares_unused"]]
    report.check("unused spare flops on no scan chain", not chained, ", ".join(chained[:5]))


def check_clock_gates(report, design, masters):
    components = design["components"]
    pins_of = {}
    members = {}
    for net, pins in design["nets"].items():
        for comp, pin in pins:
            members.setdefault(net, []).append((comp, pin))
            pins_of.setdefault(comp, {})[pin] = net

    def outputs(comp):
        master = masters.get(components[comp]["master"])
        return master["outputs"] if master else set()

    def driver(net):
        ports = []
        for comp, pin in members.get(net, []):
            if comp == "PIN":
                ports.append(("PIN", pin))
            elif pin in outputs(comp):
                return comp, pin
        return ports[0] if ports else None

    def source(net, clamps=False):
        """The driver of a net behind buffers and inverters, and with clamps also behind the data input of the
        west input clamps, with the number of inverters passed."""
        inverters = 0
        seen = set()
        while net and net not in seen:
            seen.add(net)
            found = driver(net)
            if found is None or found[0] == "PIN":
                return found, inverters
            master = components[found[0]]["master"]
            clamp = clamps and unit_of(found[0]) == INPUT_CLAMP_UNIT and master.startswith("sg13g2_and2_")
            if master.startswith(INVERTERS):
                inverters += 1
            elif not (master.startswith(BUFFERS) or clamp):
                return found, inverters
            net = pins_of[found[0]].get("A")
        return None, inverters

    def on(net, wanted, clamps=False):
        found, inverters = source(net, clamps)
        return found == wanted and inverters % 2 == 0, " ".join(found) if found else "nothing"

    def clocked(net, through_gates=False):
        """Flops whose clock pin a net reaches through buffers and inverters (and clock gates where asked), and
        every other load on the way."""
        flops = []
        others = []
        work = [net]
        seen = set()
        while work:
            net = work.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for comp, pin in members.get(net, []):
                if comp == "PIN":
                    others.append(f"port {pin}")
                    continue
                if pin in outputs(comp):
                    continue
                master = components[comp]["master"]
                if matches(master, FLOP_MASTERS) and pin == "CLK":
                    flops.append(comp)
                elif master.startswith(("sg13g2_buf_",) + INVERTERS) and pin == "A":
                    work.append(pins_of[comp].get("X", pins_of[comp].get("Y")))
                elif through_gates and master == GATE_MASTER and pin == "CLK":
                    work.append(pins_of[comp].get("GCLK"))
                else:
                    others.append(f"{comp} {pin}")
        return flops, others

    gates = sorted(name for name, component in components.items() if component["master"] == GATE_MASTER)
    instantiated = [name for name in gates if TEST_MODE_GATE.fullmatch(name)]
    inferred = [name for name in gates if name not in instantiated]
    flops = [name for name, component in components.items()
             if matches(component["master"], FLOP_MASTERS) and name not in design["spares_unused"]]

    # Gates on test_mode. Those in the switched domain take it through a west input clamp.
    report.figure("clock_gates_test_mode", len(instantiated))
    report.check("test_mode clock gates", len(instantiated) == TEST_MODE_GATES,
                 f"{len(instantiated)} of {TEST_MODE_GATES}")
    wrong = []
    for gate in instantiated:
        good, found = on(pins_of.get(gate, {}).get("SCE"), ("PIN", TEST_MODE_PORT), clamps=True)
        if not good:
            wrong.append(f"{gate} from {found}")
    report.check(f"test_mode clock gates on {TEST_MODE_PORT}", not wrong, ", ".join(wrong[:5]))
    bank_read = set()
    for gate in instantiated:
        if BANK_READ_GATE.fullmatch(gate):
            bank_read.update(clocked(pins_of.get(gate, {}).get("GCLK"))[0])

    # Gates on a scan enable, inferred by synthesis or placed by the RTL
    switched = SWITCHED_SCAN_ENABLE in components
    good, found = on(pins_of.get(SWITCHED_SCAN_ENABLE, {}).get("A"), ("PIN", SCAN_ENABLE_PORT))
    report.check(f"switched scan enable from {SCAN_ENABLE_PORT}", switched and good,
                 f"{SWITCHED_SCAN_ENABLE} from {found}" if switched else f"no {SWITCHED_SCAN_ENABLE}")
    wrong_enable = []
    not_flops = []
    mixed = []
    misplaced = []
    gated = set()
    for gate in inferred:
        region = components[gate]["region"]
        wanted = ("PIN", SCAN_ENABLE_PORT) if region else (SWITCHED_SCAN_ENABLE, "X")
        good, found = on(pins_of.get(gate, {}).get("SCE"), wanted)
        if not good:
            wrong_enable.append(f"{gate} from {found}")
        # A gate of the RTL may drive inferred gates, such as the MBIST sequencer's in front of its counters.
        loads, others = clocked(pins_of.get(gate, {}).get("GCLK"), through_gates=True)
        if others or not loads:
            not_flops.append(f"{gate} to {others[0] if others else 'no flop'}")
        regions = {components[flop]["region"] for flop in loads}
        if len(regions) > 1:
            mixed.append(f"{gate} to {', '.join(sorted(name or 'switched' for name in regions))}")
        elif regions and regions != {region}:
            misplaced.append(f"{gate} in {region or 'switched'} to {next(iter(regions)) or 'switched'}")
        gated.update(loads)
    report.figure("clock_gates_scan_enable", len(inferred))
    report.figure("clock_gates_placed_scan_enable", len([name for name in inferred if name.endswith(".u_cell")]))
    detail = f"{len(wrong_enable)} of {len(inferred)} elsewhere" + (": " if wrong_enable else "")
    if not inferred:
        detail = "no clock gates on a scan enable"
        not_flops = [detail]
    report.check("clock gates on their scan enable", bool(inferred) and not wrong_enable,
                 detail + ", ".join(wrong_enable[:5]))
    report.check("clock gates on a scan enable drive only flops", not not_flops, ", ".join(not_flops[:5]))
    report.check("clock gates on a scan enable drive flops of one domain", not mixed, ", ".join(mixed[:5]))
    report.check("clock gates on a scan enable in the domain of their flops", not misplaced, ", ".join(misplaced[:5]))

    # Share of the flops behind a leaf gate, inferred or bank read
    share = 100.0 * len(gated | set(bank_read)) / len(flops) if flops else 0.0
    report.figure("flops", len(flops))
    report.figure("flops_behind_scan_enable_gates", len(gated))
    report.figure("flops_behind_bank_read_gates", len(bank_read))
    report.figure("gated_share_pct", f"{share:.2f}")
    report.check("gated share", share >= GATED_SHARE_PCT, f"{share:.2f}% against at least {GATED_SHARE_PCT}%")


def check_delay_cells(report, design, masters):
    components = design["components"]
    delay_cells = [name for name, component in components.items()
                   if fnmatch.fnmatchcase(component["master"], DELAY_CELLS)]
    hold_cells = [name for name in components if HOLD_CELL_NAME.fullmatch(name)]
    sized = [name for name in delay_cells if HOLD_SIZED_NAME.fullmatch(name)]
    others = sorted(name for name in delay_cells
                    if not (HOLD_CELL_NAME.fullmatch(name) or HOLD_SIZED_NAME.fullmatch(name)))
    area = sum(masters[components[name]["master"]]["width"] * masters[components[name]["master"]]["height"]
               for name in hold_cells if components[name]["master"] in masters)
    report.figure("hold_cells", len(hold_cells))
    report.figure("hold_cell_area_um2", f"{area:.0f}")
    report.figure("hold_sized_cells", len(sized))
    report.figure("delay_cells", len(delay_cells))
    detail = f"{len(others)} of {len(delay_cells)} named otherwise" + (": " if others else "")
    report.check("delay cells from hold repair", not others, detail + ", ".join(others[:5]))


def connections(design):
    """Pins of each net, and the net on each pin of each component (PIN for the ports)."""
    members = {}
    pins_of = {}
    for net, pins in design["nets"].items():
        for comp, pin in pins:
            members.setdefault(net, []).append((comp, pin))
            pins_of.setdefault(comp, {})[pin] = net
    return members, pins_of


def check_switched_drivers(report, design, settings, masters, stage):
    components = design["components"]
    clamp_units = settings["output_clamp_units"]
    clamp_pin = settings["clamp_data_pin"][0]

    def outputs(comp):
        master = masters.get(components[comp]["master"])
        return master["outputs"] if master else set()

    def switched_cell(comp):
        master = masters.get(components[comp]["master"])
        return bool(master) and master["class"].startswith("CORE") and not components[comp]["region"]

    examined = 0
    wrong = []
    wrong_nets = set()
    for net, pins in design["nets"].items():
        drivers = [comp for comp, pin in pins if comp != "PIN" and pin in outputs(comp)]
        if not drivers or not switched_cell(drivers[0]):
            continue
        examined += 1
        for comp, pin in pins:
            # Output ports count as always-on loads, as they do in the domain assignment of the layout.
            if comp == "PIN":
                wrong.append(f"{drivers[0]} on {net} to port {pin}")
            elif pin in outputs(comp) or not components[comp]["region"]:
                continue
            elif unit_of(comp) in clamp_units and pin == clamp_pin:
                continue
            else:
                wrong.append(f"{drivers[0]} on {net} to {comp} {pin}")
            wrong_nets.add(net)
    detail = f"{examined} nets with a switched driver examined"
    if wrong:
        detail += (f", {len(wrong_nets)} of them reaching always-on loads, {len(wrong)} in all: "
                   + ", ".join(wrong[:5]))
    report.check(f"always-on loads free of switched drivers on the {stage} DEF", not wrong, detail)


def tile_boxes(core, settings):
    """Box of each switched tile by name, cut from the core as the layout's tile script cuts it."""
    columns = int(settings["tile_columns"][0])
    rows = int(settings["tile_rows"][0])
    width = (core[2] - core[0]) / columns
    height = (core[3] - core[1]) / rows
    boxes = {}
    for row in range(rows):
        for column in range(columns):
            # Tcl rounds halves away from zero.
            boxes[f"{column}{'s' if row == 0 else 'n'}"] = [
                int(core[0] + column * width + 0.5), int(core[1] + row * height + 0.5),
                int(core[0] + (column + 1) * width + 0.5), int(core[1] + (row + 1) * height + 0.5)]
    return boxes


def check_distribution(report, design, settings, masters, core, stage, clock):
    """Taps in their own tiles, the designed cells of the clock and scan_en distribution off the macros and
    their halos, and its branches clear of the ping buffers. Without the clock tree only scan_en's exist."""
    components = design["components"]
    units = design["units"]
    tiles = tile_boxes(core, settings)
    halo = round(float(settings["macro_halo"][0]) * units)
    macros = {key: placed_box(components[name], masters[components[name]["master"]], units)
              for key, name in find_macros(design, settings).items() if components[name]["status"]}
    keep_out = {key: grown(box, halo) for key, box in macros.items()}
    patterns = SCAN_ENABLE_CELLS + (CLOCK_CELLS if clock else [])

    def box_of(name):
        component = components[name]
        master = masters.get(component["master"])
        return placed_box(component, master, units) if master and component["status"] else None

    # Taps
    kinds = ["scan_en"] + (["clk"] if clock else [])
    wanted = {f"{kind}_tap_{tile}" for kind in kinds for tile in tiles}
    found = {name: TAP_NAME.fullmatch(name) for name in components}
    taps = sorted(name for name, match in found.items() if match and match.group(1) in kinds)
    wrong = [f"no {name}" for name in sorted(wanted - set(taps))]
    for name in taps:
        tile = found[name].group(2)
        box = box_of(name)
        if tile not in tiles:
            wrong.append(f"{name} of no tile")
        elif box is None:
            wrong.append(f"{name} unplaced")
        elif not inside(box, tiles[tile]):
            other = next((key for key, area in tiles.items() if inside(box, area)), "no single tile")
            wrong.append(f"{name} at ({box[0] / units:.2f}, {box[1] / units:.2f}) in {other}")
    report.check(f"taps inside their own tiles on the {stage} DEF", not wrong,
                 f"{len(taps)} taps" + (f", {len(wrong)} wrong: " + ", ".join(wrong[:5]) if wrong else ""))

    # Designed cells off the macros and their halos
    cells = sorted(name for name in components if matches(name, patterns))
    absent = [pattern for pattern in patterns if not any(fnmatch.fnmatchcase(name, pattern) for name in cells)]
    on_macro = []
    for name in cells:
        box = box_of(name)
        hit = [key for key, zone in keep_out.items() if box and overlaps(box, zone)]
        if box is None or hit:
            on_macro.append(f"{name} {'on ' + hit[0] if hit else 'unplaced'}")
    detail = f"{len(cells)} cells" + (f", no {', '.join(absent)}" if absent else "")
    report.check(f"clock and scan_en cells off the macro halos on the {stage} DEF", not absent and not on_macro,
                 detail + (f", {len(on_macro)} wrong: " + ", ".join(on_macro[:5]) if on_macro else ""))

    # Branches: each connection from a trunk, H-tree node or the switched root gate to a cell that it drives,
    # as the box of the two cells' centres. We do not take the box of the whole net, because a scan_en trunk
    # net also drops to both taps of its column, and that box spans the pings between two columns even though
    # the route passes between them.
    members, pins_of = connections(design)
    drivers = SCAN_ENABLE_BRANCH_DRIVERS + (CLOCK_BRANCH_DRIVERS if clock else [])
    nets = {}
    for name in cells:
        master = masters.get(components[name]["master"])
        for pin in sorted(master["outputs"] if master else []):
            if pins_of.get(name, {}).get(pin) and matches(name, drivers):
                nets[pins_of[name][pin]] = name
    root = settings["clock_switched_gate"][0]
    root_net = pins_of.get(root, {}).get(settings["clock_gate_output_pin"][0])
    if clock and root_net:
        nets[root_net] = root
    absent = [pattern for pattern in drivers if not any(fnmatch.fnmatchcase(name, pattern) for name in nets.values())]
    if clock and not root_net:
        absent.append(root)
    pings = {key: zone for key, zone in keep_out.items() if key.startswith("ping")}
    if len(pings) != 2:
        absent.append("two ping buffers")

    def centre(name):
        box = box_of(name)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else None

    crossing = []
    branches = 0
    for net, driver in sorted(nets.items()):
        start = centre(driver)
        for comp, _ in members[net]:
            if comp in ("PIN", driver):
                continue
            end = centre(comp)
            if start is None or end is None:
                crossing.append(f"{driver} to {comp} unplaced")
                continue
            branches += 1
            span = [min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])]
            hit = [key for key, zone in pings.items() if overlaps(span, zone)]
            if hit:
                crossing.append(f"{driver} to {comp} on {hit[0]}")
    detail = f"{branches} branches of {len(nets)} nets" + (f", no {', '.join(absent)}" if absent else "")
    report.check(f"branches clear of the ping buffers on the {stage} DEF", not absent and not crossing,
                 detail + (f", {len(crossing)} crossing: " + ", ".join(crossing[:5]) if crossing else ""))


def area_label(name):
    found = SPARE_NAME.fullmatch(name)
    return found.group(1) if found else None


def spare_cluster(name):
    found = SPARE_NAME.fullmatch(name)
    return f"{SPARE_PREFIX}{found.group(1)}_{found.group(2)}" if found else name


def net_kind(design, net):
    """Clock, reset, scan or functional, from the net's use and the pins of the cells that are no spares."""
    use = design["net_use"].get(net)
    pins = {pin for comp, pin in design["nets"].get(net, []) if comp not in design["spares"]}
    if not pins:
        return "spares only"
    if use == "CLOCK" or pins & {"CLK", "GCLK"}:
        return "clock"
    if use == "RESET" or "RESET_B" in pins:
        return "reset"
    if use == "SCAN" or pins & {"SCD", "SCE"}:
        return "scan"
    return "functional"


def check_spares(report, design, settings, masters, core, stage):
    """Every spare in the domain that its name gives, and every unused one tied low by its own cluster."""
    components = design["components"]
    spares = design["spares"]
    units = design["units"]
    if not spares:
        report.check(f"spare cells on the {stage} DEF", False,
                     f"no cell named {SPARE_PREFIX}*, and release 1.5 requires spares in every region and tile")
        return
    aon_supply = settings["aon_supply"][0]
    switched_supply = settings["switched_supply"][0]
    tiles = tile_boxes(core, settings)

    # Domain, from the area in the name
    misnamed = []
    loose = []
    wrong_domain = []
    outside_tile = []
    stray_clusters = set()
    wrong_supply = []
    for name in sorted(spares):
        component = components[name]
        area = area_label(name)
        if area not in SPARE_REGIONS and area not in tiles:
            misnamed.append(name)
            continue
        if component["status"] != "FIXED":
            loose.append(f"{name} {component['status'] or 'unplaced'}")
        master = masters.get(component["master"])
        if master is None or component["status"] is None:
            continue
        box = placed_box(component, master, units)
        region = SPARE_REGIONS.get(area)
        if component["region"] != region:
            wrong_domain.append(f"{name} ({area}) in {component['region'] or 'no region'}")
        elif region and not any(inside(box, fence) for fence in design["regions"].get(region, [])):
            wrong_domain.append(f"{name} outside {region}")
        elif not region:
            for fence_name, fences in sorted(design["regions"].items()):
                if any(overlaps(box, fence) for fence in fences):
                    wrong_domain.append(f"{name} ({area}) on {fence_name}")
        if not region and not inside(box, tiles[area]):
            outside_tile.append(f"{name} at ({box[0] / units:.2f}, {box[1] / units:.2f})")
            stray_clusters.add(spare_cluster(name))
        wanted = aon_supply if region else switched_supply
        for pin, supply, rails in supply_pins(design, name, component, master, box, (aon_supply, switched_supply)):
            if supply != wanted or rails != {wanted}:
                wrong_supply.append(f"{name} {pin} ({area}) on {supply or 'nothing'} at "
                                    f"({box[0] / units:.2f}, {box[1] / units:.2f}) on a "
                                    f"{' and '.join(sorted(rails)) or 'railless'} row")
    report.check(f"spares named by area on the {stage} DEF", not misnamed,
                 f"{len(spares)} spares" + (f", {len(misnamed)} of no area: " + ", ".join(misnamed[:5])
                                            if misnamed else ""))
    report.check(f"spares fixed on the {stage} DEF", not loose, ", ".join(loose[:5]))
    report.check(f"spares in their domains on the {stage} DEF", not wrong_domain,
                 f"{len(wrong_domain)} elsewhere: " + ", ".join(wrong_domain[:5]) if wrong_domain else "")
    report.check(f"switched spares inside their tiles on the {stage} DEF", not outside_tile,
                 f"{len(outside_tile)} cells outside, of {', '.join(sorted(stray_clusters))}: "
                 + ", ".join(outside_tile[:5]) if outside_tile else "")
    report.check(f"spare supply pins of their domains on the {stage} DEF", not wrong_supply,
                 f"{len(wrong_supply)} elsewhere: " + ", ".join(wrong_supply[:5]) if wrong_supply else "")

    # Pins of the unused spares: inputs on a tie of their own cluster, outputs on no net
    members, pins_of = connections(design)
    tie_cluster = {}
    for net in design["spare_ties"]:
        driver = next(comp for comp, pin in members[net] if comp in spares and pin == SPARE_TIE_PIN)
        tie_cluster[net] = spare_cluster(driver)
    unused = sorted(design["spares_unused"])
    wrong_pins = []
    for name in unused:
        master = masters.get(components[name]["master"])
        if master is None:
            continue
        for pin in sorted(master["inputs"]):
            net = pins_of.get(name, {}).get(pin)
            if net is None:
                wrong_pins.append(f"{name} {pin} on no net")
            elif net not in tie_cluster:
                wrong_pins.append(f"{name} {pin} on {net} ({net_kind(design, net)})")
            elif tie_cluster[net] != spare_cluster(name):
                wrong_pins.append(f"{name} {pin} on the tie of {tie_cluster[net]}")
        for pin in sorted(master["outputs"]):
            net = pins_of.get(name, {}).get(pin)
            if net is None or (components[name]["master"] == SPARE_TIE and pin == SPARE_TIE_PIN):
                continue
            kind = "a spare tie" if net in tie_cluster else net_kind(design, net)
            wrong_pins.append(f"{name} {pin} on {net} ({kind})")
    detail = f"{len(unused)} of {len(spares)} spares unused, {len(wrong_pins)} of their pins off their ties"
    report.check(f"unused spares tied off on the {stage} DEF", not wrong_pins,
                 detail + (": " + ", ".join(wrong_pins[:5]) if wrong_pins else ""))

    # Tie nets
    wrong_ties = []
    for net in sorted(tie_cluster):
        loads = [(comp, pin) for comp, pin in members[net] if not (comp in spares and pin == SPARE_TIE_PIN)]
        if len(loads) > SPARE_TIE_FANOUT:
            wrong_ties.append(f"{net} with {len(loads)} loads")
        others = [f"{comp} {pin}" for comp, pin in loads if comp not in spares]
        if others:
            wrong_ties.append(f"{net} to {others[0]}" + (f" and {len(others) - 1} more" if len(others) > 1 else ""))
    detail = f"{len(tie_cluster)} tie nets"
    report.check(f"spare ties drive at most {SPARE_TIE_FANOUT} spare pins on the {stage} DEF", not wrong_ties,
                 detail + (f", {len(wrong_ties)} wrong: " + ", ".join(wrong_ties[:5]) if wrong_ties else ""))


def check_spare_budget(report, design, settings, masters, core):
    """Spare counts by cell and by area, their share of the standard-cell area and the east region's density."""
    components = design["components"]
    spares = design["spares"]
    units = design["units"]
    if not spares:
        return
    tiles = tile_boxes(core, settings)

    def area_of(name):
        master = masters.get(components[name]["master"])
        return master["width"] * master["height"] if master else 0.0

    def logic(name):
        master = masters.get(components[name]["master"])
        return (bool(master) and master["class"].startswith("CORE")
                and master["class"] not in ("CORE SPACER", "CORE WELLTAP"))

    by_cell = collections.Counter(components[name]["master"].removeprefix("sg13g2_") for name in spares)
    for cell, count in sorted(by_cell.items()):
        report.figure(f"spare_cells_{cell}", count)
    areas = list(SPARE_REGIONS) + list(tiles)
    by_area = collections.Counter(area_label(name) for name in spares)
    names = [SPARE_NAME.fullmatch(name) for name in spares]
    clusters = collections.Counter(area for area, _ in {found.groups()[:2] for found in names if found})
    for area in areas:
        report.figure(f"spare_cells_area_{area}", by_area[area])
    report.figure("spares_unused", len(design["spares_unused"]))
    few = [area for area in areas if clusters[area] < SPARE_MIN_CLUSTERS]
    report.check(f"spare clusters, at least {SPARE_MIN_CLUSTERS} in every area", not few,
                 ", ".join(f"{area} {clusters[area]}" for area in areas))

    # Share of the standard cells, fill, tap cells and spares left out
    total = sum(area_of(name) for name in spares)
    cells = sum(area_of(name) for name in components if name not in spares and logic(name))
    share = 100.0 * total / cells if cells else 0.0
    report.figure("spare_area_um2", f"{total:.0f}")
    report.figure("spare_share_pct", f"{share:.2f}")
    report.check("spare share of the standard-cell area", share <= SPARE_SHARE_PCT,
                 f"{total:.0f} um2, {share:.2f}% of {cells:.0f} um2 against at most {SPARE_SHARE_PCT}%")

    # East region with its spares
    east = SPARE_REGIONS["e"]
    fences = design["regions"].get(east, [])
    region_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in fences) / units**2
    inside_east = [name for name, component in components.items() if component["region"] == east and logic(name)]
    filled = sum(area_of(name) for name in inside_east)
    spare_part = sum(area_of(name) for name in inside_east if name in spares)
    density = filled / region_area if region_area else 1.0
    report.figure("density_aon_east_with_spares", f"{density:.3f}")
    report.check(f"{east} density with its spares", bool(fences) and density <= EAST_DENSITY,
                 f"{density:.3f}, of it spares {spare_part / region_area if region_area else 0:.3f}, against at "
                 f"most {EAST_DENSITY:.2f}" if fences else f"no {east} region")


def check_compact_gates(report, design, settings, masters, stage):
    components = design["components"]
    units = design["units"]
    members, pins_of = connections(design)
    diameter = float(settings["gate_cluster_diameter"][0])
    output_pin = settings["clock_gate_output_pin"][0]

    def below(gate):
        """Flops whose clock pin the gate's output reaches through buffers and inverters, the deepest level of
        buffers and inverters passed, and whether the output net holds anything but flop clock pins."""
        flops = []
        levels = 0
        others = False
        work = [(pins_of.get(gate, {}).get(output_pin), 0)]
        seen = set()
        while work:
            net, level = work.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for comp, pin in members.get(net, []):
                if comp == gate:
                    continue
                master = components[comp]["master"] if comp != "PIN" else ""
                flop = matches(master, FLOP_MASTERS) and pin == "CLK"
                if flop:
                    flops.append(comp)
                elif master.startswith(BUFFERS + INVERTERS) and pin == "A":
                    levels = max(levels, level + 1)
                    work.append((pins_of[comp].get("X", pins_of[comp].get("Y")), level + 1))
                if level == 0 and not flop:
                    others = True
        return flops, levels, others

    gates = sorted(name for name, component in components.items()
                   if component["master"] == settings["inferred_gate_master"][0]
                   and not fnmatch.fnmatchcase(name, settings["instantiated_gate_pattern"][0]))
    compact = 0
    by_levels = [0, 0, 0]
    wrong = []
    for gate in gates:
        flops, levels, others = below(gate)

        # Instance centres stand for the clock pins, as they do where the tree stage sizes the group.
        boxes = [placed_box(components[name], masters[components[name]["master"]], units) for name in [gate] + flops]
        xs = [(box[0] + box[2]) / 2 for box in boxes]
        ys = [(box[1] + box[3]) / 2 for box in boxes]
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        if span > diameter:
            continue
        compact += 1
        by_levels[min(levels, 2)] += 1
        if others:
            wrong.append(f"{gate} ({span:.1f} um, depth {levels})")
    report.figure("clock_gates_compact", compact)
    detail = (f"{compact} of {len(gates)} inferred gates of the {stage} DEF within {diameter:g} um, levels below "
              f"them 0: {by_levels[0]}, 1: {by_levels[1]}, 2 or more: {by_levels[2]}")
    if wrong:
        detail += f", {len(wrong)} of them driving more than flop clock pins: " + ", ".join(wrong[:5])
    report.check("compact clock gates drive their flops directly", not wrong, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=STAGES, default="place", help="layout stage that wrote the DEF")
    parser.add_argument("--def", dest="def_path", help="DEF of the stage, by default the build's")
    parser.add_argument("--tree-def", dest="tree_def",
                        help="DEF of the clock tree stage, by default the build's (the stage's own at the tree stage)")
    parser.add_argument("--settings", default=str(Path(__file__).with_name("settings.tcl")))
    parser.add_argument("--eco", action="store_true",
                        help="the DEF is an ECO's, which may take spares into use; in the base layout none is")
    args = parser.parse_args()
    settings = read_settings(Path(args.settings).resolve())
    level = settings.get("level", [""])[0]
    build = Path(__file__).resolve().parent.parent / "build" / level
    def_path = Path(args.def_path or build / args.stage / f"{args.stage}.def")
    tree_path = Path(args.tree_def or (def_path if args.stage == "tree" else build / "tree/tree.def"))
    label = LABELS.get(args.stage, args.stage)

    # A level without targets here fails at once.
    report = Report()
    targets = LEVELS.get(level)
    report.check("settings level", targets is not None,
                 level if targets else f"{level or 'no level'} is none of {', '.join(LEVELS)}")
    if targets is None:
        print(f"FAILED: {report.failed} check(s) failed, {report.skipped} not applicable at the {args.stage} stage")
        return 1

    masters, grid, sites = read_lef([settings["tech_lef"][0], settings["cell_lef"][0]] + settings["macro_lefs"])
    design = read_def(def_path, masters)
    units = design["units"]
    die = design["die"]
    core = [die[0] + round(float(settings["core_margin_x"][0]) * units),
            die[1] + round(float(settings["core_margin_y"][0]) * units),
            die[2] - round(float(settings["core_margin_x"][0]) * units),
            die[3] - round(float(settings["core_margin_y"][0]) * units)]

    check_settings(report, settings, targets)
    boxes = check_macros(report, design, settings, masters, grid, core, targets)
    if targets["pings"]:
        check_pings(report, design, settings, masters, boxes, core, targets)
    check_outline(report, design, masters, sites, core, targets)
    check_cells(report, design, settings, masters, boxes, core)
    check_domains(report, design, settings, masters, label)
    check_pins(report, design, settings)
    check_layers(report, design, args.stage)
    check_scan(report, design, settings)
    check_clock_gates(report, design, masters)
    check_delay_cells(report, design, masters)
    check_switched_drivers(report, design, settings, masters, label)
    check_spares(report, design, settings, masters, core, label)
    check_spare_budget(report, design, settings, masters, core)
    if args.eco:
        report.figure("spares_in_use", len(design["spares"]) - len(design["spares_unused"]))
    else:
        used = sorted(design["spares"] - design["spares_unused"])
        report.check(f"no spare in use in the base layout's {label} DEF", not used, ", ".join(used[:5]))
    if args.stage == "place":
        report.skip("compact clock gates drive their flops directly", "no clock tree in the placed DEF")
    else:
        check_compact_gates(report, design, settings, masters, label)
    check_distribution(report, design, settings, masters, core, label, clock=args.stage != "place")

    # Clock and scan enable distribution as the tree stage left it, where that is another DEF
    if tree_path.resolve() != def_path.resolve():
        if tree_path.is_file():
            tree = read_def(tree_path, masters)
            check_domains(report, tree, settings, masters, "tree")
            check_spares(report, tree, settings, masters, core, "tree")
            check_switched_drivers(report, tree, settings, masters, "tree")
            check_compact_gates(report, tree, settings, masters, "tree")
            check_distribution(report, tree, settings, masters, core, "tree", clock=True)
        elif args.stage == "place":
            report.skip("checks of the tree DEF", f"no {tree_path} yet")
        else:
            report.check("tree DEF", False, f"no {tree_path}")
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} check(s) failed, {report.skipped} not "
          f"applicable at the {args.stage} stage")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
