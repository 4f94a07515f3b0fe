#!/usr/bin/env python3
"""Runs the proofs of formal/proofs.txt: every proof must pass and every broken copy must fail from reset."""

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

FORMAL = Path(__file__).resolve().parent
ROOT = FORMAL.parent
RTL2_COMMIT = "9ca4a05"
RTL2 = FORMAL / "rtl2"

# A line that declares or instantiates one of the given modules, the name in group 2
MODULE_USE = r"^(\s*(?:module\s+)?)({names})(?=\s*(?:#|\(|[A-Za-z_]\w*\s*[\(\[]))"


def read_manifest(path):
    runs = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        name, sby, task, check, expect, patch, reason = line.split()
        runs.append(dict(name=name, sby=sby, task=task, check=check, expect=expect,
                         patch=None if patch == "-" else patch, reason=None if reason == "-" else reason))
    return runs


def write_rtl2():
    """Writes formal/rtl2/ from RTL 2's commit. The proofs read that copy, so a checkout without the history
    still runs them."""
    git = ["git", "-C", str(ROOT)]
    files = subprocess.run(git + ["ls-tree", "--name-only", RTL2_COMMIT, "rtl/"],
                           check=True, capture_output=True, text=True).stdout.split()
    if RTL2.exists():
        shutil.rmtree(RTL2)
    RTL2.mkdir()
    for name in files:
        text = subprocess.run(git + ["show", f"{RTL2_COMMIT}:{name}"], check=True, capture_output=True,
                              text=True).stdout
        (RTL2 / Path(name).name).write_text(text)


def rtl2_sources(target):
    """RTL 2, each file and module renamed with the suffix _rtl2, so it can sit beside RTL 3."""
    texts = {path.name: path.read_text() for path in sorted(RTL2.glob("*.sv"))}
    if not texts:
        sys.exit(f"no RTL 2 in {RTL2}")
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    use = re.compile(MODULE_USE.format(names="|".join(sorted(modules))), re.M)
    target.mkdir(parents=True)
    for name, text in texts.items():
        (target / (Path(name).stem + "_rtl2.sv")).write_text(use.sub(r"\1\2_rtl2", text))


def prepare(run, work, rtl2):
    if work.exists():
        shutil.rmtree(work)
    src = work / "src"
    shutil.copytree(ROOT / "rtl", src / "rtl")
    shutil.copytree(rtl2, src / "rtl2")
    shutil.copytree(FORMAL, src / "formal", ignore=shutil.ignore_patterns("*.py", "*.mk", "*.txt", "*.rst", "__pycache__", "rtl2"))
    if run["patch"]:
        with open(FORMAL / run["patch"]) as patch:
            subprocess.run(["patch", "-p1", "-s", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(src)], stdin=patch, check=True)
    shutil.copy(src / "formal" / run["sby"], src / run["sby"])
    return src


def tasks(run):
    return [] if run["task"] == "-" else [run["task"]]


def prove(run, work, src):
    sby = subprocess.run(["sby", "-f", "-d", str(work / "run"), run["sby"]] + tasks(run),
                         cwd=src, capture_output=True, text=True)
    (work / "run.log").write_text(sby.stdout + sby.stderr)
    done = re.search(r"DONE \((\w+), rc=\d+\)", sby.stdout)
    engine = re.search(r"summary: engine_0 \(([^)]*)\)", sby.stdout)
    model = work / "run" / "model" / "design.il"
    asserts = len(re.findall(r"^\s*cell \$assert ", model.read_text(), re.M)) if model.exists() else 0
    # Only the traces of pdr and of the base case start from reset. A failed induction step alone ends
    # as UNKNOWN.
    failed = []
    from_reset = False
    for line in sby.stdout.splitlines():
        trace = re.search(r"counterexample trace( \[(\w+)\])?:", line)
        if trace:
            from_reset = trace.group(2) in (None, "basecase")
        assertion = re.search(r"failed assertion (\S+) at \S+(?: step (\d+))?", line)
        if assertion and from_reset:
            name = assertion.group(1).split(".", 1)[-1].lstrip("\\")
            failed.append(f"{name} at step {assertion.group(2) or 0}")
    from_reset = bool(failed)
    return dict(status=done.group(1) if done else "ERROR", engine=engine.group(1) if engine else "-",
                asserts=asserts, failed=failed, from_reset=from_reset)


def replay(run, work, src, witness, cycles):
    """The model of the proof, simulated from a witness that starts in reset, then for cycles more."""
    config = subprocess.run(["sby", "--dumpcfg", run["sby"]] + tasks(run),
                            cwd=src, check=True, capture_output=True, text=True).stdout
    script = re.search(r"^\[script\]\n(.*?)(?=^\[)", config, re.M | re.S).group(1)
    files = re.search(r"^\[files\]\n(.*?)(?=^\[|\Z)", config, re.M | re.S).group(1).split()
    model = work / "replay"
    model.mkdir()
    for name in files + [f"formal/{witness}"]:
        shutil.copy(src / name, model)
    (model / "replay.ys").write_text(script + "select -assert-min 1 t:$check t:$assert %u\n"
                                     + f"sim -r {witness} -append {cycles} -assert\n")
    yosys = subprocess.run(["yosys", "-l", "replay.log", "-s", "replay.ys"], cwd=model, capture_output=True, text=True)
    (work / "run.log").write_text(yosys.stdout + yosys.stderr)
    log = (model / "replay.log").read_text()
    failed = [name.split(".", 1)[-1] for name in re.findall(r"ERROR: Assertion (\S+) \(\S+\) failed", log)]
    cycle = (re.findall(r"Simulating cycle (\d+)", log) or ["?"])[-1]
    status = "FAIL" if failed else ("PASS" if yosys.returncode == 0 else "ERROR")
    return dict(status=status, engine=f"replay of {witness}", asserts=int(status == "PASS"),
                failed=[f"{name} at cycle {cycle}" for name in failed], from_reset=True, cycles=cycle)


def execute(run, out, rtl2):
    work = out / run["name"]
    started = time.time()
    try:
        src = prepare(run, work, rtl2)
        if run["check"] == "prove":
            result = prove(run, work, src)
        else:
            _, witness, cycles = run["check"].split(":")
            result = replay(run, work, src, witness, cycles)
    except subprocess.CalledProcessError as error:
        result = dict(status="ERROR", engine="-", asserts=0, failed=[], from_reset=False,
                      error=f"{' '.join(error.cmd[:2])} exited {error.returncode}")
    seconds = time.time() - started

    if run["expect"] == "pass":
        good = result["status"] == "PASS" and result["asserts"] > 0
        if not good:
            note = result.get("error", f"{result['status']} with {result['asserts']} assertions")
        elif "cycles" in result:
            note = f"no assertion fails in {result['cycles']} cycles"
        else:
            note = f"proved, {result['asserts']} assertions"
    else:
        hits = [f for f in result["failed"] if run["reason"] is None or run["reason"] in f]
        good = result["status"] == "FAIL" and result["from_reset"] and bool(hits)
        if good:
            note = "fails from reset: " + ", ".join(hits[:2])
        elif result["status"] == "FAIL":
            note = f"fails, but not from reset or not on {run['reason']}: " + ", ".join(result["failed"][:2])
        else:
            note = result.get("error", f"{result['status']}, no counterexample")
    return dict(run, good=good, note=note, status=result["status"], engine=result["engine"], seconds=seconds)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", type=Path, default=FORMAL / "proofs.txt")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*", help="names of the runs to do, all if not given")
    parser.add_argument("--write-rtl2", action="store_true", help="write formal/rtl2/ from RTL 2's commit and stop")
    args = parser.parse_args()
    if args.write_rtl2:
        write_rtl2()
        return 0

    runs = read_manifest(args.manifest)
    if args.only:
        runs = [run for run in runs if run["name"] in args.only]
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl2 = out / "rtl2"
    if rtl2.exists():
        shutil.rmtree(rtl2)
    rtl2_sources(rtl2)

    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda run: execute(run, out, rtl2), runs))
    total = time.time() - started

    lines = []
    for result in results:
        verdict = "ok" if result["good"] else "WRONG"
        lines.append(f"{verdict:5s} {result['name']:38s} {result['expect']:4s} {result['status']:7s} "
                     f"{result['seconds']:6.1f} s  {result['engine']:22s} {result['note']}")
    wrong = sum(not result["good"] for result in results)
    lines.append(f"{len(results) - wrong} of {len(results)} runs as required, {total:.0f} s in all, {args.jobs} at a time")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    (out / "summary.json").write_text(json.dumps(results, indent=1) + "\n")
    print("\n".join(lines))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
