#!/usr/bin/env python3
# Compare a block's abstract and timing views with another run's

import argparse
import bisect
import csv
import hashlib
import os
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


def time_scale(library, path):
    unit = library["attributes"].get("time_unit", "1ns").replace(" ", "")
    if unit not in TIME_UNITS:
        raise ViewError(f"{path}: time unit {unit}")
    return TIME_UNITS[unit]


# Every timing table of the library's single cell, in ps, by arc and table
def liberty_arcs(path):
    return library_arcs(parse_liberty(path), path)


def library_arcs(library, path):
    scale = time_scale(library, path)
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


# Exceptions
# One input a line with its reason: a port, or a bus range such as
# ahb_addr[7:0]. Patterns are refused, so that every excepted input is named.
def read_exceptions(path):
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                raise ViewError(f"{path}:{number}: {fields[0]} has no reason")
            name, reason = fields
            if any(character in name for character in "*?"):
                raise ViewError(f"{path}:{number}: {name} is a pattern, name the inputs")
            match = re.fullmatch(r"([^\[\]]+)\[(\d+):(\d+)\]", name)
            if match:
                bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = -1 if first >= last else 1
                bits = [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
            else:
                bits = [name]
            for bit in bits:
                if bit in ports:
                    raise ViewError(f"{path}:{number}: {bit} is listed twice")
                ports[bit] = reason
    if not ports:
        raise ViewError(f"{path}: no inputs listed")
    return ports


# Port budgets
# Only the commands that define the clocks, their uncertainty and clock-path
# transition, and the input delays are read from the constraints, with the
# variables that hold port lists or the words of at_mean_arrival. Their times
# are in ps, the unit of the kit's libraries.
def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        start = position
        depth = 0
        while position < len(line) and (depth or not line[position].isspace()):
            if line[position] in "{[":
                depth += 1
            elif line[position] in "}]":
                depth -= 1
            position += 1
        words.append(line[start:position])
    return words


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def glob_match(pattern, name):
    expression = "".join(".*" if character == "*" else "." if character == "?" else re.escape(character)
                         for character in pattern)
    return re.fullmatch(expression, name) is not None


# Names in a port or clock list such as [get_ports {a b[*]}], [all_clocks] or $variable
def object_names(word, command, variables, everything):
    if word.startswith("$"):
        if word[1:] not in variables:
            raise ViewError(f"{word} is not a port list")
        return variables[word[1:]]
    if word == f"[{everything}]":
        return ["*"]
    match = re.fullmatch(rf"\[\s*{command}\s+(.*)\]", word, re.S)
    if not match:
        raise ViewError(f"{word} is not a {command} list")
    return [unbrace(name) for name in tcl_words(unbrace(match.group(1).strip()))]


# Commands of a Tcl file with their first line numbers, continuations joined
def sdc_commands(path):
    command = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not command:
                start = number
            command += line.rstrip("\n")
            if command.endswith("\\"):
                command = command[:-1] + " "
                continue
            command, text = "", command.strip()
            if text and not text.startswith("#"):
                yield start, tcl_words(text)


def read_budgets(path):
    clocks = {}
    delays = []
    port_lists = {}
    arrivals = {}
    for number, words in sdc_commands(path):
        command, options = words[0], words[1:]
        where = f"{path}:{number}"
        if command == "set" and len(options) == 2:
            match = re.fullmatch(r"\[\s*at_mean_arrival\s+(\S+)\s*\]", options[1])
            if match:
                arrivals[options[0]] = match.group(1)
            elif options[1].startswith("[get_ports"):
                port_lists[options[0]] = object_names(options[1], "get_ports", port_lists, "all_inputs")
        elif command == "create_clock":
            settings = {}
            position = 0
            while position < len(options) - 1:
                if options[position] in ("-name", "-period", "-waveform"):
                    settings[options[position]] = options[position + 1]
                    position += 1
                position += 1
            sources = object_names(options[-1], "get_ports", port_lists, "all_inputs")
            if "-period" not in settings:
                raise ViewError(f"{where}: create_clock without -period")
            name = settings.get("-name", sources[0])
            clocks[name] = {"period": float(settings["-period"]), "sources": sources, "setup": 0.0, "hold": 0.0,
                            "transition": None}
        elif command == "set_clock_uncertainty" and "-from" not in options and "-to" not in options:
            sides = [side for side in ("setup", "hold") if f"-{side}" in options] or ["setup", "hold"]
            value = float(next(word for word in options if not word.startswith(("-", "["))))
            for clock in clock_list(options[-1], clocks, where):
                for side in sides:
                    clocks[clock][side] = value
        elif command == "set_max_transition" and "-clock_path" in options:
            value = float(options[options.index("-clock_path") + 1])
            for clock in clock_list(options[-1], clocks, where):
                clocks[clock]["transition"] = value
        elif command == "set_input_delay":
            delays.append(input_delay(options, port_lists, arrivals, where))
    if not clocks:
        raise ViewError(f"{path}: no create_clock")
    return {"path": path, "clocks": clocks, "delays": delays}


def clock_list(word, clocks, where):
    names = object_names(word, "get_clocks", {}, "all_clocks")
    found = [clock for clock in clocks if any(glob_match(name, clock) for name in names)]
    if not found:
        raise ViewError(f"{where}: {word} names no clock")
    return found


# One set_input_delay: its ports, clock, reference, sides and delay
def input_delay(options, port_lists, arrivals, where):
    clock = None
    against = "clock"
    sides = ("max", "min")
    values = []
    position = 0
    while position < len(options):
        word = options[position]
        if word.startswith("{*}$"):
            if word[4:] not in arrivals:
                raise ViewError(f"{where}: {word} does not hold the words of at_mean_arrival")
            clock, against = arrivals[word[4:]], "mean"
        elif word == "-clock":
            position += 1
            clock = unbrace(options[position])
        elif word in ("-max", "-min"):
            sides = (word[1:],)
        elif word in ("-rise", "-fall", "-add_delay"):
            pass
        elif word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
            raise ViewError(f"{where}: set_input_delay {word} is not read here")
        else:
            values.append(word)
        position += 1
    if clock is None or len(values) != 2:
        raise ViewError(f"{where}: set_input_delay without a clock, a delay and ports")
    return object_names(values[1], "get_ports", port_lists, "all_inputs"), clock, against, sides, float(values[0])


# Latest -max and -min input delay of a port on a clock, as the timer keeps them
def port_budget(budgets, port, clock):
    found = {}
    for patterns, delay_clock, against, sides, value in budgets["delays"]:
        if delay_clock == clock and any(glob_match(pattern, port) for pattern in patterns):
            for side in sides:
                found[side] = (value, against)
    if len(found) != 2:
        raise ViewError(f"{port} has no -max and -min input delay on {clock} in {budgets['path']}")
    return found


def related_clock(budgets, pin):
    for name, clock in budgets["clocks"].items():
        if pin in clock["sources"]:
            return name, clock
    raise ViewError(f"no clock of {budgets['path']} enters at {pin}")


# Mean register clock arrival of each clock, from the view's header comment
def view_arrivals(library, path):
    match = re.search(r"mean register clock arrival (.*)", library["attributes"].get("comment", ""))
    if not match:
        raise ViewError(f"{path}: the header gives no mean register clock arrival")
    return {clock: float(time) for clock, time in re.findall(r"(\S+) (-?[\d.]+) ps", match.group(1))}


# Worst value of a setup or hold table for the budget. The clock's transition at
# the port is bounded by the constraints' clock-path limit, so that axis is read
# up to the limit; the data transition is read over the whole table.
def budget_value(axes, indices, values, transition):
    grids = []
    for axis, index in zip(axes[:2], indices[:2]):
        if not index:
            grids.append([0.0])
        elif axis == "related_pin_transition" and transition is not None and transition < index[-1]:
            grids.append([value for value in index if value < transition] + [transition])
        else:
            grids.append(list(index))
    return max(table_value(indices, values, first, second) for first in grids[0] for second in grids[1])


# Slack of an arc against its port's budget. The budget counts from the mean
# register clock arrival where the constraints use at_mean_arrival.
def budget_slack(budgets, key, table, arrivals, scale, path):
    pin, related, timing_type = key[:3]
    if not timing_type.endswith("_rising"):
        raise ViewError(f"{path}: {arc_label(key)} is not a rising-edge check")
    name, clock = related_clock(budgets, related)
    delays = port_budget(budgets, pin, name)
    references = {}
    for side, (_, against) in delays.items():
        if against == "mean" and name not in arrivals:
            raise ViewError(f"{path}: no mean register clock arrival of {name}")
        references[side] = arrivals[name] if against == "mean" else 0.0
    axes, indices, values = table
    transition = clock["transition"] / scale if clock["transition"] is not None else None
    worst = budget_value(axes, indices, values, transition)
    if timing_type.startswith("setup_"):
        return clock["period"] - clock["setup"] - references["max"] - delays["max"][0] - worst
    return references["min"] + delays["min"][0] - clock["hold"] - worst


def bit_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def file_checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Excepted arcs with their shift and budget slack, one row for each input and
# check, the corners side by side
def write_arcs_table(arguments, corners, shifts):
    rows = sorted({(port, check) for corner in corners for port, check in shifts[corner]},
                  key=lambda item: bit_order(item[0]) + (item[1] != "setup",))
    header = [
        f"# Generated by scripts/compare_views.py through {arguments.table_command}",
        "# This file must not be edited. Write it again with that command.",
        f"# Setup and hold arcs of the inputs listed in {arguments.exceptions}, in ps. The shift is the largest",
        "# change of the arc's tables at their points against the base; the slack is the view's against the port",
        f"# budget of {arguments.budgets}, at the worst point of the tables.",
    ]
    for corner, base_path, view_path in arguments.corner:
        header.append(f"# {corner.lower()} base {os.path.basename(base_path)} sha256 {file_checksum(base_path)}")
        header.append(f"# {corner.lower()} view {os.path.basename(view_path)} sha256 {file_checksum(view_path)}")
    columns = ["port", "check"] + [f"shift_{corner}_ps" for corner in corners] + [f"slack_{corner}_ps" for corner in corners]
    partial = arguments.table + ".partial"
    with open(partial, "w", newline="") as handle:
        handle.write("\n".join(header) + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(columns)
        for port, check in rows:
            figures = [shifts[corner].get((port, check)) for corner in corners]
            writer.writerow([port, check] + [f"{figure[0]:+.3f}" if figure else "" for figure in figures]
                            + [f"{figure[1]:.3f}" if figure else "" for figure in figures])
    os.replace(partial, arguments.table)
    print(f"Wrote {arguments.table}: {len(rows)} arcs at {len(corners)} corners")


# Kind of an arc: a clock's minimum period, an excepted input's check, or held to the limit
def arc_kind(name, periods, exceptions):
    pin, _, timing_type = name[:3]
    if pin in periods and timing_type == "minimum_period":
        return "period"
    if pin in exceptions and timing_type.startswith(("setup_", "hold_")):
        return "excepted"
    return "held"


def check_held(key, corner, held, misses, limit):
    held = sorted(held, key=lambda item: abs(item[0]), reverse=True)
    over = [(difference, name) for difference, name in held if abs(difference) > limit]
    misses = misses + [f"{arc_label(name)}: {difference:+.2f} ps" for difference, name in over]
    if held:
        worst, name = held[0]
        print(f"{corner}: worst difference {worst:+.2f} ps over {len(held)} tables, at {arc_label(name)}")
    for miss in misses[:12]:
        print(f"  MISS  {corner} {miss}")
    if len(misses) > 12:
        print(f"  ... {len(misses) - 12} more")
    if misses or not held:
        print(f"check {key} miss {len(over)} of {len(held)} tables over {limit:g} ps, {len(misses) - len(over)} arcs unmatched")
        return False
    print(f"check {key} pass {len(held)} tables within {limit:g} ps, worst {held[0][0]:+.2f} ps")
    return True


def check_periods(key, corner, periods, tables, base, view, limit):
    misses = []
    for clock in sorted(periods):
        found = [(difference, name) for difference, name in tables if name[0] == clock]
        if not found:
            misses.append(f"{clock} has no minimum period in both views")
            continue
        difference, name = max(found, key=lambda item: abs(item[0]))
        print(f"{corner}: {clock} minimum period {view[name][2][0][0]:.2f} ps, against {base[name][2][0][0]:.2f} ps, "
              f"{difference:+.2f} ps")
        if abs(difference) > limit:
            misses.append(f"{clock} minimum period {difference:+.2f} ps")
    for miss in misses:
        print(f"  MISS  {corner} {miss}")
    if misses:
        print(f"check {key}_period miss {len(misses)} of {len(periods)} clocks over {limit:g} ps or unmatched")
        return False
    worst = max((difference for difference, _ in tables), key=abs)
    print(f"check {key}_period pass minimum period of {', '.join(sorted(periods))} within {limit:g} ps, {worst:+.2f} ps")
    return True


# Each excepted input's setup and hold, with the largest shift of its tables and
# the least slack against its budget, in the view and in the base
def excepted_arcs(tables, base, view, base_library, view_library, paths, budgets):
    base_path, view_path = paths
    arrivals = (view_arrivals(base_library, base_path), view_arrivals(view_library, view_path))
    scales = (time_scale(base_library, base_path), time_scale(view_library, view_path))
    arcs = {}
    for difference, name in tables:
        base_slack = budget_slack(budgets, name, base[name], arrivals[0], scales[0], base_path)
        slack = budget_slack(budgets, name, view[name], arrivals[1], scales[1], view_path)
        item = (name[0], name[2].split("_")[0])
        shift, least, least_base, label = arcs.get(item, (0.0, slack, base_slack, arc_label(name)))
        if slack < least:
            least, least_base, label = slack, base_slack, arc_label(name)
        arcs[item] = (max(shift, difference, key=abs), least, least_base, label)
    return arcs


def check_exceptions(key, corner, exceptions, listed, arcs, error):
    misses = [f"{port} has no setup or hold arc in the base" for port in sorted(set(exceptions) - listed, key=bit_order)]
    if error:
        misses.append(f"budget not read: {error}")
    for (port, check), (shift, slack, base_slack, label) in sorted(arcs.items(),
                                                                   key=lambda item: bit_order(item[0][0]) + (item[0][1] != "setup",)):
        mark = "MISS " if slack < 0 else "except"
        print(f"  {mark} {corner} {port} {check}: budget slack {slack:.2f} ps (base {base_slack:.2f} ps), "
              f"shift {shift:+.2f} ps, at {label}")
    over = [item for item, figures in arcs.items() if figures[1] < 0]
    for miss in misses:
        print(f"  MISS  {corner} {miss}")
    if misses or over or not arcs:
        print(f"check {key}_exceptions miss {len(over)} of {len(arcs)} excepted arcs over their budgets, "
              f"{len(misses)} inputs or budgets unread")
        return False
    shift = max((figures[0] for figures in arcs.values()), key=abs)
    slack, (port, check) = min((figures[1], item) for item, figures in arcs.items())
    print(f"check {key}_exceptions pass {len(arcs)} arcs of {len({port for port, _ in arcs})} excepted inputs "
          f"within their budgets, least slack {slack:.2f} ps ({port} {check}), largest shift {shift:+.2f} ps")
    return True


def compare_liberty(arguments):
    exceptions = {}
    budgets = None
    if arguments.exceptions:
        try:
            exceptions = read_exceptions(arguments.exceptions)
            budgets = read_budgets(arguments.budgets)
        except (ViewError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
            for corner, _, _ in arguments.corner:
                print(f"check {arguments.key}_{corner.lower()}_exceptions miss {error}")
            return 1
        print(f"Excepted inputs from {arguments.exceptions}: {len(exceptions)}, budgets from {arguments.budgets}", flush=True)
    periods = set(arguments.period)

    failed = 0
    shifts = {}
    for corner, base_path, view_path in arguments.corner:
        key = f"{arguments.key}_{corner.lower()}"
        corner = corner.upper()
        try:
            base_library = parse_liberty(base_path)
            view_library = parse_liberty(view_path)
            base = library_arcs(base_library, base_path)
            view = library_arcs(view_library, view_path)
        except (ViewError, OSError, ValueError, IndexError) as error:
            print(f"check {key} miss {error}")
            failed += 1
            continue
        print(f"Timing view {view_path}: {len(view)} tables, against {base_path}: {len(base)} tables", flush=True)

        # Match the tables and sort their differences by kind
        misses = [f"{arc_label(name)} missing" for name in sorted(set(base) - set(view))]
        misses += [f"{arc_label(name)} extra" for name in sorted(set(view) - set(base))]
        differences = {"held": [], "period": [], "excepted": []}
        for name in sorted(set(base) & set(view)):
            try:
                differences[arc_kind(name, periods, exceptions)].append((table_difference(base[name], view[name]), name))
            except ViewError as error:
                misses.append(f"{arc_label(name)}: {error}")

        passed = check_held(key, corner, differences["held"], misses, arguments.limit)
        if periods:
            passed &= check_periods(key, corner, periods, differences["period"], base, view, arguments.limit)
        if exceptions:
            listed = {name[0] for name in base if arc_kind(name, periods, exceptions) == "excepted"}
            arcs, error = {}, None
            try:
                arcs = excepted_arcs(differences["excepted"], base, view, base_library, view_library,
                                     (base_path, view_path), budgets)
            except (ViewError, KeyError, ValueError) as problem:
                error = problem
            shifts[corner.lower()] = {item: figures[:2] for item, figures in arcs.items()}
            passed &= check_exceptions(key, corner, exceptions, listed, arcs, error)
        failed += 0 if passed else 1

    if arguments.table:
        corners = [corner.lower() for corner, _, _ in arguments.corner]
        if all(shifts.get(corner) for corner in corners):
            write_arcs_table(arguments, corners, shifts)
        else:
            print(f"{arguments.table} not written, since a corner's excepted arcs were not read")
            failed += 1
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
    liberty.add_argument("--period", action="append", default=[], metavar="CLOCK",
                         help="clock whose minimum period is checked on its own line")
    liberty.add_argument("--exceptions", metavar="LIST",
                         help="inputs whose setup and hold arcs are held to their port budgets instead of the limit")
    liberty.add_argument("--budgets", metavar="SDC", help="constraints that give the excepted inputs' budgets")
    liberty.add_argument("--table", metavar="CSV", help="write the excepted arcs with their shift and slack")
    liberty.add_argument("--table-command", default="scripts/compare_views.py liberty --table",
                         help="command named in the table's header")
    arguments = parser.parse_args()
    if arguments.command == "liberty":
        if arguments.exceptions and not arguments.budgets:
            parser.error("--exceptions needs --budgets")
        if arguments.table and not arguments.exceptions:
            parser.error("--table needs --exceptions")
    try:
        if arguments.command == "lef":
            return compare_lef(arguments)
        return compare_liberty(arguments)
    except (ViewError, OSError) as error:
        print(f"check {arguments.key} miss {error}")
        return 1

if __name__ == "__main__":
    sys.exit(main())
