#!/usr/bin/env python3
# Area and power breakdown of a built block

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

STAGES = ["2_floorplan", "3_place", "4_cts", "5_1_grt", "5_route", "6_final"]
STAGE_LOGS = ["2_1_floorplan", "2_3_floorplan_tapcell", "3_3_place_gp", "3_4_place_resized",
              "4_1_cts", "5_1_grt", "5_2_route", "5_3_fillcell"]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"(BUF|INV|HB\d|CKINV)")
ANCHORS = ("register", "gate", "macro")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def progress(message):
    print(f"breakdown: {message}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def close(a, b, scale=1.0, tolerance=1e-9):
    return abs(a - b) <= tolerance * max(scale, abs(a), abs(b))


# cell library

def read_lef(path, masters):
    macro = None
    pin = None
    definitions = False
    with open(need(path)) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "MACRO":
                    macro = {"name": words[1], "pins": {}, "class": None, "size": None}
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words == ["END", pin["name"]]:
                    pin = None
                continue
            if words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words == ["END", macro["name"]]:
                if macro["size"] is None:
                    fail(f"{path}: {macro['name']} has no SIZE")
                macro["area"] = macro["size"][0] * macro["size"][1]
                masters.setdefault(macro["name"], macro)
                macro = None


class Library:
    def __init__(self, lef_dir):
        self.lef_dir = lef_dir
        self.masters = {}
        self.files = []
        for vt in ("L", "SL", "R"):
            path = os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
            if os.path.isfile(path):
                read_lef(path, self.masters)
                self.files.append(path)
        if not self.files:
            fail(f"no cell LEF in {lef_dir}")

    def master(self, name):
        if name not in self.masters:
            path = os.path.join(self.lef_dir, f"{name}.lef")
            if not os.path.isfile(path):
                fail(f"no LEF for cell {name} (read {', '.join(self.files)}, and no {path})")
            read_lef(path, self.masters)
            self.files.append(path)
            if name not in self.masters:
                fail(f"{path} does not define {name}")
        return self.masters[name]

    def kind(self, name):
        master = self.master(name)
        if master["class"] == "BLOCK":
            return "macro"
        if REGISTER.match(name):
            return "register"
        if CLOCK_GATE.match(name):
            return "gate"
        if PHYSICAL.match(name):
            return "physical"
        return "logic"

    def area(self, name):
        return self.master(name)["area"]

    def direction(self, name, pin):
        pins = self.master(name)["pins"]
        if pin not in pins:
            fail(f"cell {name} has no pin {pin}")
        direction = pins[pin]["direction"]
        if direction not in ("INPUT", "OUTPUT"):
            fail(f"pin {pin} of {name} is {direction}, neither input nor output")
        return direction

    def is_clock_pin(self, name, pin):
        master = self.master(name)
        base = pin.split("[")[0]
        if master["class"] == "BLOCK":
            return base == "clk"
        return master["pins"][pin]["use"] == "CLOCK"


# gate-level netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[()\[\]{},;.:=])
  | (?P<bad>.)
""", re.S | re.X)


def tokens_of(path):
    text = open(need(path)).read()
    tokens = []
    for found in TOKEN.finditer(text):
        group = found.lastgroup
        if group == "space":
            continue
        if group == "bad":
            line = text.count("\n", 0, found.start()) + 1
            fail(f"{path}:{line}: unparsed character {found.group()!r}")
        value = found.group()
        if group == "escaped":
            tokens.append(("name", value[1:]))
        else:
            tokens.append((group, value))
    tokens.append(("end", ""))
    return tokens


# flat netlist with drivers and loads
class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.masters = {}
        self.pins = {}
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.aliases = []
        self.parse(tokens_of(path))
        self.connect()

    def parse(self, tokens):
        position = 0

        def peek():
            return tokens[position]

        def take(expected=None):
            nonlocal position
            kind, value = tokens[position]
            if expected is not None and value != expected and kind != expected:
                fail(f"{self.path}: expected {expected!r}, found {value!r} near token {position}")
            position += 1
            return value

        def bits():
            kind, value = peek()
            if value == "{":
                take("{")
                result = bits()
                while peek()[1] == ",":
                    take(",")
                    result += bits()
                take("}")
                return result
            if kind == "number":
                take()
                if "'" not in value:
                    fail(f"{self.path}: bare number {value} in a connection")
                width = int(value.split("'")[0])
                return [f"const:{value}"] * width
            name = take("name")
            if peek()[1] == "[":
                take("[")
                high = int(take("number"))
                if peek()[1] == ":":
                    take(":")
                    low = int(take("number"))
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{i}]" for i in range(high, low + step, step)]
                take("]")
                return [f"{name}[{high}]"]
            if name in self.widths and self.widths[name] is not None:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]

        modules = 0
        while peek()[0] != "end":
            word = take()
            if word == "module":
                modules += 1
                if modules > 1:
                    fail(f"{self.path}: more than one module")
                take("name")
                take("(")
                while peek()[1] != ")":
                    take()
                take(")")
                take(";")
            elif word in ("input", "output", "inout", "wire"):
                width = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take("number"))
                    take(":")
                    low = int(take("number"))
                    take("]")
                    width = (high, low)
                names = [take("name")]
                while peek()[1] == ",":
                    take(",")
                    names.append(take("name"))
                take(";")
                if word == "inout":
                    fail(f"{self.path}: inout port {names[0]}")
                for name in names:
                    self.widths[name] = width
                    if word != "wire":
                        expanded = [name] if width is None else [
                            f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                        (self.inputs if word == "input" else self.outputs).extend(expanded)
            elif word == "assign":
                left = bits()
                take("=")
                right = bits()
                take(";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.aliases.extend(zip(left, right))
            elif word == "endmodule":
                pass
            elif tokens[position - 1][0] == "name" and peek()[0] == "name":
                master = word
                instance = take("name")
                take("(")
                connections = []
                while peek()[1] != ")":
                    take(".")
                    pin = take("name")
                    take("(")
                    nets = [] if peek()[1] == ")" else bits()
                    take(")")
                    if len(nets) == 1 and "[" not in pin:
                        connections.append((pin, nets[0]))
                    else:
                        for index, net in enumerate(nets):
                            connections.append((f"{pin}[{len(nets) - 1 - index}]", net))
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                if instance in self.masters:
                    fail(f"{self.path}: instance {instance} appears twice")
                self.masters[instance] = master
                self.pins[instance] = connections
            else:
                fail(f"{self.path}: unparsed statement at {word!r}")
        if modules != 1:
            fail(f"{self.path}: no module")

    def connect(self):
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        # merge the nets of assign statements
        for left, right in self.aliases:
            a, b = root(left), root(right)
            if a != b:
                parent[a] = b
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        self.port_net = {port: root(port) for port in self.inputs + self.outputs}
        for port in self.inputs:
            self.driver[root(port)] = (None, port)
        for port in self.outputs:
            self.loads[root(port)].append((None, port))
        for instance, connections in self.pins.items():
            master = self.masters[instance]
            pin_nets = {}
            for pin, net in connections:
                net = root(net)
                pin_nets[pin] = net
                if net.startswith("const:"):
                    continue
                if self.library.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            self.net_of[instance] = pin_nets
        self.kinds = {name: self.library.kind(master) for name, master in self.masters.items()}

    def inputs_of(self, instance):
        master = self.masters[instance]
        return [(pin, net) for pin, net in self.net_of[instance].items()
                if self.library.direction(master, pin) == "INPUT"]

    def outputs_of(self, instance):
        master = self.masters[instance]
        return [(pin, net) for pin, net in self.net_of[instance].items()
                if self.library.direction(master, pin) == "OUTPUT"]


def unit_of_name(name):
    return name.split(".")[0] if "." in name else "(top)"


# units, domains and clock network
class Breakdown:
    def __init__(self, netlist):
        self.netlist = netlist
        self.trace_clocks()
        self.assign_cells()

    def trace_clocks(self):
        netlist = self.netlist
        library = netlist.library
        self.clock_cells = {}
        self.domain = {}
        memo = {}

        # follow buffers and gates up to a port
        def source(net):
            path = []
            while True:
                if net in memo:
                    result = memo[net]
                    break
                driver = netlist.driver.get(net)
                if driver is None:
                    result = "(undriven clock)"
                    break
                instance, pin = driver
                if instance is None:
                    result = pin
                    break
                master = netlist.masters[instance]
                kind = netlist.kinds[instance]
                if kind == "gate" and pin == "GCLK":
                    path.append((net, instance))
                    net = netlist.net_of[instance]["CLK"]
                elif kind == "logic" and BUFFER.match(master) and len(netlist.inputs_of(instance)) == 1:
                    path.append((net, instance))
                    net = netlist.inputs_of(instance)[0][1]
                else:
                    result = "(clock from logic)"
                    break
            for net, instance in path:
                memo[net] = result
                self.clock_cells[instance] = result
            return result

        for instance, kind in netlist.kinds.items():
            if kind not in ANCHORS:
                continue
            master = netlist.masters[instance]
            clocks = [net for pin, net in netlist.inputs_of(instance) if library.is_clock_pin(master, pin)]
            self.domain[instance] = source(clocks[0]) if clocks else "(no clock pin)"
        # find each flop's clock gate
        self.gate_of = {}
        for instance, kind in netlist.kinds.items():
            if kind != "register":
                continue
            net = netlist.net_of[instance].get("CLK")
            while net is not None:
                driver = netlist.driver.get(net)
                if driver is None or driver[0] is None:
                    break
                cell, pin = driver
                if netlist.kinds[cell] == "gate":
                    self.gate_of[instance] = cell
                    break
                if cell not in self.clock_cells:
                    break
                net = netlist.inputs_of(cell)[0][1]

    # Walk backward from each owner's start nets and note the owner on every
    # cell passed. Flops, gates, macros, input ports and the clock network stop it.
    def walk(self, starts):
        netlist = self.netlist
        owners = defaultdict(set)
        for owner, nets in starts.items():
            seen = set()
            stack = list(nets)
            while stack:
                net = stack.pop()
                driver = netlist.driver.get(net)
                if driver is None or driver[0] is None:
                    continue
                instance = driver[0]
                if instance in seen or netlist.kinds[instance] in ANCHORS or instance in self.clock_cells:
                    continue
                seen.add(instance)
                owners[instance].add(owner)
                stack.extend(net for pin, net in netlist.inputs_of(instance))
        return owners

    def assign_cells(self):
        netlist = self.netlist
        library = netlist.library
        # start from the data pins of flops, gates and macros
        unit_starts = defaultdict(list)
        domain_starts = defaultdict(list)
        self.unit = {}
        for instance, kind in netlist.kinds.items():
            if kind not in ANCHORS:
                continue
            unit = unit_of_name(instance)
            self.unit[instance] = unit
            master = netlist.masters[instance]
            for pin, net in netlist.inputs_of(instance):
                if not library.is_clock_pin(master, pin):
                    unit_starts[unit].append(net)
                    domain_starts[self.domain[instance]].append(net)
        for port in netlist.outputs:
            unit_starts["output ports"].append(netlist.port_net[port])
            domain_starts["output ports"].append(netlist.port_net[port])
        # name one owner, shared, or none
        unit_owners = self.walk(unit_starts)
        domain_owners = self.walk(domain_starts)
        self.shared_width = Counter()
        self.cell_domain = dict(self.domain)
        for instance, kind in netlist.kinds.items():
            if kind in ANCHORS:
                continue
            if instance in self.clock_cells:
                self.unit[instance] = "clock network"
                self.cell_domain[instance] = self.clock_cells[instance]
                continue
            owners = unit_owners.get(instance, set())
            if len(owners) == 1:
                self.unit[instance] = next(iter(owners))
            elif owners:
                self.unit[instance] = "shared"
                self.shared_width[len(owners)] += 1
            else:
                self.unit[instance] = "unreached"
            domains = domain_owners.get(instance, set())
            if len(domains) == 1:
                self.cell_domain[instance] = next(iter(domains))
            elif domains:
                self.cell_domain[instance] = "several domains"
            else:
                self.cell_domain[instance] = "unreached"


# layout, logs and sign-off files

COMPONENT = re.compile(r"\s*- (\S+) (\S+)(?: \+ .*)? ;\s*$")


def read_components(path):
    components = {}
    declared = None
    with open(need(path)) as text:
        for line in text:
            if declared is None:
                if line.startswith("COMPONENTS"):
                    found = re.fullmatch(r"COMPONENTS (\d+) ;\s*", line)
                    if not found:
                        fail(f"{path}: unparsed line {line.strip()!r}")
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = COMPONENT.match(line)
            if not found:
                fail(f"{path}: unparsed line in COMPONENTS {line.strip()!r}")
            components[found.group(1).replace("\\", "")] = found.group(2)
        else:
            fail(f"{path}: no {'END ' if declared is not None else ''}COMPONENTS")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    return components


LOG_MESSAGES = {
    "RSZ-0026": r"Removed (\d+) buffers\.",
    "RSZ-0027": r"Inserted (\d+) \S+ input buffers\.",
    "RSZ-0028": r"Inserted (\d+) \S+ output buffers\.",
    "RSZ-0032": r"Inserted (\d+) hold buffers\.",
    "RSZ-0038": r"Inserted (\d+) buffers in (\d+) nets\.",
    "RSZ-0039": r"Resized (\d+) instances\.",
    "RSZ-0040": r"Inserted (\d+) buffers\.",
    "RSZ-0042": r"Inserted (\d+) tie \S+ instances\.",
    "RSZ-0043": r"Swapped pins on (\d+) instances\.",
    "RSZ-0046": r"Found (\d+) endpoints with hold violations\.",
    "RSZ-0051": r"Resized (\d+) instances: .*",
    "RSZ-0059": r"Removed (\d+) buffers\.",
    "RSZ-0094": r"Found (\d+) endpoints with setup violations\.",
    "RSZ-0098": r"No setup violations found",
    "RSZ-0132": r"Resized (\d+) instances\.",
    "RSZ-9903": r"Rebuilt (\d+) cones of logic;.*",
    "CTS-0018": r"Created (\d+) clock buffers\.",
    "TAP-0004": r"Inserted (\d+) endcaps\.",
    "TAP-0005": r"Inserted (\d+) tapcells\.",
    "DPL-0001": r"Placed (\d+) filler instances\.",
    "GPL-0107": r"Timing-driven: repair_design delta area: .*",
}
SCRIPT_MESSAGES = re.compile(r"(Scan swap: \d+ flops .*|Repair: \d+ input nets got .*"
                             r"|Route hold: \d+ buffers added|Clock tree: \S+ drove \d+ pins .*)")
MESSAGE = re.compile(r"\[(?:INFO|WARNING|ERROR) ([A-Z]+-\d+)\]\s*(.*)")


def read_log(path):
    lines = []
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            found = MESSAGE.match(line)
            if found and found.group(1) in LOG_MESSAGES:
                parsed = re.fullmatch(LOG_MESSAGES[found.group(1)], found.group(2).strip())
                if not parsed:
                    fail(f"{path}:{number}: unparsed {found.group(1)} line {line!r}")
                lines.append((found.group(1), parsed.groups(), line.strip()))
            elif SCRIPT_MESSAGES.fullmatch(line.strip()):
                lines.append(("script", (), line.strip()))
    return lines


POWER_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read_power(path):
    rows = {}
    with open(need(path)) as text:
        header = text.readline().rstrip("\n")
        if header != POWER_HEADER:
            fail(f"{path}:1: unparsed header {header!r}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                fail(f"{path}:{number}: power {fields[2:]} is not a finite positive number")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-18:
                fail(f"{path}:{number}: total of {fields[0]} does not add up "
                     f"({values[3]} W against {sum(values[:3])} W)")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    return rows


def read_clock_groups(path):
    groups = {}
    clocks = {}
    finished = False
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
                groups[words[2]] = words[1]
            elif len(words) == 4 and words[0] == "CLOCK" and words[3].isdigit():
                clocks[words[1]] = (float(words[2]), int(words[3]))
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not finished:
        fail(f"{path}: no SCRIPT FINISHED line, so the run did not end")
    return groups, clocks


ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
ACTIVITY_CODE = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    activity = {}
    code = []
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            found = ACTIVITY.fullmatch(line.strip())
            if found:
                try:
                    values = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {line.strip()!r}")
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = values
            elif line.strip() in ACTIVITY_CODE:
                code.append(line.strip())
            else:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    if code != ACTIVITY_CODE:
        fail(f"{path}: the lines that apply the activities differ from the known form")
    return activity


def read_registers(path):
    fates = Counter()
    kept = []
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            fates[fields[1]] += 1
            if fields[1] == "kept":
                kept.append(fields[2])
    return fates, kept


def read_scan_chains(path):
    chains = []
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) == 5 and words[0] == "chain" and not line[0].isspace():
                chains.append({"name": words[1], "clock": words[2], "flops": []})
            elif len(words) == 1 and line[0].isspace() and chains:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
            else:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    return chains


def read_figures(path):
    try:
        figures = json.load(open(need(path)))["figures"]
    except (ValueError, KeyError):
        fail(f"{path}: no figures")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: figure {name} missing")
    return figures


def read_macro_power(path):
    try:
        limits = tomllib.load(open(need(path), "rb"))
        return dict(limits["power"]["macro_mw"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError):
        fail(f"{path}: no [power] macro_mw table")


# report

def count(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent(part, whole):
    if whole == 0:
        return "-"
    return f"{100.0 * part / whole:.1f}"


def table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""])


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def group_name(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]", "[*]", name)


class Report:
    def __init__(self, build, signoff, lef_dir, limits):
        self.build = build
        self.signoff = signoff
        self.library = Library(lef_dir)
        self.limits = limits
        self.out = []

    def write(self, text=""):
        self.out.append(text)

    def run(self):
        build = self.build

        # see every input before reading any
        layout = os.path.join(build, "layout")
        files = [os.path.join(build, "synth", "mcrs.v"), os.path.join(build, "synth", "reports", "registers.tsv"),
                 os.path.join(layout, "6_final.v"), os.path.join(layout, "scan_chains.txt"), self.limits]
        files += [os.path.join(layout, f"{stage}.def") for stage in STAGES]
        files += [os.path.join(self.signoff, name) for name in
                  ("power/instances.tsv", "power/clocks.log", "activity/activity.tcl", "report.json")]
        for path in files:
            need(path)

        progress(f"reading the synthesized netlist {build}/synth/mcrs.v")
        self.synth = Netlist(os.path.join(build, "synth", "mcrs.v"), self.library)
        self.synth_view = Breakdown(self.synth)
        progress(f"reading the final netlist {build}/layout/6_final.v")
        self.final = Netlist(os.path.join(build, "layout", "6_final.v"), self.library)
        self.final_view = Breakdown(self.final)
        self.stages = {}
        for stage in STAGES:
            progress(f"reading the components of {stage}.def")
            self.stages[stage] = read_components(os.path.join(build, "layout", f"{stage}.def"))
        self.placed = self.stages["6_final"]
        self.check_final_netlist()
        # find the single design and variant of the stage logs
        progress("reading the stage logs")
        logs = os.path.join(build, "layout", "orfs", "logs", "asap7")
        designs = sorted(os.listdir(logs)) if os.path.isdir(logs) else []
        if len(designs) != 1:
            fail(f"expected one design folder of stage logs in {logs}, found {designs}")
        variants = sorted(os.listdir(os.path.join(logs, designs[0])))
        if len(variants) != 1:
            fail(f"expected one flow variant in {logs}/{designs[0]}, found {variants}")
        log_dir = os.path.join(logs, designs[0], variants[0])
        self.logs = {name: read_log(os.path.join(log_dir, f"{name}.log")) for name in STAGE_LOGS}
        progress("reading the register report, scan chains and sign-off power")
        self.fates, self.kept = read_registers(os.path.join(build, "synth", "reports", "registers.tsv"))
        self.chains = read_scan_chains(os.path.join(build, "layout", "scan_chains.txt"))
        self.power = read_power(os.path.join(self.signoff, "power", "instances.tsv"))
        self.groups, self.clocks = read_clock_groups(os.path.join(self.signoff, "power", "clocks.log"))
        progress("reading the workload activity")
        self.activity = read_activity(os.path.join(self.signoff, "activity", "activity.tcl"))
        self.figures = read_figures(os.path.join(self.signoff, "report.json"))
        self.macro_mw = read_macro_power(self.limits)
        self.check_inputs()
        progress("writing the tables")
        self.write(heading("Area and power of the built block", "="))
        self.write(f"Build ``{os.path.abspath(build)}``, sign-off run ``{os.path.abspath(self.signoff)}``. "
                   "Areas are cell areas in um2 from the LEF sizes, power is in mW at the sign-off "
                   "workload (TT corner).\n")
        self.area_by_unit()
        self.area_by_domain()
        self.placed_kinds()
        self.power_tables()
        self.gating()
        self.vt_mix()
        return "\n".join(self.out)

    def check_final_netlist(self):
        functional = {name for name, master in self.placed.items() if self.library.kind(master) != "physical"}
        missing = functional - set(self.final.masters)
        extra = set(self.final.masters) - functional
        if missing or extra:
            fail(f"6_final.v and 6_final.def differ: {len(missing)} placed cells not in the netlist "
                 f"(e.g. {sorted(missing)[:3]}), {len(extra)} netlist cells not placed (e.g. {sorted(extra)[:3]})")
        for name in functional:
            if self.final.masters[name] != self.placed[name]:
                fail(f"{name} is {self.final.masters[name]} in 6_final.v and {self.placed[name]} in 6_final.def")

    def check_inputs(self):
        # registers of synthesis
        synth_registers = {name for name, kind in self.synth.kinds.items() if kind == "register"}
        lost = [name for name in self.kept if name not in synth_registers]
        if lost:
            fail(f"registers.tsv keeps {len(lost)} registers that the netlist lacks, e.g. {lost[0]}")
        if len(self.kept) != len(synth_registers):
            fail(f"registers.tsv keeps {len(self.kept)} registers, the netlist has {len(synth_registers)}")
        # power rows against the placed cells
        missing = set(self.placed) - set(self.power)
        if missing:
            fail(f"instances.tsv has no power for {len(missing)} placed instance(s), e.g. {sorted(missing)[0]}")
        extra = set(self.power) - set(self.placed)
        if extra:
            fail(f"instances.tsv has {len(extra)} instance(s) that are not placed, e.g. {sorted(extra)[0]}")
        for name, (master, values) in self.power.items():
            if master != self.placed[name]:
                fail(f"instances.tsv gives {name} as {master}, 6_final.def as {self.placed[name]}")
        unknown = set(self.groups) - set(self.placed)
        if unknown:
            fail(f"clocks.log names {len(unknown)} instance(s) that are not placed, e.g. {sorted(unknown)[0]}")
        # scan chains against the traced domains
        seen = set()
        view = self.final_view
        for chain in self.chains:
            for flop in chain["flops"]:
                if flop in seen or self.final.kinds.get(flop) != "register":
                    fail(f"scan_chains.txt: {flop} is not a placed flop or is on two chains")
                seen.add(flop)
                if view.domain[flop] != chain["clock"]:
                    fail(f"scan_chains.txt: {flop} is on chain {chain['name']} of {chain['clock']}, "
                         f"but its clock pin traces to {view.domain[flop]}")
        self.chained = len(seen)
        # sign-off's clock sinks and clock group
        sinks = Counter(view.domain[name] for name, kind in self.final.kinds.items() if kind in ("register", "macro"))
        for clock, (period, number) in self.clocks.items():
            if sinks[clock] != number:
                fail(f"clocks.log counts {number} sinks on {clock}, the traced netlist "
                     f"{sinks[clock]} registers and macros")
        clock_group = {name for name, group in self.groups.items() if group == "clock"}
        traced = set(view.clock_cells) | {name for name, kind in self.final.kinds.items() if kind == "gate"}
        if clock_group != traced:
            fail(f"clocks.log lists {len(clock_group)} clock instances, the traced clock network has "
                 f"{len(traced)} ({len(clock_group - traced)} only in clocks.log, {len(traced - clock_group)} only traced)")

    # area and cells by unit and domain

    def tally(self, netlist, owner):
        cells = Counter()
        flops = Counter()
        areas = defaultdict(float)
        macros = Counter()
        macro_area = defaultdict(float)
        for name, master in netlist.masters.items():
            key = owner[name]
            kind = netlist.kinds[name]
            if kind == "macro":
                macros[key] += 1
                macro_area[key] += self.library.area(master)
                continue
            cells[key] += 1
            areas[key] += self.library.area(master)
            if kind == "register":
                flops[key] += 1
        return cells, flops, areas, macros, macro_area

    def physical_rows(self):
        rows = {"taps and endcaps": [0, 0.0], "fillers": [0, 0.0], "decaps": [0, 0.0]}
        for name, master in self.placed.items():
            if self.library.kind(master) != "physical":
                continue
            key = "fillers" if master.startswith("FILLER") else "decaps" if master.startswith("DECAP") else "taps and endcaps"
            rows[key][0] += 1
            rows[key][1] += self.library.area(master)
        return rows

    def check_total(self, what, rows_area, components):
        expected = sum(self.library.area(master) for master in components.values())
        if not close(rows_area, expected, 1.0):
            fail(f"{what}: the rows add up to {rows_area:.3f} um2, the cells to {expected:.3f} um2")

    def area_by_unit(self):
        synth = self.tally(self.synth, self.synth_view.unit)
        final = self.tally(self.final, self.final_view.unit)
        specials = ["shared", "output ports", "clock network", "unreached"]
        units = sorted({key for key in list(synth[0]) + list(final[0]) + list(final[3]) if key not in specials},
                       key=lambda key: -(final[2][key] + final[4][key]))
        self.write(heading("Area by unit"))
        self.write(
            "A flop, clock gate or macro belongs to the unit that its instance name begins with. "
            "Every other cell belongs to the unit whose flops its output cone reaches first. "
            "The walk runs backward from each flop's D, SE and SI pins, each clock gate's ENA and SE "
            "pins, each macro's inputs other than its clock, and each output port, and it stops at "
            "flops, clock gates, macros and input ports. A cell that the walks of several units reach "
            "(the output ports counting as one unit) is counted as shared. Buffers and inverters between "
            "a clock port and the clock pins form the clock network. Cells reached by no walk are "
            "listed as unreached. Cells and area leave the macros out, which have columns of their own.\n")
        rows = []
        totals = [0] * 7
        for key in units + specials:
            values = [final[1][key], synth[0][key], synth[2][key], final[0][key], final[2][key],
                      final[3][key], final[4][key]]
            totals = [a + b for a, b in zip(totals, values)]
            rows.append([key, count(values[0]), count(values[1]), area(values[2]), count(values[3]),
                         area(values[4]), area(values[4] - values[2]), count(values[5]), area(values[6])])
        for key, (number, size) in self.physical_rows().items():
            totals[3] += number
            totals[4] += size
            rows.append([key, "0", "-", "-", count(number), area(size), "-", "0", "0.0"])
        rows.append(["total", count(totals[0]), count(totals[1]), area(totals[2]), count(totals[3]),
                     area(totals[4]), "-", count(totals[5]), area(totals[6])])
        # check both totals against the cells
        self.check_total("area by unit, synthesis", totals[2] + sum(synth[4].values()),
                         self.synth.masters)
        self.check_total("area by unit, final layout", totals[4] + totals[6], self.placed)
        if totals[3] + totals[5] != len(self.placed):
            fail(f"area by unit: {totals[3] + totals[5]} cells in the rows, {len(self.placed)} placed")
        self.write(table(["Unit", "Flops", "Synth cells", "Synth area", "Final cells", "Final area",
                          "Added area", "Macros", "Macro area"], rows))
        width = self.final_view.shared_width
        several = sum(number for units_reached, number in width.items() if units_reached > 2)
        self.write(f"Of the {count(sum(width.values()))} shared cells of the final layout, "
                   f"{count(width[2])} reach two units and {count(several)} reach more "
                   f"(at most {max(width) if width else 0}).\n")

    def area_by_domain(self):
        specials = ["several domains", "output ports", "unreached"]
        rows = []
        totals = [0] * 9
        synth_view, final_view = self.synth_view, self.final_view
        synth_cells = Counter()
        synth_area = defaultdict(float)
        for name, master in self.synth.masters.items():
            if self.synth.kinds[name] != "macro":
                synth_cells[synth_view.cell_domain[name]] += 1
                synth_area[synth_view.cell_domain[name]] += self.library.area(master)
        final_cells = Counter()
        final_area = defaultdict(float)
        tree_cells = Counter()
        tree_area = defaultdict(float)
        flops = Counter()
        gated = Counter()
        gates = Counter()
        macros = Counter()
        for name, master in self.final.masters.items():
            domain = final_view.cell_domain[name]
            kind = self.final.kinds[name]
            if kind == "macro":
                macros[domain] += 1
                continue
            final_cells[domain] += 1
            final_area[domain] += self.library.area(master)
            if name in final_view.clock_cells:
                tree_cells[domain] += 1
                tree_area[domain] += self.library.area(master)
            if kind == "register":
                flops[domain] += 1
                gated[domain] += name in final_view.gate_of
            if kind == "gate":
                gates[domain] += 1
        domains = sorted((key for key in final_cells if key not in specials), key=lambda key: -final_area[key])
        for key in domains + specials:
            values = [flops[key], gated[key], gates[key], macros[key], synth_cells[key], synth_area[key],
                      final_cells[key], final_area[key], tree_area[key]]
            totals = [a + b for a, b in zip(totals, values)]
            rows.append([key, count(values[0]), count(values[1]), count(values[2]), count(values[3]),
                         count(values[4]), area(values[5]), count(values[6]), area(values[7]),
                         count(tree_cells[key]), area(values[8])])
        rows.append(["total", count(totals[0]), count(totals[1]), count(totals[2]), count(totals[3]),
                     count(totals[4]), area(totals[5]), count(totals[6]), area(totals[7]),
                     count(sum(tree_cells.values())), area(totals[8])])
        self.write(heading("Area by clock domain"))
        self.write(
            "A flop, clock gate or macro is in the domain of the clock port that its clock pin traces "
            "back to, through buffers, inverters and clock gates (GCLK to CLK). Other cells follow the "
            "same backward walk as the units, with the domains in place of the units. The clock network "
            "(tree buffers and clock gates) counts in the domain that it carries, and the last two "
            "columns give its part. "
            "Fillers, decaps and taps are left out, and so are the macros' areas.\n")
        self.write(table(["Domain", "Flops", "Gated flops", "Gates", "Macros", "Synth cells", "Synth area",
                          "Final cells", "Final area", "Tree cells", "Tree area"], rows))
        fates = ", ".join(f"{fate} {count(number)}" for fate, number in sorted(self.fates.items()))
        self.write(f"Each of the {count(self.chained)} flops on the {len(self.chains)} scan chains of "
                   "scan_chains.txt is in the domain of its chain, and each clock's sink count in "
                   "clocks.log equals its registers and macros here. The register report of synthesis "
                   f"gives the fates {fates}, and every kept register is a flop of the netlist.\n")

    # cells beyond synthesis

    def placed_kind(self, name, master, first):
        kind = self.library.kind(master)
        if kind == "physical":
            if master.startswith("FILLER"):
                return "fillers"
            if master.startswith("DECAP"):
                return "decaps"
            if name.startswith("PHY_EDGE_ROW"):
                return "endcaps"
            if name.startswith("TAP_TAPCELL_ROW"):
                return "taps"
            return "other"
        synth = self.synth.masters.get(name)
        if synth == master:
            return "synthesized, as synthesized"
        if synth is not None:
            if kind == "register":
                return "synthesized flops, as scan flops" if master.startswith("SDF") and not synth.startswith("SDF") \
                    else "synthesized flops, resized"
            return "synthesized, resized or Vt-swapped"
        if master.startswith("TIE"):
            return "ties"
        if kind == "gate":
            return "clock gates"
        patterns = [
            (r"input\d+", "port buffers, inputs"),
            (r"output\d+", "port buffers, outputs"),
            (r"scan_in_buffer_\d+_\d+", "scan input buffers"),
            (r"scan_out_buffer_\d+", "scan output buffers"),
            (r"load_slew\d+", "slew and load repair"),
            (r"rebuffer\d+", "placement buffering" if first[name] == "3_place" else "setup repair, buffers"),
            (r"remap\d+", "setup repair, rebuilt logic"),
            (r"hold\d+", "hold repair"),
            (r"port_hold\d*", "port hold buffers"),
            (r"port_delay\d*", "port delay buffers"),
            (r"clkbuf_\S+", "clock-tree buffers"),
            (r"clk_\w+_root\d*", "clock root buffer"),
            (r"sram_clock_buffer_\d+", "SRAM clock buffers"),
            (r"clk_\w+_tree\d*", "clock port buffers"),
        ]
        for pattern, label in patterns:
            if re.fullmatch(pattern, name):
                return label
        return "other"

    def placed_kinds(self):
        kinds = ["synthesized, as synthesized", "synthesized flops, as scan flops", "synthesized flops, resized",
                 "synthesized, resized or Vt-swapped", "endcaps", "taps", "ties", "port buffers, inputs",
                 "port buffers, outputs", "scan input buffers", "scan output buffers", "placement buffering",
                 "slew and load repair", "clock-tree buffers", "clock root buffer", "SRAM clock buffers",
                 "clock port buffers", "clock gates", "setup repair, buffers", "setup repair, rebuilt logic", "hold repair",
                 "port hold buffers", "port delay buffers", "fillers", "decaps", "other"]
        always = {"endcaps", "taps", "ties", "port buffers, inputs", "port buffers, outputs", "scan input buffers",
                  "clock-tree buffers", "clock gates", "setup repair, buffers", "hold repair", "fillers",
                  "decaps", "other"}
        # count every stage's components by kind
        first = {}
        counts = {stage: Counter() for stage in STAGES}
        kind_of = {}
        examples = defaultdict(list)
        for stage in STAGES:
            for name, master in self.stages[stage].items():
                first.setdefault(name, stage)
                kind = self.placed_kind(name, master, first)
                counts[stage][kind] += 1
                if stage == "6_final":
                    kind_of[name] = kind
                if kind == "other" and len(examples[stage]) < 3:
                    examples[stage].append(f"{name} ({master})")
        final_area = defaultdict(float)
        for name, master in self.placed.items():
            final_area[kind_of[name]] += self.library.area(master)
        unknown = {kind for stage in STAGES for kind in counts[stage]} - set(kinds)
        if unknown:
            fail(f"placed kinds without a row: {sorted(unknown)}")
        rows = []
        for kind in kinds:
            if kind not in always and not any(counts[stage][kind] for stage in STAGES):
                continue
            rows.append([kind] + [count(counts[stage][kind]) for stage in STAGES] + [area(final_area[kind])])
        rows.append(["total"] + [count(sum(counts[stage].values())) for stage in STAGES]
                    + [area(sum(final_area.values()))])
        for stage in STAGES:
            if sum(counts[stage].values()) != len(self.stages[stage]):
                fail(f"{stage}.def: the kinds add up to {sum(counts[stage].values())} of {len(self.stages[stage])} cells")
        gone = []
        for stage in STAGES:
            names = self.stages[stage]
            gone.append(count(sum(1 for name in self.synth.masters if name not in names)))
        synth_gates = sum(1 for kind in self.synth.kinds.values() if kind == "gate")
        self.write(heading("Cells placed beyond synthesis"))
        self.write(
            "Each column counts the components of that stage's DEF by kind, from the instance names "
            "that the flow gives (hold, rebuffer, remap, clkbuf, input, output, TAP_TAPCELL_ROW, "
            "PHY_EDGE_ROW and those of the project's scripts) and the cell. A synthesized instance "
            "keeps its name, so it is counted as synthesized, with or without a new cell. Buffers named "
            "rebuffer that first appear at 3_place come from the timing-driven global placement's "
            "design repair, and those that appear later from setup repair. Ties take the name of their "
            f"load. The {count(synth_gates)} clock gates of synthesis keep their names, so the clock gates "
            "row counts only gates that the flow adds. The last column is the area in 6_final.\n")
        self.write(table(["Kind"] + STAGES + ["Final area"], rows))
        self.write("Synthesized cells no longer placed: "
                   + ", ".join(f"{stage} {number}" for stage, number in zip(STAGES, gone)) + ".\n")
        others = [f"{stage}: {', '.join(found)}" for stage, found in examples.items() if found]
        if others:
            self.write("Unrecognised names, for example " + "; ".join(others) + ".\n")
        self.hold_tables(first)
        self.write("Repair lines of the stage logs, as read:\n")
        self.write("::\n")
        for name in STAGE_LOGS:
            for message, values, line in self.logs[name]:
                self.write(f"   {name}: {line}")
        self.write("")

    def hold_tables(self, first):
        log_stage = {"4_1_cts": "4_cts", "5_1_grt": "5_1_grt", "5_2_route": "5_route"}
        logged = Counter()
        for name, stage in log_stage.items():
            for message, values, line in self.logs[name]:
                if message == "RSZ-0032":
                    logged[stage] += int(values[0])
        rows = []
        previous = set()
        for stage in STAGES:
            holds = {name for name in self.stages[stage] if re.fullmatch(r"hold\d+", name)}
            ports = sum(1 for name in self.stages[stage] if re.fullmatch(r"port_(hold|delay)\d*", name))
            if stage not in log_stage.values():
                log = "-"
            else:
                log = count(logged[stage]) if stage in logged else "no line"
            rows.append([stage, count(len(holds)), count(len(holds - previous)), count(len(previous - holds)),
                         log, count(ports)])
            previous = holds
        self.write("Hold buffers (named hold) at each stage. The repair after detailed routing is part of "
                   "5_route. The log column sums the stage log's RSZ-0032 lines, and the port hold and "
                   "delay buffers come from the post-CTS script.\n")
        self.write(table(["Stage", "Hold buffers", "Added", "Removed", "Log", "Port hold and delay"], rows))
        # follow each hold buffer forward to its loads
        endings = Counter()
        netlist = self.final
        for name in netlist.masters:
            if not re.fullmatch(r"hold\d+|port_(hold|delay)\d*", name):
                continue
            ends = set()
            stack = [net for pin, net in netlist.outputs_of(name)]
            seen = set()
            while stack:
                net = stack.pop()
                for instance, pin in netlist.loads.get(net, []):
                    if instance is None:
                        ends.add("output port")
                        continue
                    kind = netlist.kinds[instance]
                    master = netlist.masters[instance]
                    if kind == "logic" and BUFFER.match(master) and instance not in seen:
                        seen.add(instance)
                        stack.extend(net for output, net in netlist.outputs_of(instance))
                    elif kind == "register":
                        ends.add(f"flop {pin}")
                    elif kind == "gate":
                        ends.add(f"clock gate {pin}")
                    elif kind == "macro":
                        ends.add("macro input")
                    elif kind == "logic":
                        ends.add("logic")
            endings[(first[name] if re.fullmatch(r"hold\d+", name) else "port buffers",
                     " and ".join(sorted(ends)) or "nothing")] += 1
        kinds = sorted({ending for stage, ending in endings}, key=lambda ending: -sum(
            number for (stage, other), number in endings.items() if other == ending))
        columns = ["4_cts", "5_1_grt", "5_route", "port buffers"]
        rows = [[ending] + [count(endings[(column, ending)]) for column in columns]
                + [count(sum(endings[(column, ending)] for column in columns))] for ending in kinds]
        rows.append(["total"] + [count(sum(number for (stage, ending), number in endings.items() if stage == column))
                                 for column in columns] + [count(sum(endings.values()))])
        self.write("What the hold buffers of 6_final lead to, through further buffers, by the stage that "
                   "added them (the port hold and delay buffers apart).\n")
        self.write(table(["Load", "4_cts", "5_1_grt", "5_route", "Port buffers", "All"], rows))

    # power

    def power_tables(self):
        groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        unit_power = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        unit_macros = defaultdict(float)
        macro_counts = Counter()
        for name, (master, values) in self.power.items():
            kind = self.library.kind(master)
            if self.groups.get(name) == "clock":
                group = "clock network"
            elif kind == "macro":
                group = "macros"
                macro_counts[master] += 1
                unit_macros[self.final_view.unit[name]] += values[3]
            elif self.groups.get(name) == "sequential":
                group = "registers"
            elif kind == "physical":
                group = "fillers, decaps and taps"
            else:
                group = "logic"
            unit = self.final_view.unit.get(name, "fillers, decaps and taps")
            for row in (groups[group], unit_power[unit]):
                row[0] += 1
                for index in range(3):
                    row[index + 1] += values[index]
        total = [sum(values[index] for master, values in self.power.values()) for index in range(4)]
        grand = sum(total[:3])
        if not close(total[3], grand, 1e-3, 1e-6):
            fail(f"instances.tsv: the total column adds up to {total[3]} W, the parts to {grand} W")

        def rows_of(table_rows, order, extra=None):
            rows = []
            for key in order:
                number, internal, switching, leakage = table_rows[key]
                rows.append([key, count(number), milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                             milliwatts(internal + switching + leakage),
                             percent(internal + switching + leakage, grand)])
                if extra is not None:
                    rows[-1].append(milliwatts(extra[key]))
            sums = [sum(table_rows[key][index] for key in order) for index in range(4)]
            if not close(sum(sums[1:]), grand, 1e-3, 1e-6) or sums[0] != len(self.power):
                fail(f"power rows add up to {sum(sums[1:])} W over {sums[0]} instances, "
                     f"instances.tsv to {grand} W over {len(self.power)}")
            rows.append(["total", count(sums[0]), milliwatts(sums[1]), milliwatts(sums[2]), milliwatts(sums[3]),
                         milliwatts(sum(sums[1:])), "100.0"])
            if extra is not None:
                rows[-1].append(milliwatts(sum(extra.values())))
            return rows

        header = ["Group", "Instances", "Internal", "Switching", "Leakage", "Total", "Share %"]
        self.write(heading("Power by group"))
        self.write("The clock network is what clocks.log lists as GROUP clock (the tree's buffers and the "
                   "clock gates), the registers are the flops of GROUP sequential, and the macros are "
                   "the eight SRAMs' own rows. Every value is the sum of the rows of instances.tsv.\n")
        order = ["clock network", "registers", "logic", "macros", "fillers, decaps and taps"]
        self.write(table(header, rows_of(groups, order)))
        # add the fixed macro power of the limits
        fixed = 0.0
        parts = []
        for master, number in sorted(macro_counts.items()):
            if master not in self.macro_mw:
                fail(f"{self.limits}: no macro_mw for {master}")
            fixed += number * self.macro_mw[master] * 1e-3
            parts.append(f"{number} {master} at {self.macro_mw[master]} mW")
        figures = self.figures
        total_w = grand + fixed
        if not close(figures["power_mw"] * 1e-3, total_w, 1e-3, 1e-6):
            fail(f"report.json power_mw {figures['power_mw']:.6f} mW is not the instances' "
                 f"{grand * 1e3:.6f} mW plus the fixed macro power {fixed * 1e3:.6f} mW")
        self.write(f"Sign-off adds a fixed macro power from mcrs.limits.toml ([power] macro_mw) on top of "
                   f"the instances' own, {' and '.join(parts)}, {milliwatts(fixed)} mW in all. "
                   "report.json figures against this breakdown:\n")
        comparisons = [
            ("power_mw", total_w, "all instances and the fixed macro power"),
            ("internal_power_mw", total[0], "internal of all instances"),
            ("switching_power_mw", total[1], "switching of all instances"),
            ("leakage_power_mw", total[2], "leakage of all instances"),
            ("clock_power_mw", sum(groups["clock network"][1:]), "clock network"),
            ("sequential_power_mw", sum(groups["registers"][1:]), "registers"),
            ("combinational_power_mw", sum(groups["logic"][1:]) + sum(groups["fillers, decaps and taps"][1:]),
             "logic, fillers, decaps and taps"),
            ("macro_power_mw", sum(groups["macros"][1:]) + fixed, "macros and the fixed macro power"),
        ]
        rows = [[name, f"{figures[name]:.3f}", milliwatts(value), f"{figures[name] - value * 1e3:+.3f}", what]
                for name, value, what in comparisons]
        self.write(table(["Figure", "report.json", "Breakdown", "Difference", "Breakdown of"], rows))
        self.write(heading("Power by unit"))
        self.write("Each instance counts in its unit of the final layout, as in the area table. The last "
                   "column is the part of the total that the unit's macros draw, without the fixed macro "
                   "power.\n")
        order = sorted(unit_power, key=lambda key: -sum(unit_power[key][1:]))
        self.write(table(["Unit"] + header[1:] + ["Macros"], rows_of(unit_power, order, unit_macros)))

    # clock gating

    def pin_activity(self, instance, pin):
        name = f"{instance}.{pin}"
        if name not in self.activity:
            fail(f"activity.tcl has no activity for {name}")
        return self.activity[name]

    def clock_rate(self, domain):
        if domain not in self.activity:
            fail(f"activity.tcl has no activity for the clock port {domain}")
        return self.activity[domain][0]

    def gating(self):
        netlist = self.final
        view = self.final_view
        registers = [name for name, kind in netlist.kinds.items() if kind == "register"]
        behind = defaultdict(list)
        for name in registers:
            if name in view.gate_of:
                behind[view.gate_of[name]].append(name)
        # collect the clock buffers below each gate
        below = defaultdict(set)
        for name in registers:
            gate = view.gate_of.get(name)
            net = netlist.net_of[name]["CLK"]
            while gate is not None:
                cell = netlist.driver[net][0]
                if cell == gate:
                    break
                below[gate].add(cell)
                net = netlist.inputs_of(cell)[0][1]

        def power_of(names):
            return sum(self.power[name][1][3] for name in names)

        gated = sum(len(flops) for flops in behind.values())
        self.write(heading("Clock gating"))
        self.write(f"{count(gated)} of {count(len(registers))} flops ({percent(gated, len(registers))} %) "
                   f"are clocked through one of the {sum(1 for kind in netlist.kinds.values() if kind == 'gate')} "
                   "clock gates. Gates whose names differ only in their indices form one group. The enable "
                   "duty is the share of the workload with ENA high, from activity.tcl, and the pulses "
                   "passed are GCLK toggles over CLK toggles. The power behind a gate adds the gate, the "
                   "clock buffers below it and its flops.\n")
        groups = defaultdict(list)
        for gate in netlist.masters:
            if netlist.kinds[gate] == "gate":
                groups[group_name(gate)].append(gate)
        rows = []
        for key in sorted(groups, key=lambda key: -sum(len(behind[gate]) for gate in groups[key])):
            gates = groups[key]
            duties = [self.pin_activity(gate, "ENA")[1] for gate in gates]
            passed = [self.pin_activity(gate, "GCLK")[0] / self.pin_activity(gate, "CLK")[0]
                      if self.pin_activity(gate, "CLK")[0] > 0 else 0.0 for gate in gates]
            domains = {view.domain[gate] for gate in gates}
            names = set(gates)
            for gate in gates:
                names |= below[gate] | set(behind[gate])
            rows.append([key, count(len(gates)), count(sum(len(behind[gate]) for gate in gates)),
                         domains.pop() if len(domains) == 1 else "several",
                         f"{sum(duties) / len(duties):.4f}", f"{min(duties):.4f}", f"{max(duties):.4f}",
                         f"{sum(passed) / len(passed):.4f}", milliwatts(power_of(names))])
        self.write(table(["Gate group", "Gates", "Flops", "Domain", "Duty mean", "Duty min", "Duty max",
                          "Pulses passed", "Power behind"], rows))
        # rank the ungated registers by power
        ungated = [name for name in registers if name not in view.gate_of]
        flop_groups = defaultdict(list)
        for name in ungated:
            flop_groups[group_name(name)].append(name)
        order = sorted(flop_groups, key=lambda key: -power_of(flop_groups[key]))
        shown = 15
        rows = []
        for key in order[:shown]:
            flops = flop_groups[key]
            domains = {view.domain[name] for name in flops}
            changes = []
            for name in flops:
                output = netlist.outputs_of(name)[0][0]
                cycles = self.clock_rate(view.domain[name]) / 2
                changes.append(self.pin_activity(name, output)[0] / cycles if cycles > 0 else 0.0)
            enabled = sum(1 for name in flops if re.search(r"\$_[A-Z]*DFF[A-Z]*E_", name))
            rows.append([key, domains.pop() if len(domains) == 1 else "several", count(len(flops)), count(enabled),
                         f"{1000 * sum(changes) / len(changes):.2f}", milliwatts(power_of(flops))])
        rest = [name for key in order[shown:] for name in flop_groups[key]]
        rows.append([f"other {len(order) - shown} groups", "-", count(len(rest)), "-", "-", milliwatts(power_of(rest))])
        rows.append(["all ungated flops", "-", count(len(ungated)), "-", "-", milliwatts(power_of(ungated))])
        self.write(f"Ungated flops by register ({count(len(order))} registers, the {shown} largest by power). "
                   "A register's flops share its name without the indices. The enable column counts the "
                   "flops whose synthesized name marks an enable ($_DFFE, $_SDFFE), and the changes per "
                   "1,000 cycles are output toggles per 1,000 clock cycles of the workload, averaged over the flops.\n")
        self.write(table(["Register", "Domain", "Flops", "With enable", "Changes per 1k cycles", "Power"], rows))

    # threshold voltage

    def vt_mix(self):
        def vt_of(master):
            if self.library.kind(master) == "macro":
                return "macros"
            found = VT_SUFFIX.search(master)
            if not found:
                fail(f"cell {master} has no Vt suffix")
            return found.group(1)

        synth = defaultdict(lambda: [0, 0.0])
        for name, master in self.synth.masters.items():
            row = synth[vt_of(master)]
            row[0] += 1
            row[1] += self.library.area(master)
        final = defaultdict(lambda: [0, 0.0, 0.0])
        physical = [0, 0.0, 0.0]
        for name, master in self.placed.items():
            leakage = self.power[name][1][2]
            row = physical if self.library.kind(master) == "physical" else final[vt_of(master)]
            row[0] += 1
            row[1] += self.library.area(master)
            row[2] += leakage
        leakage = sum(row[2] for row in final.values()) + physical[2]
        rows = []
        for key in ["L", "SL", "R", "macros"]:
            rows.append([key, count(synth[key][0]), area(synth[key][1]), percent(synth[key][1], sum(
                row[1] for vt, row in synth.items() if vt != "macros")) if key != "macros" else "-",
                count(final[key][0]), area(final[key][1]), percent(final[key][1], sum(
                    row[1] for vt, row in final.items() if vt != "macros")) if key != "macros" else "-",
                milliwatts(final[key][2]), percent(final[key][2], leakage)])
        self.write(heading("Threshold voltage mix"))
        self.write("Cells by the suffix of their name (_ASAP7_75t_L, _SL, _R). The area shares leave the "
                   f"macros out. Fillers, decaps and taps are left out of the final columns "
                   f"({count(physical[0])} cells, {area(physical[1])} um2, {milliwatts(physical[2])} mW "
                   "of leakage).\n")
        self.write(table(["Vt", "Synth cells", "Synth area", "Area %", "Final cells", "Final area", "Area %",
                          "Leakage", "Leakage %"], rows))


def main():
    parser = argparse.ArgumentParser(description="Area and power breakdown of a built block, as reStructuredText")
    parser.add_argument("build", help="build folder (synth/, layout/, signoff/)")
    parser.add_argument("signoff", nargs="?", help="sign-off run folder (default BUILD/signoff/mcrs)")
    parser.add_argument("--lef-dir", help="folder of the cell and SRAM LEFs (default $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--limits", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                         "signoff", "mcrs.limits.toml"),
                        help="sign-off limits with the fixed macro power")
    parser.add_argument("--output", help="file for the tables (default standard output)")
    arguments = parser.parse_args()
    try:
        lef_dir = arguments.lef_dir
        if lef_dir is None:
            if not os.environ.get("FLOW_HOME"):
                fail("FLOW_HOME is not set and no --lef-dir given")
            lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        signoff = arguments.signoff or os.path.join(arguments.build, "signoff", "mcrs")
        if not os.path.isdir(signoff):
            fail(f"missing sign-off run folder {signoff}")
        text = Report(arguments.build, signoff, lef_dir, arguments.limits).run()
    except Failure as failure:
        print(f"FAIL  breakdown: {failure}", file=sys.stderr)
        return 1
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
        progress(f"wrote {arguments.output}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
