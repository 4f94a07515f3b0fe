#!/usr/bin/env python3
"""Compares the hold slack of the stages' own extraction with sign-off's, corner by corner.

The stage's slacks are the "scene pin slack" lines of flow/hold_correlation.tcl, and sign-off's are the
"slack min" lines of its timing tables (timing/MODE/CORNER/sta.tsv). Endpoints are paired per mode and
corner. For each candidate margin, an endpoint is padded where its worst stage slack over the modes is
under the margin, and still misses where its stage slack is at least the margin and its sign-off slack is
negative in some mode. An endpoint is short where sign-off's slack is more than the margin under the stage's
in some mode, so that it would miss at sign-off had the stage left it at exactly the margin. Short endpoints
are counted over all pairs and over those with stage slack under NEAR_NS, which are the ones that a repair
leaves near its margin.

    python3 flow/hold_correlation.py --stage build/sas_former/final/hold_scenes.txt \
        --signoff build/signoff/sas_former/timing
"""

import argparse
import math
import os
import re
import sys

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MARGINS_PS = (0, 5, 10, 15, 20, 25, 30)
NEAR_NS = 0.1


def read_stage(path):
    """Bound of the file and slacks by mode, corner and endpoint."""
    with open(path) as file:
        lines = file.read().splitlines()
    found = re.match(r"# hold slack in ns at each endpoint under ([\d.]+) ns, by scene", lines[0] if lines else "")
    if not found:
        sys.exit(f"{path}: not a file of hold slacks by scene")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            mode, corner = words[0].rsplit("_", 1)
            if len(words) != 3 or corner not in SIGNOFF_CORNERS:
                raise ValueError
            slacks.setdefault((mode, corner), {})[words[1]] = float(words[2])
        except (IndexError, ValueError):
            sys.exit(f"{path}:{number}: cannot read '{line}'")
    return float(found.group(1)), slacks


def read_signoff(path):
    """Hold and removal slack of every endpoint in one of sign-off's timing tables."""
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
                continue
            try:
                if len(fields) < 6:
                    raise ValueError
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        sys.exit(f"{path}: no hold slacks")
    return slacks


def percentile(values, share):
    """Linear interpolation between the sorted values, share in percent."""
    position = (len(values) - 1) * share / 100
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--stage", required=True, help="hold slacks by scene of flow/hold_correlation.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    args = parser.parse_args()

    bound, stage = read_stage(args.stage)
    for corner, signoff_corner in SIGNOFF_CORNERS.items():
        modes = sorted(mode for mode, scene_corner in stage if scene_corner == corner)
        if not modes:
            sys.exit(f"{args.stage}: no scene at {corner}")
        differences = []
        stage_worst = {}
        signoff_worst = {}
        difference_worst = {}
        unpaired = 0
        for mode in modes:
            table = os.path.join(args.signoff, mode, signoff_corner, "sta.tsv")
            if not os.path.isfile(table):
                sys.exit(f"{table}: missing")
            signoff = read_signoff(table)
            for endpoint, slack in signoff.items():
                signoff_worst[endpoint] = min(slack, signoff_worst.get(endpoint, slack))
            for endpoint, slack in stage[(mode, corner)].items():
                stage_worst[endpoint] = min(slack, stage_worst.get(endpoint, slack))
                if endpoint in signoff:
                    difference = signoff[endpoint] - slack
                    differences.append(difference)
                    difference_worst[endpoint] = min(difference, difference_worst.get(endpoint, difference))
                else:
                    unpaired += 1
        if not differences:
            sys.exit(f"no endpoints pair up at {corner}")
        # Sign-off endpoints under the bound that the stage saw over it
        beyond = sum(1 for endpoint, slack in signoff_worst.items() if slack < bound and endpoint not in stage_worst)

        differences.sort()
        count = len(differences)
        mean = sum(differences) / count
        deviation = math.sqrt(sum((value - mean) ** 2 for value in differences) / count)
        print(f"{corner} against sign-off's {signoff_corner}, modes {' '.join(modes)}, "
              f"stage slacks under {bound:g} ns")
        print(f"  pairs {count}, stage endpoints missing at sign-off {unpaired}, "
              f"sign-off endpoints under the bound beyond it at the stage {beyond}")
        print("  sign-off minus stage, ps:  mean {:+.1f}  deviation {:.1f}  worst {:+.1f}  "
              "0.1th percentile {:+.1f}  1st percentile {:+.1f}".format(
                  1000 * mean, 1000 * deviation, 1000 * differences[0],
                  1000 * percentile(differences, 0.1), 1000 * percentile(differences, 1)))
        print(f"  {'margin ps':>10} {'padded':>8} {'missed':>8} {'short':>8} {'short near':>11}")
        for margin_ps in MARGINS_PS:
            margin = margin_ps / 1000
            padded = sum(1 for slack in stage_worst.values() if slack < margin)
            missed = sum(1 for endpoint, slack in signoff_worst.items()
                         if slack < 0 and stage_worst.get(endpoint, bound) >= margin)
            short = [endpoint for endpoint, difference in difference_worst.items() if difference < -margin]
            near = sum(1 for endpoint in short if stage_worst[endpoint] < NEAR_NS)
            print(f"  {margin_ps:>10} {padded:>8} {missed:>8} {len(short):>8} {near:>11}")
        print()


if __name__ == "__main__":
    main()
