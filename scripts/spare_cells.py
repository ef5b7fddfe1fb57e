#!/usr/bin/env python3
# Spare cell clusters

import argparse
import hashlib
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_targets  # noqa: E402
import metal_connections  # noqa: E402
import pin_offsets  # noqa: E402

KIT = "_ASAP7_75t_L"
GATE_INPUTS = {
    "inverter_0": ("INVx1", ("A",)), "inverter_1": ("INVx1", ("A",)),
    "buffer_0": ("BUFx2", ("A",)), "buffer_1": ("BUFx2", ("A",)),
    "nand_0": ("NAND2xp33", ("A", "B")), "nand_1": ("NAND2xp33", ("A", "B")),
    "nor_0": ("NOR2xp33", ("A", "B")), "nor_1": ("NOR2xp33", ("A", "B")),
    "aoi": ("AOI21xp33", ("A1", "A2", "B")), "oai": ("OAI21xp33", ("A1", "A2", "B")),
    "xor": ("XOR2xp5", ("A", "B")), "mux": ("AO22x1", ("A1", "A2", "B1", "B2")),
}
MASTERS = {role: cell + KIT for role, (cell, _) in GATE_INPUTS.items()}
MASTERS.update({"clock_gate": "ICGx1" + KIT, "flop_0": "SDFHx1" + KIT, "flop_1": "SDFHx1" + KIT,
                "tie_high": "TIEHIx1" + KIT, "tie_low": "TIELOx1" + KIT})
SPARE = re.compile(r"^spare_(\d+)_(.+)$")
ITEMS = ("share", "complete", "reach", "gates", "ties", "clock_gates", "flops", "places")
CONNECTION_ITEMS = ("connections", "free_share", "free_reach")

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BLOCK = re.compile(r"^(collide_tile$|fakeregfile_)")
REGISTER = re.compile(r"^(SDFH|SDFL|DFF|DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
INVERTER = re.compile(r"^(INV|CKINV)")
# Repair puts inverter pairs into the scan paths as well as buffers, so both
# are passed and the inverters counted
SCAN_BUFFER = re.compile(r"^(BUF|HB|INV)")
ENABLE_BUFFER = re.compile(r"^(BUF|INV)")
CLOCK_PORTS = ("core_clk", "fabric_clk")
SCAN_ENABLE = "scan_en"


class SpareError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Library:
    def __init__(self, paths):
        self.sizes = check_targets.lef_sizes(paths)
        self.pins = {}
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
                directions = {}
                for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M):
                    direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                    if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                        continue
                    directions[plain(pin.group(1))] = direction.group(1) if direction else "INPUT"
                self.pins[macro.group(1)] = directions

    def size(self, master):
        if master not in self.sizes:
            raise SpareError(f"no LEF size for {master}")
        return self.sizes[master]

    def direction(self, master, pin):
        if master not in self.pins:
            raise SpareError(f"no LEF macro {master}")
        if pin not in self.pins[master]:
            raise SpareError(f"{master} has no pin {pin} in the LEF")
        return self.pins[master][pin]

    def inputs(self, master):
        if master not in self.pins:
            raise SpareError(f"no LEF macro {master}")
        return [pin for pin, direction in self.pins[master].items() if direction == "INPUT"]

    def outputs(self, master):
        if master not in self.pins:
            raise SpareError(f"no LEF macro {master}")
        return [pin for pin, direction in self.pins[master].items() if direction == "OUTPUT"]


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status, self.x, self.y, self.orient = name, master, status, x, y, orient


PROPERTY = re.compile(r"^(?:SOURCE \w+|WEIGHT \d+|REGION \S+|HALO(?: SOFT)? -?\d+ -?\d+ -?\d+ -?\d+|"
                      r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)|(UNPLACED))$")
PIN_PROPERTY = re.compile(r"\+ (?:NET \S+|SPECIAL|DIRECTION \w+|USE \w+|PORT|"
                          r"LAYER \S+ (?:MASK \d+ )?(?:SPACING \d+ |DESIGNRULEWIDTH \d+ )?\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)|"
                          r"(?:FIXED|PLACED|COVER) \( -?\d+ -?\d+ \) \w+)(?= |$)")
NET_HEAD = re.compile(r"^[ \t]*- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*(?=[+;])", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        with open(path) as handle:
            text = handle.read()
        self.sha = hashlib.sha256(text.encode()).hexdigest()[:16]
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        if not design:
            raise SpareError(f"{path} has no DESIGN line")
        self.design = design.group(1)
        try:
            self.units = pin_offsets.def_units(text)
            self.die = tuple(value / self.units for value in pin_offsets.die_area(text))
            self._read_components(*pin_offsets.section(text, "COMPONENTS"))
            self._read_pins(*pin_offsets.section(text, "PINS"))
            self._read_nets(*pin_offsets.section(text, "NETS"))
        except pin_offsets.PinError as error:
            raise SpareError(f"{path}: {error}") from error

    def _read_components(self, count, body):
        self.components = {}
        entries = re.findall(r"^\s*- (\S+) (\S+)((?:\s+\+[^;]*)?)\s*;", body, re.M)
        starts = len(re.findall(r"^\s*- ", body, re.M))
        if not count == starts == len(entries):
            raise SpareError(f"{self.path}: COMPONENTS announces {count}, {starts} entries, {len(entries)} read")
        for name, master, rest in entries:
            status, x, y, orient = None, None, None, None
            for part in re.split(r"\s*\+\s+", rest.strip())[1:]:
                match = PROPERTY.match(" ".join(part.split()))
                if not match:
                    raise SpareError(f"{self.path}: component {name} has an unknown property '+ {part.strip()}'")
                if match.group(1):
                    status, x, y, orient = match.group(1), int(match.group(2)) / self.units, \
                        int(match.group(3)) / self.units, match.group(4)
                elif match.group(5):
                    status = "UNPLACED"
            name = plain(name)
            if name in self.components:
                raise SpareError(f"{self.path}: component {name} appears twice")
            self.components[name] = Component(name, master, status or "UNPLACED", x, y, orient)

    def _read_pins(self, count, body):
        self.ports = {}
        entries = re.split(r"\n\s*- ", "\n" + body)[1:]
        if len(entries) != count:
            raise SpareError(f"{self.path}: PINS announces {count}, {len(entries)} read")
        for entry in entries:
            name = entry.split()[0]
            direction = re.search(r"\+ DIRECTION (\w+)", entry)
            rest = PIN_PROPERTY.sub("", " ".join(entry.split()[1:])).strip(" ;")
            if not direction or rest:
                raise SpareError(f"{self.path}: pin {name} has no direction or an unknown part '{rest[:60]}'")
            self.ports[plain(name)] = direction.group(1)

    def _read_nets(self, count, body):
        self.nets = {}
        self.pin_net = {}
        heads = NET_HEAD.findall(body)
        starts = len(re.findall(r"^\s*- ", body, re.M))
        if not count == starts == len(heads):
            raise SpareError(f"{self.path}: NETS announces {count}, {starts} entries, {len(heads)} read")
        for name, connections in heads:
            name = plain(name)
            pins = [(plain(instance), plain(pin)) for instance, pin in CONNECTION.findall(connections)]
            if name in self.nets:
                raise SpareError(f"{self.path}: net {name} appears twice")
            self.nets[name] = pins
            for pin in pins:
                if pin in self.pin_net:
                    raise SpareError(f"{self.path}: {pin[0]}/{pin[1]} is on {self.pin_net[pin]} and {name}")
                self.pin_net[pin] = name

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def master(self, instance):
        return self.components[instance].master

    # Split a net into its drivers and loads
    def ends(self, net):
        drivers, loads = [], []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                direction = self.ports.get(pin)
                if direction is None:
                    raise SpareError(f"net {net} names the unknown port {pin}")
                (drivers if direction == "INPUT" else loads).append((instance, pin))
                continue
            if instance not in self.components:
                raise SpareError(f"net {net} names the unknown instance {instance}")
            direction = self.library.direction(self.master(instance), pin)
            (drivers if direction == "OUTPUT" else loads).append((instance, pin))
        return drivers, loads

    def box(self, instance):
        component = self.components[instance]
        if component.x is None:
            raise SpareError(f"{instance} is not placed")
        width, height = self.library.size(component.master)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def centre(self, instance):
        x0, y0, x1, y1 = self.box(instance)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    # Follow a net back through cells that pass their one input on, to the first
    # driver that is not passed; gates are passed from GCLK to CLK
    def trace(self, net, through):
        path = []
        while True:
            if net is None:
                return None, path, "an open input" if not path else f"{path[-1]} has an open input"
            drivers = self.ends(net)[0]
            if len(drivers) != 1:
                return None, path, f"{net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN" or not through(self.master(instance)):
                return drivers[0], path, None
            if len(path) > 200:
                return None, path, f"{net} is more than 200 cells from its source"
            path.append(instance)
            master = self.master(instance)
            inputs = ["CLK"] if CLOCK_GATE.match(master) else self.library.inputs(master)
            if len(inputs) != 1:
                return None, path, f"{instance} ({master}) has {len(inputs)} inputs"
            net = self.net(instance, inputs[0])

    def inversions(self, path):
        return sum(1 for instance in path if INVERTER.match(self.master(instance)))

    # Name the port at the root of a net, or what stops the walk
    def root(self, net, through, even=False):
        driver, path, problem = self.trace(net, through)
        if driver is None:
            return None, problem
        if driver[0] != "PIN":
            return None, f"driven by {driver[0]}/{driver[1]} ({self.master(driver[0])})"
        if even and self.inversions(path) % 2:
            return None, f"{driver[1]} inverted by {self.inversions(path)} inverters"
        return driver[1], None

    def domain(self, net):
        return self.root(net, lambda master: CLOCK_BUFFER.match(master) or CLOCK_GATE.match(master))


def is_logic(master):
    return not PHYSICAL.match(master) and not BLOCK.match(master)


def clusters_of(layout):
    clusters = {}
    strays = []
    for name in layout.components:
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
        elif name.startswith("spare_"):
            strays.append(name)
    return clusters, strays


def cluster_box(layout, members):
    boxes = [layout.box(name) for name in members.values()]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def incomplete(layout, number, members):
    faults = []
    for role, master in MASTERS.items():
        name = f"spare_{number}_{role}"
        if role not in members:
            faults.append(f"{name} is missing")
            continue
        component = layout.components[name]
        if component.master != master:
            faults.append(f"{name} is {component.master}, not {master}")
        if component.status != "FIXED":
            faults.append(f"{name} is {component.status}, not FIXED")
    faults.extend(f"spare_{number}_{role} is no role of a cluster" for role in sorted(set(members) - set(MASTERS)))
    return faults


def open_output(layout, instance, pin):
    net = layout.net(instance, pin)
    if net is None or layout.nets[net] == [(instance, pin)]:
        return None
    return f"{instance} {pin} on {net}"


# Compare a cell's pins with the roles' table. Pins of a connection list
# (instance, pin: net after) are left to the list's own item.
def cluster_findings(layout, number, members, listed=None):
    findings = {"gates": [], "ties": [], "clock_gates": [], "flops": []}
    prefix = f"spare_{number}"
    high, low, clock = f"{prefix}_high", f"{prefix}_low", f"{prefix}_clock"
    listed = listed or {}

    def free(instance, pin):
        return (instance, pin) not in listed

    def present(item, role):
        if role not in members or layout.master(members[role]) != MASTERS[role]:
            findings[item].append(f"{prefix}_{role} is missing or of another master")
            return None
        return members[role]

    def unexpected(item, instance, expected):
        for pin in layout.library.pins[layout.master(instance)]:
            net = layout.net(instance, pin)
            if pin not in expected and free(instance, pin) and net is not None and layout.nets[net] != [(instance, pin)]:
                findings[item].append(f"{instance} {pin} on {net}")

    # Read the tie nets
    tie_nets = {}
    for role, pin, name in (("tie_high", "H", high), ("tie_low", "L", low)):
        tie = present("ties", role)
        if tie is None:
            continue
        net = layout.net(tie, pin)
        if net != name and free(tie, pin):
            findings["ties"].append(f"{tie} {pin} on {net or 'no net'}, not {name}")
        if net is None:
            continue
        tie_nets[net] = tie
        drivers, loads = layout.ends(net)
        if drivers != [(tie, pin)]:
            findings["ties"].append(f"{net} has drivers {', '.join(f'{i}/{p}' for i, p in drivers)}")
        strangers = [f"{i}/{p}" for i, p in loads if (i == "PIN" or not i.startswith(prefix + "_")
                     or SPARE.match(i).group(2) not in MASTERS) and listed.get((i, p)) != net]
        if strangers:
            findings["ties"].append(f"{net} loads {', '.join(strangers[:4])}"
                                    + (f" and {len(strangers) - 4} more" if len(strangers) > 4 else ""))
        if not loads:
            findings["ties"].append(f"{net} loads nothing")

    # Check the gates
    for role, (_, inputs) in GATE_INPUTS.items():
        gate = present("gates", role)
        if gate is None:
            continue
        for pin in inputs:
            net = layout.net(gate, pin)
            if free(gate, pin) and (net is None or net not in tie_nets):
                findings["gates"].append(f"{gate} {pin} on {net or 'no net'}, not a tie net of cluster {number}")
        output = open_output(layout, gate, "Y") if free(gate, "Y") else None
        if output:
            findings["gates"].append(output + ", not open")
        unexpected("gates", gate, inputs + ("Y",))

    # Check the clock gate
    gate = present("clock_gates", "clock_gate")
    flops = [present("flops", role) for role in ("flop_0", "flop_1")]
    if gate is not None:
        # An odd count of inverters would clock the spare flops on the falling
        # edge, so the branch must pass the clock through in phase
        port, problem = layout.root(layout.net(gate, "CLK"), lambda master: CLOCK_BUFFER.match(master), even=True)
        if port not in CLOCK_PORTS and free(gate, "CLK"):
            findings["clock_gates"].append(f"{gate} CLK on {layout.net(gate, 'CLK') or 'no net'} is no ungated clock, "
                                           + (problem or f"it comes from port {port}"))
        if layout.net(gate, "ENA") != high and free(gate, "ENA"):
            findings["clock_gates"].append(f"{gate} ENA on {layout.net(gate, 'ENA') or 'no net'}, not {high}")
        port, problem = layout.root(layout.net(gate, "SE"), lambda master: ENABLE_BUFFER.match(master), even=True)
        if port != SCAN_ENABLE and free(gate, "SE"):
            findings["clock_gates"].append(f"{gate} SE on {layout.net(gate, 'SE') or 'no net'} is not the scan enable, "
                                           + (problem or f"it comes from port {port}"))
        net = layout.net(gate, "GCLK")
        if net != clock and free(gate, "GCLK"):
            findings["clock_gates"].append(f"{gate} GCLK on {net or 'no net'}, not {clock}")
        if net is not None and free(gate, "GCLK"):
            wanted = {(gate, "GCLK")} | {(flop, "CLK") for flop in flops if flop and free(flop, "CLK")}
            pins = [pin for pin in layout.nets[net] if listed.get(pin) != net]
            if set(pins) != wanted or len(pins) != len(wanted):
                others = sorted(f"{i}/{p}" for i, p in set(pins) - wanted)
                findings["clock_gates"].append(f"{net} connects {', '.join(others[:4]) or 'too few pins'}, "
                                               f"not exactly the two flops' CLK")
        unexpected("clock_gates", gate, ("CLK", "ENA", "SE", "GCLK"))

    # Check the flops and their scan chain
    for flop in flops:
        if flop is None:
            continue
        if layout.net(flop, "D") != low and free(flop, "D"):
            findings["flops"].append(f"{flop} D on {layout.net(flop, 'D') or 'no net'}, not {low}")
        if layout.net(flop, "CLK") != clock and free(flop, "CLK"):
            findings["flops"].append(f"{flop} CLK on {layout.net(flop, 'CLK') or 'no net'}, not {clock}")
        port, problem = layout.root(layout.net(flop, "SE"), lambda master: ENABLE_BUFFER.match(master), even=True)
        if port != SCAN_ENABLE and free(flop, "SE"):
            findings["flops"].append(f"{flop} SE on {layout.net(flop, 'SE') or 'no net'} is not the scan enable, "
                                     + (problem or f"it comes from port {port}"))
        source, problem = scan_source(layout, flop)
        if source is None and free(flop, "SI"):
            findings["flops"].append(f"{flop} SI {problem}")
        if free(flop, "QN"):
            sinks, problems = scan_sinks(layout, flop)
            findings["flops"].extend(f"{flop} QN {problem}" for problem in problems)
            if not sinks and not problems:
                findings["flops"].append(f"{flop} QN loads no scan input")
        unexpected("flops", flop, ("D", "CLK", "SE", "SI", "QN"))
    return findings


# Find the scan element that feeds a flop's SI
def scan_source(layout, flop):
    driver, path, problem = layout.trace(layout.net(flop, "SI"), lambda master: SCAN_BUFFER.match(master))
    if driver is None:
        return None, problem
    if layout.inversions(path) % 2:
        return None, f"is inverted by {layout.inversions(path)} inverters"
    instance, pin = driver
    if instance == "PIN":
        return (f"port {pin}", None) if pin.startswith("scan_in") else (None, f"comes from port {pin}")
    master = layout.master(instance)
    if SCAN_FLOP.match(master) and pin == "QN" or LATCH.match(master) and pin == "Q" \
            or BLOCK.match(master) and pin.startswith("scan_out"):
        return instance, None
    return None, f"comes from {instance}/{pin} ({master})"


# Find the scan inputs that a flop's QN reaches. The last flop of a chain feeds
# a scan_out port, or a tile's scan_in at the top, and both count as scan inputs.
def scan_sinks(layout, flop):
    sinks, problems = [], []
    stack = [(layout.net(flop, "QN"), 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in sorted(layout.ends(net)[1]):
            if instance == "PIN":
                scan = pin.startswith("scan_out")
                name, master = f"port {pin}", "port"
            else:
                master = layout.master(instance)
                scan = SCAN_FLOP.match(master) and pin == "SI" or LATCH.match(master) and pin == "D" \
                    or BLOCK.match(master) and pin.startswith("scan_in")
                name = instance
            if scan and inversions % 2 == 0:
                sinks.append(name)
            elif scan:
                problems.append(f"reaches {name} through {inversions} inverters")
            elif master != "port" and SCAN_BUFFER.match(master):
                step = 1 if INVERTER.match(master) else 0
                stack.extend((layout.net(instance, out), inversions + step) for out in layout.library.outputs(master))
            else:
                problems.append(f"reaches {name}/{pin} ({master})" if master != "port" else f"reaches {name}")
    return sinks, problems


PASSED = {
    "gates": "12 gates in each of {clusters} clusters, inputs on their own ties, outputs open",
    "ties": "2 ties in each of {clusters} clusters, loading only their own cluster's spare pins",
    "clock_gates": "{clusters} clock gates on the ungated clock and the scan enable, each clocking its own two flops",
    "flops": "2 flops in each of {clusters} clusters on their own tie, clock and the scan enable, in the scan chains",
}


class Report:
    def __init__(self, level):
        self.level = level
        self.verdicts = []

    def item(self, item, passed, text, details=()):
        for line in list(details)[:20]:
            print(f"  MISS  {line}" if not passed else f"  {line}", flush=True)
        if len(details) > 20:
            print(f"  ... {len(details) - 20} more", flush=True)
        self.verdicts.append(passed)
        print(f"check {self.level}_spare_{item} {'pass' if passed else 'miss'} {text}", flush=True)


def first(faults):
    return faults[0] if faults else ""


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


# Name the level from the DEF's head, for the lines of a DEF that cannot be read
def design_name(path):
    try:
        with open(path) as handle:
            for _, line in zip(range(100), handle):
                match = re.match(r"DESIGN (\S+) ;", line)
                if match:
                    return match.group(1)
    except OSError:
        pass
    return "unread"


def check(arguments):
    known = ITEMS + (CONNECTION_ITEMS if arguments.connections else ())
    items = known if arguments.items is None else tuple(arguments.items.split(","))
    unknown = [item for item in items if item not in known]
    if unknown:
        print(f"unknown items {', '.join(unknown)}; the items are {', '.join(known)}"
              + ("" if arguments.connections else f", and {', '.join(CONNECTION_ITEMS)} with --connections"))
        return 1
    if arguments.items is None and not arguments.floorplan:
        items = tuple(item for item in items if item != "places")

    level = arguments.level or design_name(arguments.layout)
    report = Report(level)
    try:
        print(f"Reading {len(arguments.lef)} LEF files", flush=True)
        library = Library(arguments.lef)
        print(f"Reading {arguments.layout}", flush=True)
        layout = Layout(arguments.layout, library)
        level = report.level = arguments.level or layout.design
        print(f"  {layout.design}: {len(layout.components)} components, {len(layout.ports)} pins, "
              f"{len(layout.nets)} nets", flush=True)
        clusters, strays = clusters_of(layout)
        print(f"  {len(clusters)} spare clusters", flush=True)
        connections, list_faults = [], []
        if arguments.connections:
            print(f"Reading {arguments.connections}", flush=True)
            connections, list_faults = metal_connections.read_list(arguments.connections)
            print(f"  {len(connections)} listed pins, {len(list_faults)} malformed lines", flush=True)
    except (SpareError, OSError) as error:
        for item in items:
            report.item(item, False, f"could not be checked: {error}")
        return 1
    listed = {(entry.instance, entry.pin): metal_connections.net(entry.after) for entry in connections}
    used = metal_connections.used_clusters(connections)

    complete = {}
    findings = {}
    problems = {}
    for number, members in sorted(clusters.items()):
        try:
            complete[number] = incomplete(layout, number, members)
            findings[number] = cluster_findings(layout, number, members, listed)
        except SpareError as error:
            problems[number] = str(error)
    numbers = sorted(clusters)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []
    no_clusters = f"no spare clusters in {layout.design}"

    for item in items:
        try:
            if item == "share":
                spares = sum(1 for name in layout.components if SPARE.match(name))
                logic = sum(1 for name, component in layout.components.items()
                            if not SPARE.match(name) and is_logic(component.master))
                share = 100 * spares / logic if logic else 0
                report.item(item, logic > 0 and 1.0 <= share <= 2.0,
                            f"{spares} spare cells against {logic} logic cells, {share:.2f}%, 1% to 2%")

            elif item == "complete":
                faults = [f"cluster {n}: {fault}" for n in numbers for fault in complete.get(n, [])]
                faults += [f"cluster {n}: {problem}" for n, problem in sorted(problems.items())]
                faults += [f"cluster {n} is missing, the clusters are numbered from 0" for n in gaps]
                faults += [f"{name} is named as a spare but has no cluster number" for name in strays]
                if not clusters:
                    report.item(item, False, no_clusters)
                elif faults:
                    report.item(item, False, f"{counted(len(faults), 'fault')} in {len(clusters)} clusters, {first(faults)}", faults)
                else:
                    report.item(item, True, f"{len(clusters)} clusters of {len(MASTERS)} cells, all FIXED")

            elif item == "reach":
                reach_item(report, layout, clusters, complete, arguments.reach)

            elif item in ("gates", "ties", "clock_gates", "flops"):
                faults = [f"cluster {n}: {problems[n]}" for n in numbers if n in problems]
                faults += [fault for n in numbers if n in findings for fault in findings[n][item]]
                if not clusters:
                    report.item(item, False, no_clusters)
                elif faults:
                    report.item(item, False, f"{counted(len(faults), 'fault')}, {first(faults)}", faults)
                else:
                    report.item(item, True, PASSED[item].format(clusters=len(clusters))
                                + (", listed pins apart" if listed else ""))

            elif item == "places":
                places_item(report, layout, library, arguments.floorplan)

            elif item == "connections":
                connections_item(report, layout, connections, list_faults)

            elif item == "free_share":
                spares = [name for name in layout.components if SPARE.match(name)]
                taken = {entry.instance for entry in connections} & set(spares)
                logic = len(taken) + sum(1 for name, component in layout.components.items()
                                         if not SPARE.match(name) and is_logic(component.master))
                share = 100 * (len(spares) - len(taken)) / logic if logic else 0
                report.item(item, logic > 0 and share >= 1.0,
                            f"{len(spares) - len(taken)} free spare cells against {logic} logic cells with the "
                            f"{len(taken)} used ones, {share:.2f}%, at least 1%")

            elif item == "free_reach":
                reach_item(report, layout, clusters, complete, arguments.reach, item, sorted(used))
        except (SpareError, OSError, KeyError, ValueError) as error:
            report.item(item, False, f"could not be checked: {type(error).__name__}: {error}")

    failed = report.verdicts.count(False)
    print(f"{len(report.verdicts) - failed} of {len(report.verdicts)} spare items of {level} pass")
    return 1 if failed or not report.verdicts else 0


def reach_item(report, layout, clusters, complete, limit, item="reach", used=()):
    if limit is None:
        raise SpareError("no --reach limit given")
    kind = "a free cluster" if used else "a cluster"
    print("Tracing the clock domains of the clusters and registers"
          + (f", without the used clusters {' '.join(map(str, used))}" if used else ""), flush=True)
    centres = {}
    for number, members in sorted(clusters.items()):
        if complete.get(number) != [] or number in used:
            continue
        port, problem = layout.domain(layout.net(members["clock_gate"], "CLK"))
        if port is None:
            print(f"  cluster {number}: clock gate traces to no port, {problem}", flush=True)
            continue
        x0, y0, x1, y1 = cluster_box(layout, members)
        centres.setdefault(port, []).append((number, (x0 + x1) / 2, (y0 + y1) / 2))
    for port, entries in sorted(centres.items()):
        print(f"  {port}: clusters {' '.join(str(entry[0]) for entry in entries)}", flush=True)

    registers = sorted(name for name, component in layout.components.items()
                       if REGISTER.match(component.master) and not SPARE.match(name))
    faults = []
    unplaced = []
    lonely = {}
    worst = None
    domains = {}
    far = []
    for name in registers:
        port, problem = layout.domain(layout.net(name, "CLK"))
        if port is None:
            faults.append(f"{name}: clock traces to no port, {problem}")
            continue
        domains[port] = domains.get(port, 0) + 1
        if layout.components[name].x is None:
            unplaced.append(name)
            continue
        if port not in centres:
            lonely.setdefault(port, []).append(name)
            continue
        x, y = layout.centre(name)
        distance, number = min((math.hypot(x - cx, y - cy), n) for n, cx, cy in centres[port])
        if worst is None or distance > worst[0]:
            worst = (distance, name, number)
        if distance > limit:
            far.append((-distance, f"{name} ({port}) at ({x:.2f}, {y:.2f}) um is {distance:.2f} um from cluster {number}"))
    print(f"  {len(registers)} registers: "
          + ", ".join(f"{count} on {port}" for port, count in sorted(domains.items())), flush=True)
    if worst:
        print(f"  worst {worst[0]:.2f} um from {worst[1]} to cluster {worst[2]}", flush=True)

    # Count the registers that could not be measured before listing the far ones
    faults = [f"{len(names)} registers on {port}, which has no complete {kind[2:]}, first {names[0]}"
              for port, names in sorted(lonely.items())] + faults + [line for _, line in sorted(far)]
    if unplaced:
        faults.insert(0, f"{len(unplaced)} registers are not placed, first {unplaced[0]}")
    if not registers:
        report.item(item, False, "no registers found")
    elif faults:
        detail = f"{len(far)} of {len(registers)} registers beyond {limit:g} um"
        if worst:
            detail += f", worst {worst[0]:.2f} um from {worst[1]} to cluster {worst[2]}"
        report.item(item, False, f"{detail}, {first(faults)}", faults)
    else:
        report.item(item, True, f"worst {worst[0]:.2f} um from {worst[1]} to cluster {worst[2]}, "
                    f"{len(registers)} registers within {limit:g} um of {kind} of their domain")


def point(component):
    if component.x is None:
        return "no place"
    return f"({component.x:.3f}, {component.y:.3f}) {component.orient}"


def places_item(report, layout, library, floorplan_path):
    if not floorplan_path:
        raise SpareError("no --floorplan DEF given")
    print(f"Reading {floorplan_path}", flush=True)
    floorplan = Layout(floorplan_path, library)
    if floorplan.design != layout.design:
        raise SpareError(f"the floorplan is of {floorplan.design}, not {layout.design}")
    now = {name: component for name, component in layout.components.items() if name.startswith("spare_")}
    before = {name: component for name, component in floorplan.components.items() if name.startswith("spare_")}
    faults = [f"{name} is in the floorplan only" for name in sorted(set(before) - set(now))]
    faults += [f"{name} is not in the floorplan" for name in sorted(set(now) - set(before))]
    moves = {}
    differing = set(now) ^ set(before)
    for name in sorted(set(now) & set(before)):
        old, new = before[name], now[name]
        if (old.master, old.status, old.x, old.y, old.orient) != (new.master, new.status, new.x, new.y, new.orient) \
                or new.status != "FIXED":
            differing.add(name)
        if old.master != new.master:
            faults.append(f"{name} is {new.master}, {old.master} in the floorplan")
        if old.status != "FIXED" or new.status != "FIXED":
            faults.append(f"{name} is {new.status}, {old.status} in the floorplan")
        if (old.x, old.y, old.orient) != (new.x, new.y, new.orient):
            faults.append(f"{name} at {point(new)}, {point(old)} in the floorplan")
            if None not in (old.x, new.x):
                number = SPARE.match(name).group(1) if SPARE.match(name) else name
                moves.setdefault(number, set()).add((round(new.x - old.x, 3), round(new.y - old.y, 3)))
    # Name a cluster that moved as a whole first
    whole = [f"cluster {number} moved by ({dx:+.3f}, {dy:+.3f}) um" for number, shifts in sorted(moves.items())
             for dx, dy in shifts if len(shifts) == 1]
    if not before:
        report.item("places", False, f"no spare cells in {floorplan_path}")
    elif faults:
        report.item("places", False, f"{len(differing)} of {len(set(now) | set(before))} spare cells differ from the floorplan, "
                    f"{', '.join(whole[:3]) or first(faults)}", whole + faults)
    else:
        report.item("places", True, f"{len(now)} spare cells with the floorplan's masters, places and orientations, FIXED")


# Hold every pin of the connection list to its new net; an output whose net
# holds nothing else counts as open
def connections_item(report, layout, connections, list_faults):
    faults = list(list_faults)
    cells = set()
    for entry in connections:
        if entry.instance not in layout.components:
            faults.append(f"{entry.instance} (line {entry.line}) is not in {layout.design}")
            continue
        try:
            layout.library.direction(layout.master(entry.instance), entry.pin)
        except SpareError as error:
            faults.append(f"{entry.instance} {entry.pin} (line {entry.line}): {error}")
            continue
        now = layout.net(entry.instance, entry.pin)
        if now is not None and layout.nets[now] == [(entry.instance, entry.pin)]:
            now = None
        wanted = metal_connections.net(entry.after)
        if now != wanted:
            faults.append(f"{entry.instance} {entry.pin} on {now or 'no net'}, not {wanted or 'open'} as listed "
                          f"on line {entry.line}")
        if SPARE.match(entry.instance):
            cells.add(entry.instance)
    spare_pins = sum(1 for entry in connections if SPARE.match(entry.instance))
    if not connections and not faults:
        faults.append("the list names no pin")
    if faults:
        report.item("connections", False, f"{counted(len(faults), 'fault')} in {len(connections)} listed pins, "
                    f"{first(faults)}", faults)
    else:
        report.item("connections", True, f"{len(connections)} listed pins on their new nets, {spare_pins} of them on "
                    f"{', '.join(sorted(cells)) or 'no spare cell'}")


# Quote the names in a line of the map, since a trailing underscore or a
# bracket would be read as RST markup
def literal_words(line):
    words = []
    for word in line.split(" "):
        stem, tail = (word[:-1], word[-1]) if word[-1:] in ",;:" else (word, "")
        words.append(f"``{stem}``{tail}" if re.search(r"[_\[\]$*`|]", stem) else word)
    return " ".join(words)


# Cluster table of one level. A cluster that a connection list uses is
# marked used with the roles it takes, and with whatever else differs.
def level_rows(layout, connections=()):
    clusters, strays = clusters_of(layout)
    if not clusters:
        raise SpareError(f"no spare clusters in {layout.path}")
    listed = {(entry.instance, entry.pin): metal_connections.net(entry.after) for entry in connections}
    taken = metal_connections.used_clusters(connections)
    rows = []
    for number, members in sorted(clusters.items()):
        faults = incomplete(layout, number, members)
        x0, y0, x1, y1 = cluster_box(layout, members)
        if faults:
            rows.append([f"{number}", f"{x0:.3f}, {y0:.3f}", f"{x1:.3f}, {y1:.3f}", "", "", "", "",
                         "incomplete: " + "; ".join(literal_words(fault) for fault in faults)])
            continue
        gate = members["clock_gate"]
        branch = layout.net(gate, "CLK")
        port, _ = layout.domain(branch)
        chains = []
        for role in ("flop_0", "flop_1"):
            source, _ = scan_source(layout, members[role])
            sinks, _ = scan_sinks(layout, members[role])
            chains.append(literal_words(f"{source or 'none'} > {' '.join(sinks) or 'none'}"))
        findings = cluster_findings(layout, number, members, listed)
        used = [fault.replace(f"spare_{number}_", "") for item in ("gates", "ties", "clock_gates", "flops")
                for fault in findings[item]]
        if number in taken:
            roles = [role for role in MASTERS if role in taken[number]] or ["ties"]
            used.insert(0, ", ".join(roles) + " by the connection list")
        rows.append([f"{number}", f"{x0:.3f}, {y0:.3f}", f"{x1:.3f}, {y1:.3f}", port or "none",
                     literal_words(branch or "open"), chains[0], chains[1],
                     "used: " + "; ".join(literal_words(fault) for fault in used) if used else "free"])
    return rows, strays


# Keep the level's folder and the file name alone, so that the page does not
# change with the build folder's place
def short_path(path):
    return "/".join(os.path.abspath(path).split(os.sep)[-2:])


def write_map(arguments):
    print(f"Reading {len(arguments.lef)} LEF files", flush=True)
    library = Library(arguments.lef)
    layouts = []
    for path in arguments.layouts:
        print(f"Reading {path}", flush=True)
        layouts.append(Layout(path, library))

    # Find the level that the connection list changes
    connections, changed = [], None
    if arguments.connections:
        print(f"Reading {arguments.connections}", flush=True)
        connections, faults = metal_connections.read_list(arguments.connections)
        if faults:
            raise SpareError(f"{arguments.connections}: {'; '.join(faults[:3])}")
        instances = {entry.instance for entry in connections}
        holders = [layout for layout in layouts if instances <= set(layout.components)]
        if len(holders) != 1:
            raise SpareError(f"{len(holders)} of the layouts contain every instance of {arguments.connections}, not 1")
        changed = holders[0]
        print(f"  {len(connections)} listed pins, all in {changed.design}", flush=True)

    levels = []
    for layout in layouts:
        rows, strays = level_rows(layout, connections if layout is changed else ())
        used = sum(1 for row in rows if row[-1] != "free")
        print(f"  {layout.design}: {len(rows)} clusters, {used} not free", flush=True)
        if strays:
            raise SpareError(f"{', '.join(strays)} named as spares without a cluster number")
        levels.append((layout, rows))

    lines = ["Spare cells", "===========", "",
             "Each level of the design contains clusters of spare cells, placed and FIXED at the floorplan, so",
             "that a late fix can be made in the metal layers alone. This page is generated by",
             f"``scripts/spare_cells.py`` through ``make {'metal-spare-map' if connections else 'spare-map'}`` "
             "from the final layouts listed below and must",
             "not be edited by hand.", ""]
    lines += pin_offsets.simple_table(["Level", "Final DEF", "SHA-256, first 16"],
                                      [[layout.design, f"``{short_path(layout.path)}``", f"``{layout.sha}``"]
                                       for layout, _ in levels])
    lines += ["", "Every cluster contains the cells below. The gates' inputs are tied to the cluster's own",
              "``spare_<N>_high`` and ``spare_<N>_low`` nets and their outputs are left open. The clock gate is",
              "enabled from ``spare_<N>_high`` and clocks the two flops through ``spare_<N>_clock``, and the flops",
              "are stitched into the scan chains. A cluster is listed as free while all of this holds, and as",
              "used with every connection that differs. For a fix, you take a free cluster of the register's",
              "clock domain near the register.", ""]
    lines += pin_offsets.simple_table(["Role", "Master"],
                                      [[f"``{role}``", f"``{master}``"] for role, master in MASTERS.items()])
    for layout, rows in levels:
        lines += ["", layout.design, "-" * len(layout.design), "",
                  "The location is the cluster's bounding box in um. The clock branch is the net on the clock",
                  "gate's CLK pin, and the domain is the clock port that it comes from. A flop's scan column",
                  "names the scan cell that feeds its SI and the one that its QN feeds (source > sink), past any",
                  "buffers.", ""]
        lines += pin_offsets.simple_table(["Cluster", "Lower left", "Upper right", "Domain", "Clock branch",
                                           "flop_0 scan", "flop_1 scan", "State"], rows)
        if layout is changed:
            lines += used_section(layout, connections, arguments.connections)
    output = arguments.output
    with open(output + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(output + ".partial", output)
    print(f"Wrote {output}", flush=True)
    return 0


# Table of the spare pins that a connection list changes
def used_section(layout, connections, path):
    with open(path, "rb") as handle:
        sha = hashlib.sha256(handle.read()).hexdigest()[:16]
    name = path if not os.path.isabs(path) else short_path(path)

    def quoted(net):
        return "-" if net == "-" else f"``{net}``"
    rows = []
    for entry in connections:
        if not SPARE.match(entry.instance):
            continue
        now = layout.net(entry.instance, entry.pin)
        if now is not None and layout.nets[now] == [(entry.instance, entry.pin)]:
            now = None
        rows.append([f"``{entry.instance}``", f"``{layout.master(entry.instance)}``", entry.pin,
                     quoted(entry.before), quoted(entry.after), f"``{now}``" if now else "open"])
    lines = ["", "Used spare cells", "~~~~~~~~~~~~~~~~", ""]
    if not rows:
        return lines + [f"The connection list ``{name}`` (SHA-256 ``{sha}``) uses no spare cell of this level."]
    lines += [f"The connection list ``{name}`` (SHA-256 ``{sha}``) connects the",
              "spare cells below. The nets before and after are the list's, and the layout column gives the net",
              "that the final DEF has on the pin. A used cell's other pins stay on their ties.", ""]
    return lines + pin_offsets.simple_table(["Cell", "Master", "Pin", "Net before", "Net after", "Layout"], rows)


# Fault copies for the check's own test
def make_fault(arguments):
    library = Library(arguments.lef)
    layout = Layout(arguments.layout, library)
    if arguments.kind in ("used-pin", "apply-list"):
        return list_fault(arguments, library, layout)
    clusters, _ = clusters_of(layout)
    number = arguments.cluster
    if number not in clusters:
        raise SpareError(f"{arguments.layout} has no cluster {number}")
    with open(arguments.layout) as handle:
        text = handle.read()

    if arguments.kind == "gate-input":
        gate, pin = f"spare_{number}_nand_0", "A"
        source = layout.net(gate, pin)
        registers = sorted(name for name, component in layout.components.items()
                           if REGISTER.match(component.master) and not SPARE.match(name))
        target = next(net for name in registers for out in ("QN", "Q")
                      for net in [layout.net(name, out)] if net and not net.startswith("spare_"))
        if source is None:
            raise SpareError(f"{gate} {pin} is open")
        start = re.search(r"^NETS \d+ ;", text, re.M).end()
        text = move_connection(text, start, source, target, f"( {gate} {pin} )")
        print(f"Moved {gate} {pin} from {source} to {target}, a net of a register", flush=True)
    else:
        shift = round(40 * layout.units)
        x0, _, x1, _ = cluster_box(layout, clusters[number])
        if x1 + 40 > layout.die[2]:
            shift = -shift

        def moved(match):
            return f"{match.group(1)}{int(match.group(2)) + shift} {match.group(3)}"
        text, count = re.subn(rf"^(\s*- spare_{number}_\w+ \S+ .*?\+ FIXED \( )(-?\d+) (-?\d+ \))",
                              moved, text, flags=re.M)
        if count != len(MASTERS):
            raise SpareError(f"moved {count} cells of cluster {number}, not {len(MASTERS)}")
        print(f"Moved the {count} cells of cluster {number} by {shift / layout.units:+.0f} um in x", flush=True)

    with open(arguments.output, "w") as handle:
        handle.write(text)

    # Read the copy back
    copy = Layout(arguments.output, library)
    if arguments.kind == "gate-input":
        if copy.net(gate, pin) != target or (gate, pin) in copy.nets[source]:
            raise SpareError(f"{arguments.output}: {gate} {pin} is on {copy.net(gate, pin)}")
    else:
        shifted = [name for name in clusters[number].values()
                   if abs(copy.components[name].x - layout.components[name].x - shift / layout.units) < 1e-6]
        if len(shifted) != len(MASTERS):
            raise SpareError(f"{arguments.output}: {len(shifted)} cells of cluster {number} moved")
    print(f"Wrote {arguments.output}", flush=True)
    return 0


def move_connection(text, start, source, target, connection):
    text = remove_connection(text, start, source, connection)
    return add_connection(text, start, target, connection)


# Span of a net's name and connections in the NETS section
def net_head(text, start, net):
    names = {net, re.sub(r"([\[\]])", r"\\\1", net)}
    for name in names:
        match = re.compile(rf"^\s*- {re.escape(name)}(?=\s)", re.M).search(text, start)
        if match:
            end = re.compile(r"\s[+;]").search(text, match.end()).start()
            return match.end(), end
    raise SpareError(f"no net {net}")


def remove_connection(text, start, net, connection):
    begin, end = net_head(text, start, net)
    at = text.find(" " + connection, begin, end)
    if at < 0:
        raise SpareError(f"{connection} is not on {net}")
    return text[:at] + text[at + len(connection) + 1:]


def add_connection(text, start, net, connection):
    begin, _ = net_head(text, start, net)
    return text[:begin] + " " + connection + text[begin:]


# Copies of a DEF with a connection list applied, or applied and then one of
# its spare pins put back on its old net
def list_fault(arguments, library, layout):
    if not arguments.connections:
        raise SpareError(f"{arguments.kind} needs --connections")
    connections, faults = metal_connections.read_list(arguments.connections)
    if faults:
        raise SpareError(f"{arguments.connections}: {'; '.join(faults[:3])}")
    with open(arguments.layout) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M).end()

    def now(instance, pin):
        net = layout.net(instance, pin)
        return None if net is not None and layout.nets[net] == [(instance, pin)] else net

    expected = {}
    if arguments.kind == "apply-list":
        created = {}
        for entry in connections:
            connection = f"( {entry.instance} {entry.pin} )"
            before, after = metal_connections.net(entry.before), metal_connections.net(entry.after)
            if entry.instance not in layout.components:
                raise SpareError(f"{entry.instance} is not in {arguments.layout}")
            if now(entry.instance, entry.pin) != before:
                raise SpareError(f"{entry.instance} {entry.pin} is on {layout.net(entry.instance, entry.pin) or 'no net'}, "
                                 f"not {entry.before} as listed")
            if layout.net(entry.instance, entry.pin):
                text = remove_connection(text, start, layout.net(entry.instance, entry.pin), connection)
            if after in layout.nets:
                text = add_connection(text, start, after, connection)
            elif after:
                created.setdefault(after, []).append(connection)
            expected[(entry.instance, entry.pin)] = after
        end = re.search(r"^END NETS", text, re.M).start()
        text = text[:end] + "".join(f"    - {net} {' '.join(pins)} + USE SIGNAL ;\n" for net, pins in created.items()) + text[end:]
        text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + len(created)} ;", text, count=1, flags=re.M)
        print(f"Applied {len(connections)} listed pins, {len(created)} new nets: {', '.join(created) or 'none'}", flush=True)
    else:
        entry = next((entry for entry in connections if SPARE.match(entry.instance)
                      and metal_connections.net(entry.before) and metal_connections.net(entry.after)), None)
        if entry is None:
            raise SpareError(f"{arguments.connections} moves no spare pin from one net to another")
        if layout.net(entry.instance, entry.pin) != entry.after:
            raise SpareError(f"{entry.instance} {entry.pin} is on {layout.net(entry.instance, entry.pin) or 'no net'} "
                             f"in {arguments.layout}, not on {entry.after} as listed")
        if entry.before not in layout.nets:
            raise SpareError(f"no net {entry.before} in {arguments.layout}")
        text = move_connection(text, start, entry.after, entry.before, f"( {entry.instance} {entry.pin} )")
        expected[(entry.instance, entry.pin)] = entry.before
        print(f"Moved {entry.instance} {entry.pin} from {entry.after} back to {entry.before}, against the list", flush=True)

    with open(arguments.output, "w") as handle:
        handle.write(text)

    # Read the copy back
    copy = Layout(arguments.output, library)
    for (instance, pin), net in expected.items():
        found = copy.net(instance, pin)
        if found is not None and copy.nets[found] == [(instance, pin)]:
            found = None
        if found != net:
            raise SpareError(f"{arguments.output}: {instance} {pin} is on {found or 'no net'}, not {net or 'open'}")
    print(f"Wrote {arguments.output}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check and map the spare cell clusters of a level.")
    commands = parser.add_subparsers(dest="command", required=True)

    checking = commands.add_parser("check", help="check one level's spare clusters")
    checking.add_argument("layout", help="DEF of the level")
    checking.add_argument("lef", nargs="+", help="LEF files with the cells, macros and tiles")
    checking.add_argument("--floorplan", help="floorplan DEF of the level, for the places item")
    checking.add_argument("--reach", type=float, help="largest distance in um from a register to a cluster")
    checking.add_argument("--items", help=f"comma-separated items of {','.join(ITEMS)}")
    checking.add_argument("--level", help="level name in the check lines, by default the DEF's design")
    checking.add_argument("--connections", help="connection list of a metal change, which adds the items "
                          + ", ".join(CONNECTION_ITEMS))

    mapping = commands.add_parser("map", help="write the spare map")
    mapping.add_argument("--layout", dest="layouts", action="append", required=True, help="final DEF of a level")
    mapping.add_argument("--lef", action="append", required=True)
    mapping.add_argument("--output", required=True)
    mapping.add_argument("--connections", help="connection list of a metal change of one of the levels")

    faulting = commands.add_parser("fault", help="write a copy of a DEF with one spare fault")
    faulting.add_argument("kind", choices=("gate-input", "move-cluster", "used-pin", "apply-list"))
    faulting.add_argument("layout")
    faulting.add_argument("output")
    faulting.add_argument("--lef", action="append", required=True)
    faulting.add_argument("--cluster", type=int, default=0)
    faulting.add_argument("--connections", help="connection list, for used-pin and apply-list")
    arguments = parser.parse_args()

    if arguments.command == "check":
        return check(arguments)
    try:
        return write_map(arguments) if arguments.command == "map" else make_fault(arguments)
    except (SpareError, OSError, KeyError, StopIteration) as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
