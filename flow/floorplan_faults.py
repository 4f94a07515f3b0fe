#!/usr/bin/env python3
"""Runs the floorplan check on copies of the placed or tree DEF, each with one fault that the check must report."""

import argparse
import bisect
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow/check_floorplan.py"
KEYS = {"stage", "def", "instance", "group", "cell", "fence", "on", "pin", "net", "tie", "insert", "master", "region",
        "move", "orient", "supply", "rename", "die", "port", "expect"}
STAGES = ("place", "tree")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def read_fault(path):
    fields = {"expect": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key not in KEYS or not value.strip():
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        if key == "expect":
            fields["expect"].append(value.strip())
        else:
            fields[key] = value.strip()
    if not fields["expect"]:
        raise ValueError(f"{path}: no expect")
    if "pin" in fields and not ({"net", "tie", "insert"} & fields.keys()):
        raise ValueError(f"{path}: a pin but no net, tie or insert")
    if "insert" in fields and ("pin" not in fields or len(fields["insert"].split()) != 3):
        raise ValueError(f"{path}: insert needs a pin, and a master with its input and output pin")
    if fields.setdefault("stage", "place") not in STAGES:
        raise ValueError(f"{path}: stage is not one of {', '.join(STAGES)}")
    if "die" in fields and not re.fullmatch(r"-?\d+ -?\d+ -?\d+ -?\d+", fields["die"]):
        raise ValueError(f"{path}: the die is not four integers")
    if "move" in fields and not re.fullmatch(r"-?\d+ -?\d+", fields["move"]):
        raise ValueError(f"{path}: the place to move to is not two integers")
    if "orient" in fields and ("instance" not in fields or fields["orient"] not in ORIENTS):
        raise ValueError(f"{path}: orient takes an instance and one of {', '.join(ORIENTS)}")
    if "group" in fields:
        if "instance" in fields or not ({"move", "region", "supply"} & fields.keys()):
            raise ValueError(f"{path}: a group takes no instance, and needs a move, region or supply")
        if fields.keys() & {"cell", "fence", "on", "pin", "net", "tie", "insert", "master", "rename"}:
            raise ValueError(f"{path}: a group takes only a move, region and supply")
    if "port" in fields and ("move" not in fields or fields.keys() & {"instance", "group"}):
        raise ValueError(f"{path}: a port takes a move, and no instance or group")
    if "supply" in fields and ("group" not in fields or len(fields["supply"].split()) != 2):
        raise ValueError(f"{path}: supply needs a group, and the special net to leave and the one to join")
    return fields


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not found:
        raise ValueError(f"the DEF has no {name} section")
    return found.start(1), found.end(1)


def components(text):
    """Name as written, master, and the span of the statement, for every component in DEF order."""
    start, end = section(text, "COMPONENTS")
    for found in re.finditer(r"^\s*- (\S+) (\S+)[^;]*;", text[start:end], re.M):
        yield found.group(1), found.group(2), start + found.start(), start + found.end()


def find_component(text, pattern, cell=None, fence=None, net=None):
    """The first component whose plain name matches the pattern (* for any text), of a master that matches cell,
    in the fence named (none for outside every fence) and with a pin on the net named."""
    name_pattern = re.compile(re.escape(pattern).replace(r"\*", ".*"))
    on_net = None
    if net:
        head = find_net(text, net)[1]
        on_net = set(re.findall(r"\( (\S+) \S+ \)", text[head:text.index(";", head)]))
    for name, master, start, end in components(text):
        if not name_pattern.fullmatch(plain(name)):
            continue
        if cell and not fnmatch.fnmatchcase(master, cell):
            continue
        if on_net is not None and name not in on_net:
            continue
        region = re.search(r"\+ REGION (\S+)", text[start:end])
        if fence and (region.group(1) if region else "none") != fence:
            continue
        return name, master, start, end
    raise ValueError(f"no component matches {pattern}" + (f" of {cell}" if cell else "")
                     + (f" in {fence}" if fence else "") + (f" on {net}" if net else ""))


def net_at(text, position):
    """Name and head end of the net statement that holds a position of the NETS section."""
    start, end = section(text, "NETS")
    heads = [(start + found.start(), start + found.end(), found.group(1))
             for found in re.finditer(r"^\s*- (\S+)", text[start:end], re.M)]
    index = bisect.bisect_right([head[0] for head in heads], position) - 1
    if index < 0:
        raise ValueError("position before the first net")
    return heads[index][2], heads[index][1]


def find_net(text, name):
    start, end = section(text, "NETS")
    for found in re.finditer(r"^\s*- (\S+)", text[start:end], re.M):
        if plain(found.group(1)) == name:
            return found.group(1), start + found.end()
    raise ValueError(f"no net {name}")


def find_connection(text, instance, pin=r"\S+"):
    start, end = section(text, "NETS")
    found = re.compile(rf"\( {re.escape(instance)} ({pin}) \)").search(text, start, end)
    if not found:
        raise ValueError(f"{plain(instance)} is on no net")
    return found


def insert(text, name, position, pin, master, input_pin, output_pin):
    """The DEF text with a new cell, at the component's place and in its region and on its supplies, between the pin
    of the component and the rest of its net."""
    new = "fault_insert"
    statement = text[position:text.index(";", position) + 1]
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    region = re.search(r"\+ REGION \S+", statement)
    if not placed:
        raise ValueError(f"{plain(name)} is not placed")
    line = (f"    - {new} {master} + PLACED ( {placed.group(1)} {placed.group(2)} ) {placed.group(3)}"
            + (f" {region.group(0)}" if region else "") + " ;\n")
    text = text[:section(text, "COMPONENTS")[1]] + line + text[section(text, "COMPONENTS")[1]:]
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) + 1} ;", text, 1, re.M)

    # Supplies of the instance, so that the new cell differs in its net alone
    if re.search(r"^SPECIALNETS \d+ ;", text, re.M):
        start, end = section(text, "SPECIALNETS")
        body = re.sub(rf"\( {re.escape(name)} (\S+) \)", lambda found: f"{found.group(0)} ( {new} {found.group(1)} )",
                      text[start:end])
        text = text[:start] + body + text[end:]

    old = find_connection(text, name, re.escape(pin))
    net = net_at(text, old.start())[0]
    text = text[:old.start()] + f"( {new} {output_pin} )" + text[old.end():]
    end = section(text, "NETS")[1]
    text = text[:end] + f"    - {new}_net ( {name} {pin} ) ( {new} {input_pin} ) + USE SIGNAL ;\n" + text[end:]
    text = re.sub(r"^NETS (\d+) ;", lambda found: f"NETS {int(found.group(1)) + 1} ;", text, 1, re.M)
    return text, f"{master} {new} inserted between {plain(name)} {pin} and the rest of {plain(net)}"


def rows(text):
    """Orientation of the rows, by the height of their origin."""
    return {int(y): orient for y, orient in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) (\w+)", text, re.M)}


def move_supply(text, names, old, new):
    """The DEF text with the supply pins of the components named moved from one special net to another."""
    start, end = section(text, "SPECIALNETS")
    body = text[start:end]
    heads = {plain(found.group(1)): found.end() for found in re.finditer(r"^\s*- (\S+)", body, re.M)}
    for net in (old, new):
        if net not in heads:
            raise ValueError(f"the DEF has no special net {net}")

    # Connections stand between the net's name and its first option.
    head = heads[old]
    stop = body.index(";", head)
    option = body.find("+", head, stop)
    pins_end = option if option >= 0 else stop
    moved = []

    def take(found):
        if found.group(1) in names:
            moved.append(found.group(0).strip())
            return ""
        return found.group(0)

    kept = re.sub(r"\( (\S+) (\S+) \) ?", take, body[head:pins_end])
    if not moved:
        raise ValueError(f"no supply pin of the group on {old}")
    body = body[:head] + kept + body[pins_end:]
    head = next(found.end() for found in re.finditer(r"^\s*- (\S+)", body, re.M) if plain(found.group(1)) == new)
    body = body[:head] + " " + " ".join(moved) + body[head:]
    return text[:start] + body + text[end:], len(moved)


def apply_group(fault, text):
    """The DEF text with every component whose plain name matches the group's pattern moved, given a region or
    put on another supply. A move keeps the cells' places to each other and takes the group's lower left corner
    to the place given, or to the next row up where that row has the other orientation, so that every cell
    keeps the orientation of its row."""
    pattern = re.compile(re.escape(fault["group"]).replace(r"\*", ".*"))
    found = [(name, start, end) for name, _, start, end in components(text) if pattern.fullmatch(plain(name))]
    if not found:
        raise ValueError(f"no component matches {fault['group']}")
    changes = []
    shift = None
    if "move" in fault:
        places = {name: re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end])
                  for name, start, end in found}
        if not all(places.values()):
            raise ValueError(f"{plain(next(name for name, place in places.items() if not place))} is not placed")
        low_x = min(int(place.group(1)) for place in places.values())
        low_y = min(int(place.group(2)) for place in places.values())
        x, y = (int(value) for value in fault["move"].split())
        orient = rows(text)
        heights = sorted(height for height in orient if height >= y)
        target = next((height for height in heights if orient[height] == orient.get(low_y)), None)
        if target is None:
            raise ValueError(f"no row at or above {y} of the orientation of the group's lowest row")
        shift = (x - low_x, target - low_y)
        changes.append(f"moved by ({shift[0]} {shift[1]}) to ({x} {target})")
    if "region" in fault:
        changes.append(f"in region {fault['region']}")

    for name, start, end in reversed(found):
        statement = text[start:end]
        if shift:
            statement = re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                               lambda place: f"+ {place.group(1)} ( {int(place.group(2)) + shift[0]} "
                                             f"{int(place.group(3)) + shift[1]} )", statement, 1)
        if "region" in fault:
            statement = re.sub(r" \+ REGION \S+", "", statement)
            if fault["region"] != "none":
                statement = statement[:-1].rstrip() + f" + REGION {fault['region']} ;"
        text = text[:start] + statement + text[end:]

    if "supply" in fault:
        old, new = fault["supply"].split()
        text, count = move_supply(text, {name for name, _, _ in found}, old, new)
        changes.append(f"{count} supply pins moved from {old} to {new}")
    return text, f"{len(found)} cells of {fault['group']} " + ", ".join(changes)


def apply(fault, text):
    """The DEF text with the fault's change, and a line that says what changed."""
    changes = []
    if "die" in fault:
        box = fault["die"].split()
        text, count = re.subn(r"^DIEAREA .*;", f"DIEAREA ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;", text, 1, re.M)
        if count != 1:
            raise ValueError("the DEF has no DIEAREA")
        changes.append(f"die area ({box[0]} {box[1]}) ({box[2]} {box[3]})")
    if "group" in fault:
        text, change = apply_group(fault, text)
        changes.append(change)
    if "port" in fault:
        start, end = section(text, "PINS")
        found = re.compile(rf"^\s*- {re.escape(fault['port'])} \+ NET .*?;", re.M | re.S).search(text, start, end)
        if not found:
            raise ValueError(f"no pin {fault['port']}")
        x, y = fault["move"].split()
        statement, count = re.subn(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)",
                                   lambda place: f"+ {place.group(1)} ( {x} {y} )", found.group(0), 1)
        if count != 1:
            raise ValueError(f"pin {fault['port']} is not placed")
        text = text[:found.start()] + statement + text[found.end():]
        changes.append(f"pin {fault['port']} moved to ({x} {y})")
    if "instance" not in fault:
        return text, "; ".join(changes) or "no change"

    name, master, start, end = find_component(text, fault["instance"], fault.get("cell"), fault.get("fence"),
                                              fault.get("on"))
    statement = text[start:end]
    if "master" in fault:
        statement = statement.replace(f"- {name} {master} ", f"- {name} {fault['master']} ", 1)
        changes.append(f"{plain(name)} {master} made {fault['master']}")
    if "region" in fault:
        statement = re.sub(r" \+ REGION \S+", "", statement)
        if fault["region"] != "none":
            statement = statement[:-1].rstrip() + f" + REGION {fault['region']} ;"
        changes.append(f"{plain(name)} in region {fault['region']}")
    if "move" in fault:
        x, y = fault["move"].split()
        statement, count = re.subn(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)",
                                   lambda found: f"+ {found.group(1)} ( {x} {y} )", statement, 1)
        if count != 1:
            raise ValueError(f"{plain(name)} is not placed")
        changes.append(f"{plain(name)} moved to ({x} {y})")
    if "orient" in fault:
        statement, count = re.subn(r"(\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \)) \w+",
                                   lambda found: f"{found.group(1)} {fault['orient']}", statement, 1)
        if count != 1:
            raise ValueError(f"{plain(name)} is not placed")
        changes.append(f"{plain(name)} turned {fault['orient']}")
    text = text[:start] + statement + text[end:]

    if "insert" in fault:
        text, change = insert(text, name, start, fault["pin"], *fault["insert"].split())
        changes.append(change)
    elif "pin" in fault:
        pin = fault["pin"]
        if "tie" in fault:
            tie = find_component(text, "*", fault["tie"])[0]
            target = net_at(text, find_connection(text, tie).start())
        elif len(fault["net"].split()) == 2:
            other, other_pin = fault["net"].split()
            other = find_component(text, other)[0]
            target = net_at(text, find_connection(text, other, re.escape(other_pin)).start())
        else:
            target = find_net(text, fault["net"])
        old = find_connection(text, name, re.escape(pin))
        old_net = net_at(text, old.start())[0]
        text = text[:old.start()].rstrip(" ") + " " + text[old.end():].lstrip(" ")
        target = find_net(text, plain(target[0]))
        text = text[:target[1]] + f" ( {name} {pin} )" + text[target[1]:]
        changes.append(f"{plain(name)} {pin} moved from {plain(old_net)} to {plain(target[0])}")

    if "rename" in fault:
        text = re.sub(rf"(^\s*- |\( ){re.escape(name)} ", lambda found: f"{found.group(1)}{fault['rename']} ", text,
                      flags=re.M)
        changes.append(f"{plain(name)} renamed {fault['rename']}")
    return text, "; ".join(changes)


def run_check(placed, tree, log):
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(placed), "--tree-def", str(tree)],
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="placed DEF")
    parser.add_argument("--tree-def", dest="tree_def", required=True, type=Path, help="DEF of the clock tree stage")
    parser.add_argument("--out", required=True, type=Path, help="folder for the faulty copies and the logs")
    parser.add_argument("faults", nargs="+", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # A fault counts only with a failure that the unchanged DEFs do not show.
    status, clean = run_check(args.def_path, args.tree_def, args.out / "unchanged.log")
    print(f"unchanged DEFs {'pass' if status == 0 else 'fail'} the check ({len(clean)} checks failed)")
    clean = set(clean)

    failed = 0
    for fault_path in args.faults:
        name = fault_path.stem
        try:
            fault = read_fault(fault_path)
            stage_def = args.tree_def if fault["stage"] == "tree" else args.def_path
            base = ROOT / fault["def"] if "def" in fault else stage_def
            text, change = apply(fault, base.read_text())
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: fault not applied: {error}")
            failed += 1
            continue
        copy = args.out / f"{name}.def"
        copy.write_text(text)
        if fault["stage"] == "tree":
            status, lines = run_check(args.def_path, copy, args.out / f"{name}.log")
        else:
            status, lines = run_check(copy, args.tree_def, args.out / f"{name}.log")
        seen = [next((line for line in lines if line not in clean and re.search(rf"^FAIL .*{expect}", line)), None)
                for expect in fault["expect"]]
        if status != 0 and all(seen):
            print(f"PASS {name}, failed as expected ({change}): " + " | ".join(line[:160] for line in seen))
        else:
            missing = [expect for expect, line in zip(fault["expect"], seen) if not line]
            print(f"FAIL {name} ({change}): exit {status}, no new failure on '{', '.join(missing)}'")
            failed += 1
    print(f"{len(args.faults) - failed} of {len(args.faults)} faults seen by the check")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
