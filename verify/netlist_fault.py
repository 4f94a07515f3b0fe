#!/usr/bin/env python3
"""Writes a copy of a netlist with one pin of one instance reconnected, as a fault file describes."""

import argparse
import re
import sys
from pathlib import Path

from netlist import plain_name, read_netlist


def read_fault(path):
    """Fields of a fault file: instance (a plain name, where * stands for any text), pin, net and expect,
    and optionally 'every yes' to change every instance that the name matches."""
    fields = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, value = line.partition(" ")
            fields[key] = value.strip()
    for key in ("instance", "pin", "net", "expect"):
        if key not in fields:
            raise ValueError(f"{path}: no {key}")
    return fields


def closing_parenthesis(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced parentheses")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    fault = read_fault(args.fault)
    netlist = read_netlist(args.netlist)
    pattern = re.compile(re.escape(fault["instance"]).replace(r"\*", ".*"))
    matches = [instance for instance in netlist.instances if pattern.fullmatch(plain_name(instance.name))]
    every = fault.get("every") == "yes"
    if not matches or (len(matches) != 1 and not every):
        sys.exit(f"{fault['instance']} matches {len(matches)} instances of {args.netlist}")

    text = args.netlist.read_text()
    for instance in matches:
        if fault["pin"] not in instance.pins:
            sys.exit(f"{instance.name} has no connected pin {fault['pin']}")
        name = re.escape(instance.name + " " if instance.name.startswith("\\") else instance.name)
        start = re.search(rf"^\s*{re.escape(instance.cell)}\s+{name}\s*\(", text, re.M)
        if start is None:
            sys.exit(f"{instance.name} not found in the text of {args.netlist}")
        end = closing_parenthesis(text, start.end() - 1)
        pin = re.compile(rf"\.{fault['pin']}\s*\(")
        found = pin.search(text, start.end(), end)
        if found is None:
            sys.exit(f"pin {fault['pin']} of {instance.name} not found")
        pin_end = closing_parenthesis(text, found.end() - 1)
        old = text[found.end():pin_end].strip()
        text = text[:found.end()] + fault["net"] + text[pin_end:]
        print(f"{plain_name(instance.name)} ({instance.cell}) pin {fault['pin']}: {old} replaced by {fault['net']}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)


if __name__ == "__main__":
    main()
