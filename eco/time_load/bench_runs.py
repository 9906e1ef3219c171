#!/usr/bin/env python3
"""List the bench runs of the patched copy, and hold the sign-off's second bench to them."""

import argparse
import json
import sys
import tomllib
from pathlib import Path


def read_runs(path):
    """Passing runs and listed misses of the patch, in their order."""
    passing, misses = [], []
    target = passing
    for line in path.read_text().splitlines():
        line = line.strip()
        if line == "# listed misses":
            target = misses
        elif line and not line.startswith("#"):
            target.append(line)
    if not passing:
        sys.exit(f"bench runs: no passing runs in {path}")
    return passing, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--runs", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration with the second bench")
    arguments = parser.parse_args()

    passing, misses = read_runs(arguments.runs)
    config = tomllib.loads(arguments.config.read_text())
    extra = [entry for bench in config.get("extra_bench", []) for entry in bench.get("plusargs", [])]
    if extra != passing:
        sys.exit(f"bench runs: {arguments.config} runs {extra} as its second bench, {arguments.runs} lists {passing}")

    # one run a line: the runs of release 1.0, the passing runs, the listed misses
    design = json.loads(arguments.design.read_text())
    for run in design["bench"]["plusargs"] + passing:
        print(f"run {run}")
    for run in misses:
        print(f"miss {run}")


if __name__ == "__main__":
    main()
