#!/usr/bin/env python3
"""Writes flow/hold_margins.tcl, the hold margins of single endpoints for the hold repairs of the layout.

An endpoint keeps a margin only where the extracted hold slack of an earlier run (sign-off's, or the final
stage's on its own extraction at every corner) fell below the slack that the run's last hold repair saw (the ECO stage's,
right after it), and the margin is that difference. The margin is set on the clock pin that captures at the
endpoint, as the largest of its endpoints' differences. Both inputs are the "pin slack" files that
write_hold_slacks in flow/timing.tcl writes; an endpoint missing from either had more slack than its bound.

    python3 flow/hold_margins.py --seen build/sas_former/eco/hold_seen.txt \
        --final build/sas_former/final/hold_final.txt --out flow/hold_margins.tcl
    python3 flow/hold_margins.py --seen build/sas_former/eco/hold_seen.txt \
        --signoff build/signoff/sas_former/timing/*/*/sta.tsv --out flow/hold_margins.tcl
    python3 flow/hold_margins.py --none --out flow/hold_margins.tcl
"""

import argparse
import re
import sys

# Differences under this are the rounding of the reports.
RESOLUTION_NS = 0.001


def read_bound(path):
    with open(path) as file:
        found = re.match(r"# hold slack in ns at each endpoint under ([\d.]+) ns", file.readline())
    if not found:
        sys.exit(f"{path}: not a hold slack file")
    return float(found.group(1))


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("# hold slack"):
        sys.exit(f"{path}: not a hold slack file")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        try:
            slacks[words[0]] = float(words[1])
        except ValueError:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
    return slacks


def read_signoff_slacks(paths):
    """Worst hold slack of each endpoint over sign-off's timing tables (timing/MODE/CORNER/sta.tsv)."""
    slacks = {}
    for path in paths:
        count = 0
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or len(fields) < 6 or fields[1] != "min":
                    continue
                try:
                    slack = float(fields[4])
                except ValueError:
                    sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
                endpoint = fields[5]
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
                count += 1
        if count == 0:
            sys.exit(f"{path}: no hold slacks")
    return slacks


def clock_pin(endpoint):
    """Capturing clock pin of an endpoint pin, or None for a port."""
    if "/" not in endpoint:
        return None
    inst, pin = endpoint.rsplit("/", 1)
    found = re.match(r"([AB])_", pin)
    if found:
        return f"{inst}/{found.group(1)}_CLK"
    return f"{inst}/CLK"


def tcl_pattern(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--seen", help="slacks right after the last hold repair of the earlier run")
    parser.add_argument("--final", help="extracted slacks of the same run's final layout")
    parser.add_argument("--signoff", nargs="+", help="sign-off's timing tables of the same run, in place of --final")
    parser.add_argument("--none", action="store_true", help="write a file without margins")
    parser.add_argument("--run", default="", help="the run that the slacks come from, for the file's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    margins = {}
    source = "no earlier run"
    if not args.none:
        if not args.seen or not (args.final or args.signoff):
            sys.exit("give --seen and --final or --signoff, or --none")
        seen = read_slacks(args.seen)
        if args.signoff:
            bound = read_bound(args.seen)
            final = {endpoint: slack for endpoint, slack in read_signoff_slacks(args.signoff).items() if slack < bound}
            reference = "sign-off's timing tables"
        else:
            final = read_slacks(args.final)
            reference = args.final
        source = f"{args.seen} and {reference}" + (f" of {args.run}" if args.run else "")
        for endpoint, slack in final.items():
            if endpoint not in seen:
                # The repair saw more slack than the bound, and the final layout lost it below the bound.
                continue
            difference = seen[endpoint] - slack
            if difference < RESOLUTION_NS:
                continue
            pin = clock_pin(endpoint)
            if pin is None:
                continue
            margins[pin] = max(margins.get(pin, 0.0), round(difference, 4))
        lost = [e for e in final if e not in seen]
        if lost:
            print(f"{len(lost)} endpoints under the final bound were over the seen bound, such as {lost[0]}; "
                  "they keep no margin", file=sys.stderr)

    with open(args.out, "w") as file:
        file.write("# Generated by flow/hold_margins.py (make hold-margins); do not edit.\n")
        file.write(f"# Hold margins in ns of single clock pins, from {source}.\n")
        file.write("set hold_margins {\n")
        for pin in sorted(margins):
            file.write(f"    {tcl_pattern(pin)} {margins[pin]:.4f}\n")
        file.write("}\n")
    print(f"{len(margins)} clock pins keep a hold margin, the largest {max(margins.values(), default=0):.4f} ns")


if __name__ == "__main__":
    main()
