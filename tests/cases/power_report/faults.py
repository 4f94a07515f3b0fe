#!/usr/bin/env python3
"""Power report on a sign-off run, which must pass, and on broken copies of its inputs, which it must fail on."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parents[2] / "flow" / "power_report.py"
POWER_FILES = ("instances.tsv", "power.log", "unannotated.txt", "clocks.log")
INPUTS = ("activity", "def", "report")


def read_case(path):
    case = {"replace": {}, "remove": set(), "args": [], "status": 2, "expect": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key == "replace" and len(value.split()) == 2 and value.split()[0] in POWER_FILES + INPUTS:
            target, source = value.split()
            case["replace"][target] = HERE / source
        elif key == "remove" and value in POWER_FILES + INPUTS:
            case["remove"].add(value)
        elif key == "args":
            case["args"] = value.split()
        elif key == "status" and value.isdigit():
            case["status"] = int(value)
        elif key == "expect" and value:
            case["expect"] = value
        else:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
    if case["expect"] is None:
        sys.exit(f"{path}: no expect line")
    return case


def command(inputs, power, out, extra):
    words = [sys.executable, str(SCRIPT), "--power", str(power), "--activity", str(inputs["activity"]),
             "--def", str(inputs["def"]), "--out", str(out)]
    if "--trial" not in extra:
        words += ["--report", str(inputs["report"])]
    return words + extra


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's power folder")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--out", required=True, help="folder for the copies and reports")
    parser.add_argument("cases", nargs="+", type=Path)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    real = {"activity": Path(args.activity).resolve(), "def": Path(args.def_path).resolve(),
            "report": Path(args.report).resolve()}
    failed = []

    # Unchanged run
    report = out / "real.rst"
    result = subprocess.run(command(real, Path(args.power).resolve(), report, []), capture_output=True, text=True)
    if result.returncode != 0 or not report.exists():
        print(f"FAIL real run: exit {result.returncode}: {result.stderr.strip()}")
        failed.append("real run")
    else:
        print("PASS real run")

    # Broken copies, each linking the files that it leaves alone
    for path in args.cases:
        case = read_case(path)
        folder = out / path.stem
        power = folder / "power"
        power.mkdir(parents=True, exist_ok=True)
        for name in POWER_FILES:
            link = power / name
            link.unlink(missing_ok=True)
            if name in case["remove"]:
                continue
            link.symlink_to(case["replace"].get(name, Path(args.power).resolve() / name))
        inputs = {name: case["replace"].get(name, real[name]) for name in INPUTS}
        inputs.update({name: folder / f"missing_{name}" for name in case["remove"] & set(INPUTS)})
        report = folder / "report.rst"
        report.unlink(missing_ok=True)
        result = subprocess.run(command(inputs, power, report, case["args"]), capture_output=True, text=True)
        messages = result.stderr.strip().splitlines()
        if result.returncode != case["status"]:
            problem = f"exit {result.returncode}, expected {case['status']}"
        elif len(messages) != 1:
            problem = f"{len(messages)} lines on stderr, expected one"
        elif not re.search(case["expect"], messages[0]):
            problem = f"'{messages[0]}' does not match '{case['expect']}'"
        elif report.exists():
            problem = "a report was written"
        else:
            print(f"PASS {path.stem}: {messages[0]}")
            continue
        print(f"FAIL {path.stem}: {problem}")
        failed.append(path.stem)

    print(f"{len(args.cases) + 1 - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
