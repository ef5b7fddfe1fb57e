#!/usr/bin/env python3
# Compare a block's abstract and timing views with another run's

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


class ViewError(Exception):
    pass


# Abstract
def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M)
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, expected 1")
    name, body = macros[0]
    outline = {"MACRO": name}
    for keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        match = re.search(rf"^  {keyword} (.*?) ;", body, re.M)
        if match:
            outline[keyword] = " ".join(match.group(1).split())
    if "SIZE" not in outline:
        raise ViewError(f"{path}: {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        attributes = tuple(" ".join(match.split()) for match in re.findall(r"^    ((?:DIRECTION|USE|SHAPE) .*?) ;", pin_body, re.M))
        ports = []
        for port in re.findall(r"^    PORT\n(.*?)^    END\n", pin_body, re.S | re.M):
            shapes = []
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    corners = tuple(round(float(value) * 1000) for value in words[-4:])
                    shapes.append((layer, corners))
                else:
                    shapes.append((layer, tuple(words)))
            ports.append(tuple(sorted(shapes)))
        if not ports:
            raise ViewError(f"{path}: pin {pin} has no port")
        pins[pin] = (attributes, tuple(sorted(ports)))
    if not pins:
        raise ViewError(f"{path}: {name} has no pins")
    return outline, pins


def compare_lef(arguments):
    base_outline, base_pins = read_lef(arguments.base)
    view_outline, view_pins = read_lef(arguments.view)
    print(f"Abstract {arguments.view}: {len(view_pins)} pins, size {view_outline['SIZE']}", flush=True)
    print(f"Against {arguments.base}: {len(base_pins)} pins, size {base_outline['SIZE']}", flush=True)
    misses = []
    for keyword in sorted(set(base_outline) | set(view_outline)):
        if base_outline.get(keyword) != view_outline.get(keyword):
            misses.append(f"outline {keyword}: {view_outline.get(keyword, 'none')} against {base_outline.get(keyword, 'none')}")
    missing = sorted(set(base_pins) - set(view_pins))
    extra = sorted(set(view_pins) - set(base_pins))
    changed = sorted(pin for pin in set(base_pins) & set(view_pins) if base_pins[pin] != view_pins[pin])
    for label, names in (("missing", missing), ("extra", extra), ("changed", changed)):
        for pin in names[:10]:
            misses.append(f"pin {pin} {label}")
        if len(names) > 10:
            misses.append(f"{len(names) - 10} more {label} pins")
    for miss in misses:
        print(f"  MISS  {miss}")
    if misses:
        print(f"check {arguments.key} miss {len(changed)} pins changed, {len(missing)} missing, {len(extra)} extra, "
              f"{len([miss for miss in misses if miss.startswith('outline')])} outline fields differ")
        return 1
    print(f"check {arguments.key} pass {len(base_pins)} pins and the outline equal, obstructions not compared")
    return 0


# Liberty
def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"type": "", "args": [], "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attributes"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end
        elif following == "(":
            end = tokens.index(")", position + 2)
            arguments = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "args": arguments, "attributes": {}, "complex": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["complex"][token] = arguments
                position = end + 1
        else:
            raise ViewError(f"{path}: unexpected '{token}' near token {position}")
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} libraries, expected 1")
    return libraries[0]


def numbers(values):
    return [[float(value) for value in row.split(",")] for row in values]


# Every timing table of the library's single cell, in ps, by arc and table
def liberty_arcs(path):
    library = parse_liberty(path)
    unit = library["attributes"].get("time_unit", "1ns").replace(" ", "")
    if unit not in TIME_UNITS:
        raise ViewError(f"{path}: time unit {unit}")
    scale = TIME_UNITS[unit]
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            axes = tuple(group["attributes"].get(f"variable_{number}") for number in (1, 2, 3))
            indices = tuple(tuple(numbers(group["complex"][f"index_{number}"])[0]) if f"index_{number}" in group["complex"] else ()
                            for number in (1, 2, 3))
            templates[group["args"][0]] = (axes, indices)
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected 1")
    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins += [pin for pin in group["groups"] if pin["type"] == "pin"]
    arcs = {}
    for pin in pins:
        seen = {}
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            attributes = timing["attributes"]
            key = (pin["args"][0], attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""), attributes.get("sdf_cond", ""), attributes.get("when", ""))
            seen[key] = seen.get(key, 0) + 1
            for table in timing["groups"]:
                if "values" not in table["complex"]:
                    continue
                template = table["args"][0] if table["args"] else "scalar"
                axes, indices = templates.get(template, ((None, None, None), ((), (), ())))
                if template != "scalar" and template not in templates:
                    raise ViewError(f"{path}: table template {template} is not defined")
                indices = tuple(tuple(numbers(table["complex"][f"index_{number}"])[0]) if f"index_{number}" in table["complex"]
                                else indices[number - 1] for number in (1, 2, 3))
                values = [[value * scale for value in row] for row in numbers(table["complex"]["values"])]
                arcs[key + (seen[key], table["type"])] = (axes, indices, values)
    if not arcs:
        raise ViewError(f"{path}: no timing tables")
    return arcs


# Table lookup with linear inter- and extrapolation
def lookup(index, values, x):
    if len(index) < 2:
        return values[0]
    position = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    weight = (x - low) / (high - low) if high != low else 0.0
    return values[position] + weight * (values[position + 1] - values[position])


# Value of a table at a point; a table of one axis holds a single row
def table_value(indices, values, first, second):
    if not indices[0]:
        return values[0][0]
    if not indices[1]:
        return lookup(indices[0], values[0], first)
    column = [lookup(indices[1], row, second) for row in values]
    return lookup(indices[0], column, first)


# Points of a table and its values there
def table_points(indices, values):
    if not indices[0]:
        return [((0.0, 0.0), values[0][0])]
    if not indices[1]:
        return [((first, 0.0), value) for first, value in zip(indices[0], values[0])]
    return [((first, second), value) for first, row in zip(indices[0], values) for second, value in zip(indices[1], row)]


# Largest difference of the second table from the first, at the first table's
# points, with its sign
def table_difference(base, view):
    base_axes, base_indices, base_values = base
    view_axes, view_indices, view_values = view
    if base_axes != view_axes:
        raise ViewError(f"axes {view_axes} against {base_axes}")
    points = table_points(base_indices, base_values)
    if base_indices == view_indices:
        other = table_points(view_indices, view_values)
        if len(other) != len(points):
            raise ViewError(f"{len(other)} values against {len(points)}")
        differences = [other_value - value for (_, value), (_, other_value) in zip(points, other)]
    else:
        differences = [table_value(view_indices, view_values, *point) - value for point, value in points]
    return max(differences, key=abs)


def arc_label(key):
    pin, related, timing_type, sense, condition, when, occurrence, table = key
    label = f"{related} -> {pin} {timing_type} {table}"
    if condition:
        label += " early"
    if occurrence > 1:
        label += f" #{occurrence}"
    return label


def compare_liberty(arguments):
    failed = 0
    for corner, base_path, view_path in arguments.corner:
        key = f"{arguments.key}_{corner.lower()}"
        corner = corner.upper()
        try:
            base = liberty_arcs(base_path)
            view = liberty_arcs(view_path)
        except (ViewError, OSError, ValueError, IndexError) as error:
            print(f"check {key} miss {error}")
            failed += 1
            continue
        print(f"Timing view {view_path}: {len(view)} tables, against {base_path}: {len(base)} tables", flush=True)
        misses = []
        differences = []
        for name in sorted(set(base) - set(view)):
            misses.append(f"{arc_label(name)} missing")
        for name in sorted(set(view) - set(base)):
            misses.append(f"{arc_label(name)} extra")
        for name in sorted(set(base) & set(view)):
            try:
                differences.append((table_difference(base[name], view[name]), name))
            except ViewError as error:
                misses.append(f"{arc_label(name)}: {error}")
        differences.sort(key=lambda item: abs(item[0]), reverse=True)
        over = [(difference, name) for difference, name in differences if abs(difference) > arguments.limit]
        for difference, name in over:
            misses.append(f"{arc_label(name)}: {difference:+.2f} ps")
        if differences:
            worst, name = differences[0]
            print(f"{corner}: worst difference {worst:+.2f} ps over {len(differences)} tables, at {arc_label(name)}")
        for miss in misses[:12]:
            print(f"  MISS  {corner} {miss}")
        if len(misses) > 12:
            print(f"  ... {len(misses) - 12} more")
        if misses or not differences:
            print(f"check {key} miss {len(over)} of {len(differences)} tables over {arguments.limit:g} ps, "
                  f"{len(misses) - len(over)} arcs unmatched")
            failed += 1
        else:
            print(f"check {key} pass {len(differences)} tables within {arguments.limit:g} ps, worst {differences[0][0]:+.2f} ps")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare a block's views with another run's.")
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="pins and outline of two abstracts")
    lef.add_argument("--base", required=True)
    lef.add_argument("--view", required=True)
    lef.add_argument("--key", default="lef_pins")
    liberty = commands.add_parser("liberty", help="every timing arc of two views, corner by corner")
    liberty.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "BASE", "VIEW"))
    liberty.add_argument("--limit", type=float, default=5.0, help="largest difference in ps")
    liberty.add_argument("--key", default="liberty_arcs")
    arguments = parser.parse_args()
    try:
        if arguments.command == "lef":
            return compare_lef(arguments)
        return compare_liberty(arguments)
    except (ViewError, OSError) as error:
        print(f"check {arguments.key} miss {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
