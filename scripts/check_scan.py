#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_scan.py    Shift simulation through the stitched scan chains
# ----------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 16


def chain_lengths(report):
    lengths = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+flops\s+(\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Run the scan shift bench and judge its output")
    parser.add_argument("--report", required=True, help="chain report of the stitch stage")
    parser.add_argument("--simulation", required=True,
                        help="command line that runs the bench; the chain lengths follow as plusargs")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    lengths = chain_lengths(args.report)
    if sorted(lengths) != list(range(CHAINS)):
        print(f"SCAN FAIL the chain report lists chains {sorted(lengths)}, {CHAINS} expected")
        return 1
    longest, shortest = max(lengths.values()), min(lengths.values())
    if longest - shortest > 1:
        print(f"SCAN FAIL chains of {shortest} to {longest} flops differ by more than one")
        return 1

    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    with open(args.log, "w") as log:
        run = subprocess.run([*shlex.split(args.simulation), *plusargs], stdout=log, stderr=subprocess.STDOUT)
    text = Path(args.log).read_text()
    for line in text.splitlines():
        if line.startswith("chain "):
            print(line)
    verdict = [line for line in text.splitlines() if line.startswith("SCAN ")]
    if run.returncode or not verdict:
        print(f"SCAN FAIL the simulation ended with status {run.returncode} and no verdict, see {args.log}")
        return 1
    print(verdict[-1])
    return 0 if verdict[-1].startswith("SCAN PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
