#!/usr/bin/env python3
# Four-state reset verdict

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = {
    "mac_tx_ready": "clk_core",
    "mac_rx_valid": "clk_core",
    "grant_ready": "clk_core",
    "pcs_tx0_enable": "clk_tx",
    "pcs_tx1_enable": "clk_tx",
    "reg_ack": "clk_reg",
}
PHASES = ["start", "reset", "idle"]


def main():
    parser = argparse.ArgumentParser(description="read the four-state reset simulation log")
    parser.add_argument("log")
    arguments = parser.parse_args()
    log = Path(arguments.log)
    if not log.is_file():
        print(f"FAIL  no simulation log {log}")
        sys.exit(1)

    values = {}
    for found in re.finditer(r"^(start|reset|idle) (\w+) (\w+) ([01xzXZ]) (known|UNKNOWN)$", log.read_text(), re.M):
        phase, name, clock, value, _ = found.groups()
        values[(phase, name)] = (clock, value.lower())

    # At the start every output must be unknown, later every one known.
    failures = 0
    print(f"{'output':16s}{'clock':10s}" + "".join(f"{phase:>8s}" for phase in PHASES) + "  result")
    for name, clock in OUTPUTS.items():
        cells = []
        good = True
        for phase in PHASES:
            if (phase, name) not in values:
                cells.append("missing")
                good = False
                continue
            read_clock, value = values[(phase, name)]
            cells.append(value)
            unknown = value in ("x", "z")
            if read_clock != clock or unknown != (phase == "start"):
                good = False
        failures += not good
        print(f"{name:16s}{clock:10s}" + "".join(f"{cell:>8s}" for cell in cells) + f"  {'PASS' if good else 'FAIL'}")

    finished = re.search(r"^RESET XCHECK (PASS|FAIL)", log.read_text(), re.M)
    if not finished:
        print("FAIL  reset check: the simulation did not finish")
    if failures:
        print(f"FAIL  reset check: {failures} control outputs unknown after reset, known before it, or not read")
    if failures or not finished:
        sys.exit(1)
    print(f"PASS  all {len(OUTPUTS)} control outputs unknown at the start, known in reset and after its release")


if __name__ == "__main__":
    main()
