#!/usr/bin/env python3
# Scan shift simulation set-up and verdict

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

CHAIN_CLOCKS = ["clk_core"] * 10 + ["clk_rx0"] * 2 + ["clk_rx1"] * 2 + ["clk_tx", "clk_reg"]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
CLOCK_TRACE_DEPTH = 64


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def bits_of(expression):
    # Split a connection into its bits; a concatenation keeps its order.
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


class Netlist:
    """One flat module: instances, their pin nets and the port names."""

    statement = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)")
    declaration = re.compile(r"^\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
    keywords = {"module", "endmodule", "assign", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}

    def __init__(self, path, top="mcrs"):
        self.path = Path(path)
        if not self.path.is_file():
            fail(f"no netlist {path}")
        text = self.path.read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?;(.*?)\bendmodule\b", text, re.S)
        if not header:
            fail(f"no module {top} in {path}")
        if len(re.findall(r"\bmodule\b", text)) != 1:
            fail(f"{path} holds more than one module; a flat netlist is expected")
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.alias = {}
        unparsed = []
        for statement in header.group(1).split(";"):
            if not statement.strip():
                continue
            found = self.declaration.match(statement)
            if found:
                kind, _, high, low, names = found.groups()
                for name in (name.strip() for name in names.split(",")):
                    if kind in ("input", "output"):
                        if high is None:
                            bits = [name]
                        else:
                            step = -1 if int(high) >= int(low) else 1
                            bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
                        (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            assign = re.match(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
            if assign:
                left, right = bits_of(assign.group(1)), bits_of(assign.group(2))
                if len(left) != len(right):
                    unparsed.append(statement.strip())
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            found = self.statement.match(statement)
            if not found or found.group(1) in self.keywords:
                unparsed.append(statement.strip())
                continue
            master, name, body = found.groups()
            pins = {}
            for pin, net in self.connection.findall(body):
                pins[pin] = bits_of(net)
            self.instances[name] = (master, pins)
        if unparsed:
            for statement in unparsed[:5]:
                print(f"unparsed: {statement[:160]}")
            fail(f"{len(unparsed)} statements of {path} not understood")

        # net loads and drivers, with assigned names folded onto their source
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    net = self.resolve(net)
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 16:
            net = self.alias[net]
            seen += 1
        return net

    def masters(self):
        counts = {}
        for master, _ in self.instances.values():
            counts[master] = counts.get(master, 0) + 1
        return counts

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return self.resolve(nets[0]) if nets else None


def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return re.match(r"^(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", master) is not None


def clock_port(netlist, net, cache):
    """Trace a clock net back through buffers, inverters and clock gates to an input port."""
    start = net
    for _ in range(CLOCK_TRACE_DEPTH):
        if net in cache:
            cache[start] = cache[net]
            return cache[net]
        if net in netlist.inputs:
            cache[start] = net
            return net
        if net not in netlist.driver:
            return None
        instance, _, _ = netlist.driver[net]
        master = netlist.instances[instance][0]
        if master.startswith("ICG"):
            net = netlist.net(instance, "CLK")
        elif is_buffer(master) or is_inverter(master):
            net = netlist.net(instance, "A")
        else:
            return None
        if net is None:
            return None
    return None


def scan_targets(netlist, net, depth=8):
    """Scan inputs and output ports fed by a net through buffers and inverters.

    Returns a list of (kind, name, inverters) with kind 'flop' or 'port'."""
    targets = []
    for port in netlist.outputs:
        if port.startswith("scan_out[") and netlist.resolve(port) == net:
            targets.append(("port", port, 0))
    for instance, pin, _ in netlist.loads.get(net, []):
        master = netlist.instances[instance][0]
        if is_scan_flop(master) and pin == "SI":
            targets.append(("flop", instance, 0))
        elif depth > 0 and pin == "A" and (is_buffer(master) or is_inverter(master)):
            output = netlist.net(instance, "Y")
            if output is None:
                continue
            inverted = 1 if is_inverter(master) else 0
            for kind, name, count in scan_targets(netlist, output, depth - 1):
                targets.append((kind, name, count + inverted))
    return targets


def trace_chains(netlist):
    """Follow every scan_in port to its scan_out port."""
    chains = []
    problems = []
    clock_cache = {}
    on_chain = set()
    for index in range(len(CHAIN_CLOCKS)):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in netlist.inputs or port_out not in netlist.outputs:
            problems.append(f"chain {index}: no {port_in} or {port_out} port")
            continue
        flops, clocks, inverters = [], set(), 0
        net = netlist.resolve(port_in)
        complete = False
        while True:
            targets = scan_targets(netlist, net)
            if len(targets) != 1:
                names = ", ".join(name for _, name, _ in targets[:4]) or "nothing"
                where = flops[-1] if flops else port_in
                problems.append(f"chain {index}: after {where} the chain reaches {len(targets)} scan inputs or ports ({names})")
                break
            kind, name, count = targets[0]
            inverters += count
            if kind == "port":
                if name != port_out:
                    problems.append(f"chain {index}: ends on {name}, not {port_out}")
                else:
                    complete = True
                break
            if name in on_chain:
                problems.append(f"chain {index}: {name} is reached twice")
                break
            on_chain.add(name)
            flops.append(name)
            clock = netlist.net(name, "CLK")
            clocks.add(clock_port(netlist, clock, clock_cache) if clock else None)
            net = netlist.net(name, "QN")
            if net is None:
                problems.append(f"chain {index}: {name} has no QN net")
                break
        chains.append({
            "index": index,
            "length": len(flops),
            "inverters": inverters,
            "clocks": sorted(str(clock) for clock in clocks),
            "complete": complete,
            "first": flops[0] if flops else "",
            "last": flops[-1] if flops else "",
        })
    return chains, problems, on_chain


def supply_only_cells(lefs):
    """LEF macros whose pins are all supplies: taps, fill and decap."""
    names = []
    for lef in lefs:
        if not Path(lef).is_file():
            fail(f"no LEF file {lef}")
        text = Path(lef).read_text()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            uses = re.findall(r"^\s*PIN\s+\S+.*?^\s*USE\s+(\w+)", found.group(2), re.S | re.M)
            pins = re.findall(r"^\s*PIN\s+\S+", found.group(2), re.M)
            if len(uses) == len(pins) and all(use in ("POWER", "GROUND") for use in uses):
                names.append(found.group(1))
    return names


def write_models(output, libraries, lefs):
    """Cell models from the kit's Liberty, with the clock gates written out by hand.

    The Liberty describes the clock gates by a state table, which the reader
    leaves out, so they get a latch model here. Taps, fill and decap, which a
    placed netlist lists, get empty modules."""
    output = Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    for library in libraries:
        if not Path(library).is_file():
            fail(f"no Liberty file {library}")
    plain = output.with_suffix(".liberty.v")
    script = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    script += f"; write_verilog -noattr {plain}"
    print(f"writing cell models of {len(libraries)} Liberty files")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not plain.is_file():
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("the Liberty reader did not write the cell models")
    text = plain.read_text()
    modules = set(re.findall(r"^module\s+(\w+)", text, re.M))

    gates = set()
    for library in libraries:
        opener = subprocess.run(["gzip", "-dc", library], capture_output=True, text=True).stdout \
            if library.endswith(".gz") else Path(library).read_text()
        gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", opener))
    gate_models = []
    for gate in sorted(gates - modules):
        gate_models.append(f"""module {gate} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
    empty = [f"module {name} ();\nendmodule\n" for name in sorted(set(supply_only_cells(lefs)) - modules - gates)]
    output.write_text("// Cell models from the kit's Liberty\n\n`timescale 1ns/1ps\n\n" + text + "\n"
                      + "\n".join(gate_models + empty))
    plain.unlink()
    print(f"{len(modules)} cell models from the Liberty, {len(gate_models)} clock gate models "
          f"and {len(empty)} empty models of supply-only cells in {output}")


def check_models(netlist, model_files):
    """Every master of the netlist must have a model."""
    known = set()
    for path in model_files:
        if not Path(path).is_file():
            fail(f"no model file {path}")
        known.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    missing = sorted(master for master in netlist.masters() if master not in known)
    if missing:
        fail(f"no model for {len(missing)} masters: {', '.join(missing[:10])}")


def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    masters = netlist.masters()
    cells = sum(masters.values())
    scan_flops = sorted(name for name, (master, _) in netlist.instances.items() if is_scan_flop(master))
    print(f"{cells} cells of {len(masters)} masters, {len(scan_flops)} scan flops")
    if cells == 0 or not scan_flops:
        fail("the netlist holds no cells or no scan flops")
    check_models(netlist, arguments.models)

    # trace the chains
    chains, problems, on_chain = trace_chains(netlist)
    complete = [chain for chain in chains if chain["complete"]]
    for chain in chains:
        state = "complete" if chain["complete"] else "broken"
        print(f"chain {chain['index']:2d}  {','.join(chain['clocks']):8s} {chain['length']:5d} flops  "
              f"{chain['inverters']} inverters  {state}")
    for problem in problems:
        print(f"FAIL  {problem}")
    for chain in complete:
        if chain["clocks"] != [CHAIN_CLOCKS[chain["index"]]]:
            problems.append(f"chain {chain['index']} is clocked by {chain['clocks']}, "
                            f"not {CHAIN_CLOCKS[chain['index']]}")
            print(f"FAIL  {problems[-1]}")
    off_chain = len(scan_flops) - len(on_chain)
    print(f"{len(on_chain)} of {len(scan_flops)} scan flops on {len(complete)} complete chains")
    if off_chain:
        problems.append(f"{off_chain} scan flops on no chain")
        print(f"FAIL  {problems[-1]}")
    if len(complete) < len(CHAIN_CLOCKS) or problems:
        fail(f"{len(complete)} of {len(CHAIN_CLOCKS)} chains traced; no simulation run")

    # cross-check the flow's listing
    if arguments.listing:
        listed = read_listing(arguments.listing)
        for chain in chains:
            count = listed.get(chain["index"])
            note = "same" if count == chain["length"] else f"listing has {count}"
            print(f"chain {chain['index']:2d}  {chain['length']} flops in the netlist, {note}")

    # testbench settings
    longest = max(chain["length"] for chain in chains)
    lines = ["// Chains traced from the netlist", ""]
    lines.append(f"localparam int CHAIN_LENGTH [16] = '{{{', '.join(str(chain['length']) for chain in chains)}}};")
    lines.append(f"localparam bit CHAIN_INVERTS [16] = '{{{', '.join(str((chain['length'] + chain['inverters']) % 2) for chain in chains)}}};")
    lines.append(f"localparam int LONGEST_CHAIN = {longest};")
    (work / "scan_chains.svh").write_text("\n".join(lines) + "\n")
    (work / "scan_chains.json").write_text(json.dumps(chains, indent=1) + "\n")
    print(f"wrote {work / 'scan_chains.svh'}; longest chain {longest} flops")


def read_listing(path):
    counts = {}
    current = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^chain\s+(\d+)\s", line)
        if found:
            current = int(found.group(1))
            counts[current] = 0
        elif line.strip() and current is not None:
            counts[current] += 1
    return counts


def judge(arguments):
    chains = json.loads((Path(arguments.work) / "scan_chains.json").read_text())
    log = Path(arguments.log)
    if not log.is_file():
        fail(f"no simulation log {log}")
    text = log.read_text()
    results = {}
    for found in re.finditer(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flops\s+(\d+) of (\d+) bits match\s+(PASS|FAIL)", text, re.M):
        results[int(found.group(1))] = found
    failures = 0
    print("chain  clock      flops  bits matched  result")
    for chain in chains:
        found = results.get(chain["index"])
        if not found:
            print(f"{chain['index']:5d}  no result in the log")
            failures += 1
            continue
        verdict = found.group(6)
        if int(found.group(3)) != chain["length"] or int(found.group(4)) != int(found.group(5)):
            verdict = "FAIL"
        print(f"{chain['index']:5d}  {found.group(2):9s} {int(found.group(3)):6d}  {found.group(4):>5s} of {found.group(5):3s}  {verdict}")
        failures += verdict != "PASS"
    finished = re.search(r"^SCAN SHIFT (PASS|FAIL)", text, re.M)
    if not finished:
        print("the simulation did not finish")
        failures += 1
    if failures or len(results) < len(CHAIN_CLOCKS):
        fail(f"scan shift: {failures} of {len(chains)} chains failed or gave no result")
    print(f"PASS  every one of {len(chains)} chains returned its pattern")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="write cell models from Liberty files")
    models.add_argument("--output", required=True)
    models.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for taps, fill and decap")
    models.add_argument("libraries", nargs="+")
    setup = commands.add_parser("prepare", help="trace the chains and write the testbench settings")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--work", required=True)
    setup.add_argument("--models", nargs="+", required=True)
    setup.add_argument("--listing", help="the flow's chain listing, compared for information")
    verdict = commands.add_parser("judge", help="read the simulation log")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "models":
        write_models(arguments.output, arguments.libraries, arguments.lef)
    elif arguments.command == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
