#!/usr/bin/env python3
"""Shifts a 0011 pattern and its complement through every scan chain of a stitched netlist."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOP = "scan_shift_tb"
BENCH = Path(__file__).with_name("scan_shift_tb.sv")
CHAINS = 24
KIT_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
RESULT = re.compile(r"chain (\d+) length (\d+) first_known (-?\d+) mismatches (\d+) (pass|FAIL)")
SHIFTED = re.compile(r"shifted (\d+) cycles, ([\d.]+) us")


def read_chains(path):
    """Flops of each chain in shift order, by the number of its scan_in port."""
    chains = {}
    for chain in json.loads(Path(path).read_text())["chains"]:
        port = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
        if chain["scan_out"] != f"scan_out[{port}]" or len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain on {chain['scan_in']} is not listed consistently")
        chains[port] = chain
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: expected chains on scan_in[0] to scan_in[{CHAINS - 1}], found {sorted(chains)}")
    return chains


def read_fault(path):
    """Fields of a fault file, each a list of words: fault, chain, flop and fails."""
    fields = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, value = line.partition(" ")
            fields[key] = value.split()
    for key in ("fault", "chain", "flop", "fails"):
        if key not in fields:
            sys.exit(f"{path}: no {key}")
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


def scan_input(text, flop):
    """Start and end of the connection of a flop's SCD pin in the netlist text."""
    simple = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop)
    name = re.escape(flop if simple else "\\" + flop + " ")
    start = re.search(rf"^\s*\w+\s+{name}\s*\(", text, re.M)
    if start is None:
        sys.exit(f"flop {flop} not found in the netlist")
    end = closing_parenthesis(text, start.end() - 1)
    pin = re.compile(r"\.SCD\s*\(").search(text, start.end(), end)
    if pin is None:
        sys.exit(f"flop {flop} has no SCD connection")
    return pin.end(), closing_parenthesis(text, pin.end() - 1)


def broken_copy(netlist, chains, fault, out):
    """Copy of the netlist with one chain cut (SCD tied low) or two chains crossed (SCD nets exchanged)."""
    text = netlist.read_text()
    flops = [chains[int(chain)]["flops"][int(flop)] for chain, flop in zip(fault["chain"], fault["flop"])]
    spans = [scan_input(text, flop) for flop in flops]
    if fault["fault"] == ["cut"] and len(spans) == 1:
        replacements = [(spans[0], "1'b0")]
    elif fault["fault"] == ["cross"] and len(spans) == 2:
        nets = [text[start:end] for start, end in spans]
        replacements = [(spans[0], nets[1]), (spans[1], nets[0])]
    else:
        sys.exit(f"unknown fault {' '.join(fault['fault'])} on {len(spans)} flops")
    for (start, end), net in sorted(replacements, reverse=True):
        text = text[:start] + net + text[end:]
    out.write_text(text)
    return flops


def simulate(command, netlist, lengths, folder):
    """Runs the bench on a netlist. Returns the results by chain, the chains that failed, the exit code and
    the cycles and time taken."""
    folder.mkdir(parents=True, exist_ok=True)
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    files = folder / "files.f"
    models = "".join(f"-v {pdk / model}\n" for model in KIT_MODELS)
    files.write_text(f"{models}{netlist.resolve()}\n{BENCH.resolve()}\n")
    words = [word.format(top=TOP, files=files.resolve()) for word in shlex.split(command)]
    words.append(f"+lengths={lengths.resolve()}")

    log = folder / "sim.log"
    started = time.monotonic()
    with log.open("w") as stream:
        code = subprocess.run(words, stdout=stream, stderr=subprocess.STDOUT, cwd=folder).returncode
    seconds = time.monotonic() - started

    text = log.read_text()
    results = {int(match.group(1)): match for match in RESULT.finditer(text)}
    shifted = SHIFTED.search(text)
    if sorted(results) != list(range(CHAINS)) or shifted is None:
        print(text[-3000:])
        sys.exit(f"the simulation ended without a result for every chain (exit {code}), see {log}")
    failed = sorted(chain for chain, match in results.items() if match.group(5) == "FAIL")
    span = f"{shifted.group(1)} cycles ({shifted.group(2)} us simulated) in {seconds:.1f} s"
    return results, failed, code, span


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="stitched netlist of sas_former")
    parser.add_argument("--chains", type=Path, required=True, help="chain list of the stitching step")
    parser.add_argument("--out", type=Path, required=True, help="folder of the runs")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, in which {top} and {files} stand for the bench and its file list")
    parser.add_argument("--fault", type=Path, action="append", default=[],
                        help="fault file; the run on the broken copy must fail on exactly the chains it names")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    args.out.mkdir(parents=True, exist_ok=True)
    lengths = args.out / "lengths.hex"
    lengths.write_text("".join(f"{chains[port]['length']:x}\n" for port in range(CHAINS)))
    problems = 0

    # Stitched netlist
    results, failed, code, span = simulate(args.simulator, args.netlist, lengths, args.out / "stitched")
    print(f"{args.netlist}: {len(results)} chains, {span}")
    print("chain  domain     clock    length  first known  mismatches")
    for port in range(CHAINS):
        match = results[port]
        print(f"{port:5d}  {chains[port]['domain']:9s}  {chains[port]['clock']:7s}  {match.group(2):>6s}  "
              f"{match.group(3):>11s}  {match.group(4):>10s}  {match.group(5)}")
    if failed or code != 0:
        print(f"FAIL stitched netlist: chains {failed} (exit {code})")
        problems += 1
    else:
        print("PASS stitched netlist: every chain shows the pattern after exactly its length")

    # Broken copies
    for path in args.fault:
        fault = read_fault(path)
        folder = args.out / path.stem
        folder.mkdir(parents=True, exist_ok=True)
        flops = broken_copy(args.netlist, chains, fault, folder / "netlist.v")
        expected = sorted(int(chain) for chain in fault["fails"])
        results, failed, code, span = simulate(args.simulator, folder / "netlist.v", lengths, folder)
        seen = f"chains {failed} failed (exit {code}, {span}), broken at {', '.join(flops)}"
        if failed == expected and code != 0:
            print(f"PASS {path.stem}: {seen}")
        else:
            print(f"FAIL {path.stem}: expected chains {expected} to fail; {seen}")
            problems += 1

    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
