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

TX_COUNTERS = ["TX_GRANTS0", "TX_GRANTS1", "TX_ENVELOPES0", "TX_ENVELOPES1", "TX_DISCARDS0", "TX_DISCARDS1",
               "TX_UNDERRUNS0", "TX_UNDERRUNS1", "TX_LATE_GRANTS", "TX_PARITY_ERRORS", "TX_ILLEGAL"]
RX_COUNTERS = ["RX_HEADERS0", "RX_HEADERS1", "RX_CRC_ERRORS0", "RX_CRC_ERRORS1", "RX_POSITION_ERRORS0",
               "RX_POSITION_ERRORS1", "RX_LOST_SLOTS0", "RX_LOST_SLOTS1", "RX_RESTARTS0", "RX_RESTARTS1",
               "RX_DELIVERED0", "RX_DELIVERED1", "RX_DROPPED0", "RX_DROPPED1", "RX_TIMEOUTS", "RX_PARITY_ERRORS"]

# register map: address and the value expected after the idle run
REGISTERS = {
    "ID": (0x000, 0x4D435253),
    "ENVELOPE_MAX": (0x001, 192),
    "SCRATCH": (0x002, 0),
    "STATUS": (0x003, 0),
    "TX_POSITION": (0x004, None),
}
REGISTERS.update({name: (0x010 + index, 0) for index, name in enumerate(TX_COUNTERS)})
REGISTERS.update({name: (0x020 + index, 0) for index, name in enumerate(RX_COUNTERS)})

# The release writes one restart mark into each receive channel, and the
# transmit position runs from the release on, so only its bits above 19 are fixed.
REGISTERS["RX_RESTARTS0"] = (0x028, 1)
REGISTERS["RX_RESTARTS1"] = (0x029, 1)
POSITION_MASK = 0xFFF00000

OUTPUT_LINE = re.compile(r"^(start|reset|idle) (\w+) (\w+) ([01xzXZ]) (known|UNKNOWN)$")
REGISTER_LINE = re.compile(r"^register (\w+) 0x([0-9a-fA-F]{3}) (?:0x([0-9a-fA-FxXzZ]{8}) ([01xzXZ]{32}) "
                           r"(known|UNKNOWN) after \d+ cycles|timeout (rise|fall), reg_ack ([01xzXZ]) after \d+ cycles)$")


def read_log(text):
    """Output and register lines of the log, and the lines that start like them but do not parse."""
    outputs = {}
    registers = {}
    unparsed = []
    for line in text.splitlines():
        found = OUTPUT_LINE.match(line)
        if found:
            phase, name, clock, value, _ = found.groups()
            outputs[(phase, name)] = (clock, value.lower())
            continue
        found = REGISTER_LINE.match(line)
        if found:
            name, address, _, bits, _, timeout, _ = found.groups()
            entry = registers.setdefault(name, {"address": int(address, 16), "bits": None, "timeouts": []})
            if bits is not None:
                entry["bits"] = bits.lower()
            else:
                entry["timeouts"].append(timeout)
            continue
        if re.match(r"^(start|reset|idle|register) ", line):
            unparsed.append(line)
    return outputs, registers, unparsed


def check_outputs(outputs):
    """At the start every output must be unknown, later every one known."""
    failures = 0
    print(f"{'output':16s}{'clock':10s}" + "".join(f"{phase:>8s}" for phase in PHASES) + "  result")
    for name, clock in OUTPUTS.items():
        cells = []
        good = True
        for phase in PHASES:
            if (phase, name) not in outputs:
                cells.append("missing")
                good = False
                continue
            read_clock, value = outputs[(phase, name)]
            cells.append(value)
            unknown = value in ("x", "z")
            if read_clock != clock or unknown != (phase == "start"):
                good = False
        failures += not good
        print(f"{name:16s}{clock:10s}" + "".join(f"{cell:>8s}" for cell in cells) + f"  {'PASS' if good else 'FAIL'}")
    return failures


def register_problem(address, expected, entry):
    """Why a register read fails, or None."""
    if entry is None:
        return "not read"
    if entry["address"] != address:
        return f"read at 0x{entry['address']:03x} instead of its address"
    if entry["timeouts"]:
        return "handshake timed out (reg_ack " + " and ".join(entry["timeouts"]) + ")"
    bits = entry["bits"]
    if bits is None:
        return "no read data"
    if re.search(r"[xz]", bits):
        unknown = [31 - index for index, bit in enumerate(bits) if bit in "xz"]
        return f"{len(unknown)} of 32 bits unknown, the highest is bit {unknown[0]}"
    value = int(bits, 2)
    if expected is None:
        if value & POSITION_MASK:
            return f"0x{value:08x} has bits set above bit 19"
        return None
    if value != expected:
        return f"0x{value:08x} where 0x{expected:08x} is expected"
    return None


def check_registers(registers):
    failures = []
    print(f"\n{'register':22s}{'address':>9s}{'value':>12s}{'expected':>12s}  result")
    for name, (address, expected) in REGISTERS.items():
        entry = registers.get(name)
        problem = register_problem(address, expected, entry)
        bits = entry["bits"] if entry else None
        if bits is None:
            shown = "-"
        elif re.search(r"[xz]", bits):
            shown = "x" * 8 if set(bits) <= set("xz") else "partly x"
        else:
            shown = f"0x{int(bits, 2):08x}"
        wanted = "running" if expected is None else f"0x{expected:08x}"
        print(f"{name:22s}{'0x%03x' % address:>9s}{shown:>12s}{wanted:>12s}  {'FAIL' if problem else 'PASS'}")
        if problem:
            failures.append(f"{name} at 0x{address:03x}: {problem}")
    for name in sorted(set(registers) - set(REGISTERS)):
        failures.append(f"{name} is not in the register map")
    return failures


def main():
    parser = argparse.ArgumentParser(description="read the four-state reset simulation log")
    parser.add_argument("log")
    arguments = parser.parse_args()
    log = Path(arguments.log)
    if not log.is_file():
        print(f"FAIL  no simulation log {log}")
        sys.exit(1)
    text = log.read_text()

    # read the log
    outputs, registers, unparsed = read_log(text)
    for line in unparsed[:5]:
        print(f"unparsed: {line[:160]}")

    # judge the outputs and the registers
    output_failures = check_outputs(outputs)
    register_failures = check_registers(registers)

    # report
    print()
    finished = re.search(r"^RESET XCHECK (PASS|FAIL)", text, re.M)
    failed = False
    if not finished:
        print("FAIL  reset check: the simulation did not finish")
        failed = True
    elif finished.group(1) == "FAIL":
        print("FAIL  reset check: the testbench reported a failure")
        failed = True
    if unparsed:
        print(f"FAIL  reset check: {len(unparsed)} log lines not understood")
        failed = True
    if output_failures:
        print(f"FAIL  reset check: {output_failures} control outputs unknown after reset, known before it, or not read")
        failed = True
    for failure in register_failures:
        print(f"FAIL  register {failure}")
    if register_failures:
        print(f"FAIL  reset check: {len(register_failures)} of {len(REGISTERS)} registers unknown, wrong or not read")
        failed = True
    if failed:
        sys.exit(1)
    print(f"PASS  all {len(OUTPUTS)} control outputs unknown at the start, known in reset and after its release")
    print(f"PASS  all {len(REGISTERS)} registers read through the port, known and at their values after reset")


if __name__ == "__main__":
    main()
