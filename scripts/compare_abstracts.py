#!/usr/bin/env python3
# Outline and pins of two grades of a level

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

TILE_INSTANCE = re.compile(r"^g_tile\[\d+\]\.u_tile$")
MACRO_CELL = "fakeregfile_128x64"
PLACEMENTS = ("FIXED", "PLACED", "COVER")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Turn a length in microns into database units, which it must fill exactly
def to_units(text, units):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        return None
    if value != value.to_integral_value():
        return None
    return int(value)


class Abstract:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.size = None
        self.pins = {}
        self.power = {}
        self.lines = 0
        self.unparsed = []


# Read one macro of a LEF abstract; every line must be understood
def read_lef(path, macro):
    abstract = Abstract(path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    abstract.lines = len(lines)
    state = "library"
    current = None
    pin = None
    layer = None
    macros = []
    finished = False

    def unparsed(number, text):
        abstract.unparsed.append(f"{path}:{number}: {text.strip()}")

    for number, text in enumerate(lines, 1):
        line = text.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if finished:
            unparsed(number, text)
        elif state == "library":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and words[-1] == ";":
                pass
            elif line == "UNITS":
                state = "units"
            elif len(words) == 2 and words[0] == "MACRO":
                current = words[1]
                macros.append(current)
                state = "macro"
            elif line == "END LIBRARY":
                finished = True
            else:
                unparsed(number, text)
        elif state == "units":
            match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", line)
            if match:
                abstract.units = int(match.group(1))
            elif line == "END UNITS":
                state = "library"
            else:
                unparsed(number, text)
        elif state == "macro":
            size = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line)
            if size and current == macro:
                abstract.size = (size.group(1), size.group(2))
            elif size or (words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and words[-1] == ";"):
                pass
            elif len(words) == 2 and words[0] == "PIN":
                pin = {"name": plain(words[1]), "direction": None, "use": "SIGNAL", "shapes": []}
                state = "pin"
            elif line == "OBS":
                state = "obstruction"
            elif words == ["END", current]:
                state = "library"
            else:
                unparsed(number, text)
        elif state == "pin":
            direction = re.fullmatch(r"DIRECTION (\w+) ;", line)
            use = re.fullmatch(r"USE (\w+) ;", line)
            if direction:
                pin["direction"] = direction.group(1)
            elif use:
                pin["use"] = use.group(1)
            elif re.fullmatch(r"SHAPE \w+ ;", line):
                pass
            elif line == "PORT":
                layer = None
                state = "port"
            elif len(words) == 2 and words[0] == "END" and plain(words[1]) == pin["name"]:
                if current == macro:
                    kind = abstract.power if pin["use"] in ("POWER", "GROUND") else abstract.pins
                    if pin["name"] in kind:
                        unparsed(number, f"pin {pin['name']} given twice")
                    kind[pin["name"]] = pin
                state = "macro"
            else:
                unparsed(number, text)
        elif state in ("port", "obstruction"):
            layer_line = re.fullmatch(r"LAYER (\S+) ;", line)
            rect = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if layer_line:
                layer = layer_line.group(1)
            elif rect and layer and abstract.units:
                corners = [to_units(value, abstract.units) for value in rect.groups()]
                if None in corners:
                    unparsed(number, text)
                elif state == "port":
                    pin["shapes"].append((layer, tuple(corners)))
            elif line == "END":
                state = "pin" if state == "port" else "macro"
            else:
                unparsed(number, text)

    if not lines:
        raise ReadError(f"{path} is empty")
    if macro not in macros:
        raise ReadError(f"{path} has no macro {macro}")
    if not finished:
        abstract.unparsed.append(f"{path}: ends without END LIBRARY")
    if abstract.units is None or abstract.size is None:
        raise ReadError(f"{path} gives no database unit or no size of {macro}")
    width, height = (to_units(value, abstract.units) for value in abstract.size)
    if width is None or height is None:
        raise ReadError(f"{path}: size {' by '.join(abstract.size)} is not in whole database units")
    abstract.size = (width, height)
    for name, entry in abstract.pins.items():
        if not entry["shapes"]:
            abstract.unparsed.append(f"{path}: pin {name} has no shape")
    return abstract


def microns(value, units):
    return f"{Decimal(value) / units:f}"


# Read a DEF section's text, with the line number of its first entry
def def_section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise ReadError(f"no {name} section")
    return int(match.group(1)), match.group(2), text.count("\n", 0, match.start(2)) + 1


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}
        self.blocks = {}
        self.unparsed = []


def read_point(words, index):
    if words[index:index + 1] != ["("] or len(words) < index + 4 or words[index + 3] != ")":
        return None
    try:
        return int(words[index + 1]), int(words[index + 2])
    except ValueError:
        return None


# Read the outline, every pin and the tiles' and macros' places of a DEF
def read_def(path, tile_cell):
    layout = Layout(path)
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise ReadError(f"{path} is empty")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    if not units or not die:
        raise ReadError(f"{path} has no UNITS or no DIEAREA")
    layout.units = int(units.group(1))
    layout.die = tuple(tuple(int(value) for value in point) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1)))

    # Pins: each clause of each entry must be known
    count, body, first = def_section(text, "PINS")
    pin = None
    port = None
    closed = True
    for offset, line in enumerate(body.splitlines()):
        number = first + offset
        words = line.split()
        if not words:
            continue
        index = 0
        if words[0] == "-":
            if not closed or len(words) < 2:
                layout.unparsed.append(f"{path}:{number}: {line.strip()}")
            pin = {"name": plain(words[1]), "direction": None, "use": "SIGNAL", "special": False, "ports": []}
            if pin["name"] in layout.pins:
                layout.unparsed.append(f"{path}:{number}: pin {pin['name']} given twice")
            layout.pins[pin["name"]] = pin
            port = None
            closed = False
            index = 2
        elif pin is None or closed:
            layout.unparsed.append(f"{path}:{number}: {line.strip()}")
            continue
        while index < len(words):
            word = words[index]
            keyword = words[index + 1] if index + 1 < len(words) else None
            if word == ";":
                closed = True
                index += 1
            elif word != "+" or keyword is None:
                break
            elif keyword in ("NET", "DIRECTION", "USE") and index + 2 < len(words):
                if keyword != "NET":
                    pin[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                pin["special"] = True
                index += 2
            elif keyword == "PORT":
                port = {"layers": [], "place": None}
                pin["ports"].append(port)
                index += 2
            elif keyword == "LAYER" and index + 2 < len(words):
                low = read_point(words, index + 3)
                high = read_point(words, index + 7)
                if low is None or high is None:
                    break
                if port is None:
                    port = {"layers": [], "place": None}
                    pin["ports"].append(port)
                port["layers"].append((words[index + 2], low + high))
                index += 11
            elif keyword in PLACEMENTS:
                point = read_point(words, index + 2)
                orient = words[index + 6] if index + 6 < len(words) else None
                if point is None or orient not in ORIENTS or port is None or port["place"] is not None:
                    break
                port["place"] = (keyword, point, orient)
                index += 7
            else:
                break
        if index < len(words):
            layout.unparsed.append(f"{path}:{number}: {line.strip()}")
    if not closed:
        layout.unparsed.append(f"{path}: PINS ends inside pin {pin['name']}")
    if len(layout.pins) != count:
        layout.unparsed.append(f"{path}: PINS announces {count} pins, {len(layout.pins)} read")
    for name, entry in layout.pins.items():
        if not entry["ports"] or any(not port["layers"] or port["place"] is None for port in entry["ports"]):
            layout.unparsed.append(f"{path}: pin {name} has a port without a shape or a place")

    # Tiles and macros among the components
    _, body, first = def_section(text, "COMPONENTS")
    pattern = re.compile(rf"^\s*- (\S+) ({re.escape(tile_cell)}|{re.escape(MACRO_CELL)})\s(.*)$", re.M)
    for match in pattern.finditer(body):
        number = first + body.count("\n", 0, match.start())
        name = plain(match.group(1))
        entry = match.group(3)
        places = re.findall(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not entry.rstrip().endswith(";") or len(places) != 1 or places[0][3] not in ORIENTS:
            layout.unparsed.append(f"{path}:{number}: {match.group(0).strip()}")
            continue
        _, x, y, orient = places[0]
        if name in layout.blocks:
            layout.unparsed.append(f"{path}:{number}: component {name} given twice")
        layout.blocks[name] = (match.group(2), (int(x), int(y)), orient)
    return layout


# Print one verdict line
class Verdicts:
    def __init__(self, key):
        self.key = key
        self.missed = []
        self.count = 0

    def judge(self, item, problems, text, missed_text=None):
        self.count += 1
        name = f"{self.key}_{item}"
        for problem in problems[:8]:
            print(f"  MISS  {problem}")
        if len(problems) > 8:
            print(f"  MISS  {len(problems) - 8} more")
        if problems:
            self.missed.append(name)
            count = f"{len(problems)} {'difference' if len(problems) == 1 else 'differences'}"
            print(f"check {name} miss {missed_text or text + ', ' + count}", flush=True)
        else:
            print(f"check {name} pass {text}", flush=True)


def pin_sets(verdicts, release, fast, what, kind):
    gone = sorted(set(release) - set(fast))
    added = sorted(set(fast) - set(release))
    problems = [f"{name} is missing from {what}" for name in gone] + [f"{name} is new in {what}" for name in added]
    verdicts.judge("pin_names", problems, f"{len(release)} {kind} names against {len(fast)}")
    return sorted(set(release) & set(fast))


def compare_lef(arguments, verdicts):
    print(f"Reading {arguments.release} and {arguments.fast}, macro {arguments.macro}", flush=True)
    release = read_lef(arguments.release, arguments.macro)
    fast = read_lef(arguments.fast, arguments.macro)
    print(f"  {release.lines} and {fast.lines} lines, {len(release.pins)} and {len(fast.pins)} signal pins", flush=True)
    unread = release.unparsed + fast.unparsed
    verdicts.judge("parse", unread, f"every line of both abstracts read ({release.lines} and {fast.lines} lines)",
                   f"{len(unread)} lines or pins not understood")
    if release.units != fast.units:
        raise ReadError(f"database units differ: {release.units} and {fast.units} per um")
    units = release.units

    # Compare the outline
    size = lambda abstract: f"{microns(abstract.size[0], units)} x {microns(abstract.size[1], units)} um"
    problems = [] if release.size == fast.size else [f"size {size(release)} in the release, {size(fast)} in the grade"]
    verdicts.judge("size", problems, f"size {size(fast)} at {units} units per um")

    # Compare every signal pin
    common = pin_sets(verdicts, release.pins, fast.pins, arguments.fast, "signal pin")
    problems = [f"{name}: {release.pins[name]['direction']} in the release, {fast.pins[name]['direction']} in the grade"
                for name in common if release.pins[name]["direction"] != fast.pins[name]["direction"]]
    verdicts.judge("pin_directions", problems, f"directions of {len(common)} pins")
    layers = lambda pin: sorted({layer for layer, _ in pin["shapes"]})
    problems = [f"{name}: {' '.join(layers(release.pins[name]))} in the release, {' '.join(layers(fast.pins[name]))} in the grade"
                for name in common if layers(release.pins[name]) != layers(fast.pins[name])]
    verdicts.judge("pin_layers", problems, f"layers of {len(common)} pins")

    def shape_text(shapes):
        return ", ".join(f"{layer} ({' '.join(microns(value, units) for value in rect)})" for layer, rect in shapes)

    problems = []
    rectangles = 0
    for name in common:
        before = sorted(release.pins[name]["shapes"])
        after = sorted(fast.pins[name]["shapes"])
        rectangles += len(after)
        if before != after:
            problems.append(f"{name}: {shape_text(before)} in the release, {shape_text(after)} in the grade")
    verdicts.judge("pin_shapes", problems, f"{rectangles} rectangles of {len(common)} pins, to 1/{units} um")


def shapes(pin):
    return sorted((tuple(port["layers"]), port["place"]) for port in pin["ports"])


def port_text(port, units):
    layers, (status, (x, y), orient) = port
    rectangles = ", ".join(f"{layer} ({' '.join(microns(value, units) for value in rect)})" for layer, rect in layers)
    return f"{rectangles} {status} at ({microns(x, units)} {microns(y, units)}) {orient}"


def compare_def(arguments, verdicts):
    print(f"Reading {arguments.release} and {arguments.fast}", flush=True)
    release = read_def(arguments.release, arguments.tile_cell)
    fast = read_def(arguments.fast, arguments.tile_cell)
    print(f"  {len(release.pins)} and {len(fast.pins)} pins, {len(release.blocks)} and {len(fast.blocks)} tiles and macros",
          flush=True)
    unread = release.unparsed + fast.unparsed
    verdicts.judge("parse", unread, "every pin and every tile and macro entry of both layouts read",
                   f"{len(unread)} lines or entries not understood")
    if release.units != fast.units:
        raise ReadError(f"database units differ: {release.units} and {fast.units} per um")
    units = release.units

    # Compare the outline
    outline = lambda layout: " ".join(f"({microns(x, units)} {microns(y, units)})" for x, y in layout.die)
    problems = [] if release.die == fast.die else [f"die area {outline(release)} in the release, {outline(fast)} in the grade"]
    verdicts.judge("die_area", problems, f"die area {outline(fast)} um")

    # Compare every pin, power pins included, port by port
    common = pin_sets(verdicts, release.pins, fast.pins, arguments.fast, "pin")
    problems = []
    ports = 0
    for name in common:
        before, after = release.pins[name], fast.pins[name]
        for field in ("direction", "use", "special"):
            if before[field] != after[field]:
                problems.append(f"{name}: {field} {before[field]} in the release, {after[field]} in the grade")
        ports += len(after["ports"])
        if shapes(before) != shapes(after):
            changed = [pair for pair in zip(shapes(before), shapes(after)) if pair[0] != pair[1]]
            if changed:
                detail = f"{port_text(changed[0][0], units)} in the release, {port_text(changed[0][1], units)} in the grade"
            else:
                detail = f"{len(before['ports'])} ports in the release, {len(after['ports'])} in the grade"
            problems.append(f"{name}: {detail}")
    verdicts.judge("pin_shapes", problems, f"direction, layer, shape and place of {ports} ports on {len(common)} pins")

    # Compare the tiles' and the macros' places
    for item, cell, expected in (("tile_places", arguments.tile_cell, arguments.tiles),
                                 ("macro_places", MACRO_CELL, arguments.macros)):
        before = {name: entry for name, entry in release.blocks.items() if entry[0] == cell}
        after = {name: entry for name, entry in fast.blocks.items() if entry[0] == cell}
        problems = []
        for layout, found in ((release, before), (fast, after)):
            if len(found) != expected:
                problems.append(f"{layout.path} has {len(found)}, not {expected}")
        if item == "tile_places":
            problems += [f"{name} does not follow g_tile[*].u_tile" for name in sorted(after) if not TILE_INSTANCE.match(name)]
        problems += [f"{name} is missing from {arguments.fast}" for name in sorted(set(before) - set(after))]
        problems += [f"{name} is new in {arguments.fast}" for name in sorted(set(after) - set(before))]
        for name in sorted(set(before) & set(after)):
            (_, (x0, y0), turn0), (_, (x1, y1), turn1) = before[name], after[name]
            if (x0, y0, turn0) != (x1, y1, turn1):
                problems.append(f"{name} at ({microns(x0, units)} {microns(y0, units)}) {turn0} in the release, "
                                f"({microns(x1, units)} {microns(y1, units)}) {turn1} in the grade")
        verdicts.judge(item, problems, f"places and orientations of {len(after)} instances")


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of a grade with its release.")
    parser.add_argument("kind", choices=("lef", "def"), help="two LEF abstracts, or two top-level DEFs")
    parser.add_argument("release", help="the release's file")
    parser.add_argument("fast", help="the grade's file")
    parser.add_argument("--key", help="prefix of the check names, by default tile_abstract or top_outline")
    parser.add_argument("--macro", default="collide_tile", help="macro of the LEF abstracts")
    parser.add_argument("--tile-cell", default="collide_tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--macros", type=int, default=27)
    arguments = parser.parse_args()

    verdicts = Verdicts(arguments.key or ("tile_abstract" if arguments.kind == "lef" else "top_outline"))
    try:
        if arguments.kind == "lef":
            compare_lef(arguments, verdicts)
        else:
            compare_def(arguments, verdicts)
    except (ReadError, OSError, UnicodeDecodeError) as error:
        print(f"  MISS  {error}")
        verdicts.count += 1
        verdicts.missed.append(verdicts.key)
        print(f"check {verdicts.key} miss could not compare: {error}")
    print(f"{verdicts.count - len(verdicts.missed)} items equal, {len(verdicts.missed)} differ"
          f"{': ' + ', '.join(verdicts.missed) if verdicts.missed else ''}")
    return 1 if verdicts.missed else 0


if __name__ == "__main__":
    sys.exit(main())
