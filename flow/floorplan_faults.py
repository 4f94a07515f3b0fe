#!/usr/bin/env python3
"""Runs the floorplan check on copies of a placed DEF, each with one fault that the check must report."""

import argparse
import bisect
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow/check_floorplan.py"
KEYS = {"def", "instance", "cell", "fence", "pin", "net", "tie", "master", "region", "rename", "die", "expect"}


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
    if "pin" in fields and not ({"net", "tie"} & fields.keys()):
        raise ValueError(f"{path}: a pin but no net or tie")
    if "die" in fields and not re.fullmatch(r"-?\d+ -?\d+ -?\d+ -?\d+", fields["die"]):
        raise ValueError(f"{path}: the die is not four integers")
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


def find_component(text, pattern, cell=None, fence=None):
    """The first component whose plain name matches the pattern (* for any text), of a master that matches cell
    and in the fence named (none for outside every fence)."""
    name_pattern = re.compile(re.escape(pattern).replace(r"\*", ".*"))
    for name, master, start, end in components(text):
        if not name_pattern.fullmatch(plain(name)):
            continue
        if cell and not fnmatch.fnmatchcase(master, cell):
            continue
        region = re.search(r"\+ REGION (\S+)", text[start:end])
        if fence and (region.group(1) if region else "none") != fence:
            continue
        return name, master, start, end
    raise ValueError(f"no component matches {pattern}" + (f" of {cell}" if cell else "")
                     + (f" in {fence}" if fence else ""))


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


def apply(fault, text):
    """The DEF text with the fault's change, and a line that says what changed."""
    changes = []
    if "die" in fault:
        box = fault["die"].split()
        text, count = re.subn(r"^DIEAREA .*;", f"DIEAREA ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;", text, 1, re.M)
        if count != 1:
            raise ValueError("the DEF has no DIEAREA")
        changes.append(f"die area ({box[0]} {box[1]}) ({box[2]} {box[3]})")
    if "instance" not in fault:
        return text, "; ".join(changes) or "no change"

    name, master, start, end = find_component(text, fault["instance"], fault.get("cell"), fault.get("fence"))
    statement = text[start:end]
    if "master" in fault:
        statement = statement.replace(f"- {name} {master} ", f"- {name} {fault['master']} ", 1)
        changes.append(f"{plain(name)} {master} made {fault['master']}")
    if "region" in fault:
        statement = re.sub(r" \+ REGION \S+", "", statement)
        if fault["region"] != "none":
            statement = statement[:-1].rstrip() + f" + REGION {fault['region']} ;"
        changes.append(f"{plain(name)} in region {fault['region']}")
    text = text[:start] + statement + text[end:]

    if "pin" in fault:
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


def run_check(path, log):
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(path)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="placed DEF")
    parser.add_argument("--out", required=True, type=Path, help="folder for the faulty copies and the logs")
    parser.add_argument("faults", nargs="+", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # A fault counts only with a failure that the DEF as placed does not show.
    status, clean = run_check(args.def_path, args.out / "unchanged.log")
    print(f"unchanged DEF {'passes' if status == 0 else 'fails'} the check ({len(clean)} checks failed)")
    clean = set(clean)

    failed = 0
    for fault_path in args.faults:
        name = fault_path.stem
        try:
            fault = read_fault(fault_path)
            base = ROOT / fault["def"] if "def" in fault else args.def_path
            text, change = apply(fault, base.read_text())
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: fault not applied: {error}")
            failed += 1
            continue
        copy = args.out / f"{name}.def"
        copy.write_text(text)
        status, lines = run_check(copy, args.out / f"{name}.log")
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
