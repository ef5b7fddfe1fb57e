#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

import view_checksums


class ViewError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def tail(path, size=4096):
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - size))
        return handle.read().decode("latin-1")


# Check a view by the marks of its format
def check_gds(path, level):
    if open(path, "rb").read(4) != b"\x00\x06\x00\x02":
        raise ViewError("no GDSII header record")
    name = level.encode()
    if len(name) % 2:
        name += b"\x00"
    record = len(name) + 4
    with open(path, "rb") as handle:
        if record.to_bytes(2, "big") + b"\x06\x06" + name not in handle.read():
            raise ViewError(f"no structure named {level}")


def check_lef(path, level):
    text = open(path).read()
    if not re.search(rf"^MACRO {level}\s*$", text, re.M):
        raise ViewError(f"no MACRO {level}")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if not re.search(rf"^\s*PIN {net}\s*\n(?:.*\n){{0,3}}\s*USE {use} ;", text, re.M):
            raise ViewError(f"no {net} pin with USE {use}")
    if not re.search(r"^\s*OBS\s*$", text, re.M):
        raise ViewError("no obstructions")


def check_liberty(path, level, corner):
    text = head(path)
    if f"library ({level}_{corner.lower()})" not in text:
        raise ViewError(f"no library {level}_{corner.lower()}")
    comment = re.search(r'comment : "([^"]*)";', text)
    if not comment or f"corner {corner.upper()} " not in comment.group(1):
        raise ViewError(f"header comment does not name corner {corner.upper()}")
    if not re.search(rf'cell \("?{level}"?\)', open(path).read()):
        raise ViewError(f"no cell {level}")
    return comment.group(1)


def check_verilog(path, level, supplies):
    text = head(path, 1 << 16)
    if not re.search(rf"^module {level}\b", text, re.M):
        raise ViewError(f"no module {level}")
    if "endmodule" not in tail(path):
        raise ViewError("no endmodule at the end")
    if supplies and not re.search(r"^\s*(inout|input)\s+VDD\s*;", text, re.M):
        raise ViewError("no VDD port")


def check_spef(path, level):
    text = head(path)
    if f'*DESIGN "{level}"' not in text:
        raise ViewError(f"no *DESIGN {level}")
    if "*D_NET" not in tail(path, 1 << 16):
        raise ViewError("no *D_NET near the end")


def check_sdc(path, level):
    text = open(path).read()
    if "create_clock" not in text:
        raise ViewError("no create_clock")


def check_spare_map(path, handoff, levels):
    """Read the spare map back against each level's hand-off netlist"""
    text = open(path).read()
    roles = dict(re.findall(r"^``(\w+)``\s+``(\w+)``\s*$", text, re.M))
    if len(roles) != 17:
        raise ViewError(f"{len(roles)} cell roles in the map, expected 17")
    counts = {}
    for level in levels:
        section = re.search(rf"^{level}\n-+\n(.*?)(?=^\w+\n-+\n|\Z)", text, re.M | re.S)
        if not section:
            raise ViewError(f"no section for {level}")
        clusters = re.findall(r"^(\d+)\s+[-\d.]+, [-\d.]+\s", section.group(1), re.M)
        netlist = open(os.path.join(handoff, level, f"{level}.v")).read()
        cells = re.findall(r"^\s*(\w+)\s+\\?(spare_(\d+)_(\w+))\s*\(", netlist, re.M)
        found = {int(number) for _, _, number, _ in cells}
        if found != {int(number) for number in clusters}:
            raise ViewError(f"{level}: the map lists {len(clusters)} clusters, the netlist holds {len(found)}")
        for master, name, _, role in cells:
            if roles.get(role) != master:
                raise ViewError(f"{level}: {name} is {master} in the netlist, {roles.get(role)} in the map")
        if len(cells) != 17 * len(found):
            raise ViewError(f"{level}: {len(cells)} spare cells in the netlist for {len(found)} clusters")
        counts[level] = len(found)
    return counts


def sdc_period(path, clock):
    for line in open(path):
        words = line.split()
        if words[:1] == ["create_clock"] and "-name" in words and "-period" in words:
            if words[words.index("-name") + 1] == clock:
                return float(words[words.index("-period") + 1])
    raise ViewError(f"no create_clock of {clock} with a period")


# Instances of each block that a netlist places, the kit's cells left out
def block_counts(path):
    counts = {}
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", open(path).read(), re.M):
        if master != "module" and not re.search(r"_ASAP7_75t_\w+$", master):
            counts[master] = counts.get(master, 0) + 1
    return counts


def check_feed_points(path):
    counts = {}
    for line in open(path):
        match = re.match(r"\s*sources\.(\w+) = (.*)$", line)
        if match:
            counts[match.group(1)] = len(re.findall(r'\["\w+", [-\d.]+, [-\d.]+\]', match.group(2)))
    if not counts.get("VDD") or not counts.get("VSS"):
        raise ViewError("no feed points for VDD and VSS")
    return counts


# Figures that the integration notes take from the views
def lef_figures(path, level):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    edges = {"west": [], "east": [], "south": [], "north": [], "inside": []}
    supplies = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = pin.group(1), pin.group(2)
        layers = re.findall(r"LAYER (\S+) ;", body)
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)]
        if re.search(r"USE (POWER|GROUND)", body):
            supplies[name] = (sorted(set(layers)), len(rects))
            continue
        x1, y1, x2, y2 = rects[0]
        if x1 <= 0:
            edges["west"].append((y1 + y2) / 2)
        elif x2 >= width:
            edges["east"].append((y1 + y2) / 2)
        elif y1 <= 0:
            edges["south"].append((x1 + x2) / 2)
        elif y2 >= height:
            edges["north"].append((x1 + x2) / 2)
        else:
            edges["inside"].append(0.0)
    figures = {"width_um": width, "height_um": height, "area_mm2": round(width * height * 1e-6, 5)}
    for edge, places in edges.items():
        figures[f"pins_{edge}"] = len(places)
        if places and edge != "inside":
            figures[f"pins_{edge}_from_um"] = round(min(places), 3)
            figures[f"pins_{edge}_to_um"] = round(max(places), 3)
    for net, (layers, count) in supplies.items():
        figures[f"{net.lower()}_layers"] = layers
        figures[f"{net.lower()}_shapes"] = count
    return figures


# Clock tree delays that the model declares at each clock pin, at the
# smallest input transition of its table
def clock_tree_figures(path):
    text = open(path).read()
    figures = {}
    for pin in re.finditer(r'pin\("?(\w+)"?\) \{(.*?)\n    \}', text, re.S):
        for side in ("min", "max"):
            match = re.search(rf"timing_type : {side}_clock_tree_path;.*?cell_rise\([^)]*\) \{{\s*values\(\"([-\d.]+)", pin.group(2), re.S)
            if match:
                figures[(pin.group(1), side)] = float(match.group(1))
    return figures


def port_figures(path):
    worst = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ViewError(f"{path}: unread line {line.strip()!r}")
        for kind, value in (("setup", fields[2]), ("hold", fields[3])):
            if value == "INF":
                continue
            number = float(value)
            if kind not in worst or number < worst[kind][0]:
                worst[kind] = (number, fields[0])
    if len(worst) != 2:
        raise ViewError(f"{path}: no timed port")
    return worst["setup"], worst["hold"]


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    return '"' + str(value).replace("\\", "\\\\").replace('"', '\\"') + '"'


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ViewError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def modified(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and list them with their checksums.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--feed-points", nargs="*", default=[], help="levels that hand off the feed points of their mesh")
    parser.add_argument("--spare-map", help="the spare map, read back against each level's netlist")
    parser.add_argument("--grade", help="speed grade that the views are built for")
    parser.add_argument("--period", type=float, help="clock period of the grade in ps, held against each level's constraints")
    parser.add_argument("--clock", default="core_clk", help="clock that the grade's period applies to")
    parser.add_argument("--cascade-depth", type=int,
                        help="tiles in the cascade, held against the first level's instances in the last level's netlist")
    parser.add_argument("--tile-release", help="release whose tile the top places")
    parser.add_argument("--tile-layout", help="release whose layout that tile is")
    parser.add_argument("--tile-list", help="content checksums that the tile's views must match")
    parser.add_argument("--tile-view", action="append", default=[], metavar="NAME=PATH",
                        help="a view of the tile that the top places, listed with its content checksum")
    arguments = parser.parse_args()
    if (arguments.grade is None) != (arguments.period is None):
        parser.error("--grade and --period go together")
    if (arguments.tile_release is None) != (not arguments.tile_view):
        parser.error("--tile-release and --tile-view go together")
    if arguments.cascade_depth is not None and len(arguments.levels) < 2:
        parser.error("--cascade-depth needs the tile's level and the top's")
    # A later --tile-view of a name replaces the earlier one
    tile_views = {}
    for item in arguments.tile_view:
        name, _, path = item.partition("=")
        if not name or not path:
            parser.error(f"--tile-view {item}: expected NAME=PATH")
        tile_views[name] = path

    # Views that every level must hand off
    expected = []
    for level in arguments.levels:
        folder = os.path.join(arguments.handoff, level)
        expected.append((level, "gds", "", f"{folder}/{level}.gds"))
        expected.append((level, "lef", "", f"{folder}/{level}.lef"))
        for corner in arguments.corners:
            expected.append((level, "liberty", corner.upper(), f"{folder}/{level}_{corner.lower()}.lib"))
        expected.append((level, "netlist", "", f"{folder}/{level}.v"))
        expected.append((level, "netlist_supplies", "", f"{folder}/{level}_pg.v"))
        expected.append((level, "spef", "rcx_patterns", f"{folder}/{level}.spef"))
        for mode in arguments.modes:
            expected.append((level, "sdc", mode, f"{folder}/{level}_{mode}.sdc"))
        if level in arguments.feed_points:
            expected.append((level, "feed_points", "", f"{folder}/{level}_feed_points.toml"))

    if arguments.spare_map:
        expected.append(("all", "spare_map", "", arguments.spare_map))

    misses = []
    entries = []
    comments = {}
    feed_points = {}
    spare_clusters = {}
    print(f"Checking {len(expected)} views in {arguments.handoff}", flush=True)
    for level, kind, condition, path in expected:
        try:
            if not os.path.isfile(path):
                raise ViewError("missing")
            if os.path.getsize(path) == 0:
                raise ViewError("empty")
            if kind == "gds":
                check_gds(path, level)
            elif kind == "lef":
                check_lef(path, level)
            elif kind == "liberty":
                comments[(level, condition)] = check_liberty(path, level, condition)
            elif kind in ("netlist", "netlist_supplies"):
                check_verilog(path, level, kind == "netlist_supplies")
            elif kind == "spef":
                check_spef(path, level)
            elif kind == "sdc":
                check_sdc(path, level)
            elif kind == "feed_points":
                feed_points[level] = check_feed_points(path)
            elif kind == "spare_map":
                spare_clusters = check_spare_map(path, arguments.handoff, arguments.levels)
        except (ViewError, OSError, UnicodeDecodeError) as error:
            misses.append(f"{os.path.relpath(path, arguments.handoff)}: {error}")
            continue
        entries.append((level, kind, condition, path, os.path.getsize(path), digest(path)))
        print(f"  {os.path.relpath(path, arguments.handoff):32} {os.path.getsize(path):>11} bytes", flush=True)

    # Every level's functional constraints must clock the grade at its period
    if arguments.period is not None:
        for level in arguments.levels:
            try:
                period = sdc_period(os.path.join(arguments.handoff, level, f"{level}_func.sdc"), arguments.clock)
            except (ViewError, OSError, ValueError) as error:
                misses.append(f"period of {level}: {error}")
                continue
            if period != arguments.period:
                misses.append(f"period of {level}: {arguments.clock} at {period:g} ps in {level}_func.sdc, "
                              f"grade {arguments.grade} at {arguments.period:g} ps")

    # The top must place as many tiles as the cascade is deep
    blocks = {}
    if arguments.cascade_depth is not None:
        tile, top = arguments.levels[0], arguments.levels[-1]
        try:
            blocks = block_counts(os.path.join(arguments.handoff, top, f"{top}.v"))
        except OSError as error:
            misses.append(f"cascade depth: {error}")
        else:
            print(f"  {top}.v places " + ", ".join(f"{count} {name}" for name, count in sorted(blocks.items())), flush=True)
            if blocks.get(tile, 0) != arguments.cascade_depth:
                misses.append(f"cascade depth {arguments.cascade_depth}: {top}.v places {blocks.get(tile, 0)} {tile}")

    # The tile's views, by content checksum, against the release's list
    tile_sums = {}
    if tile_views:
        expected_sums = {}
        if arguments.tile_list:
            try:
                expected_sums = view_checksums.read_list(arguments.tile_list)
            except (view_checksums.ViewError, OSError) as error:
                misses.append(f"tile views: {error}")
        for name, path in tile_views.items():
            try:
                tile_sums[name] = view_checksums.checksum(path)
            except (view_checksums.ViewError, OSError) as error:
                misses.append(f"tile view {name}: {error}")
                continue
            print(f"  tile {name:27} {tile_sums[name][:16]}  {path}", flush=True)
            if expected_sums and name not in expected_sums:
                misses.append(f"tile view {name}: not in {arguments.tile_list}")
            elif expected_sums and tile_sums[name] != expected_sums[name]:
                misses.append(f"tile view {name}: {path} differs from {arguments.tile_list}, "
                              f"{tile_sums[name][:16]} against {expected_sums[name][:16]}")
        for name in expected_sums:
            if name not in tile_views:
                misses.append(f"tile view {name}: listed in {arguments.tile_list} but not given")

    # Nothing else may stand in the level folders
    listed = {entry[3] for entry in expected}
    for level in arguments.levels:
        folder = os.path.join(arguments.handoff, level)
        for name in sorted(os.listdir(folder)) if os.path.isdir(folder) else []:
            if os.path.join(folder, name) not in listed:
                misses.append(f"{level}/{name}: not a hand-off view")

    # Figures for the integration notes
    figures = {}
    for level in arguments.levels:
        table = {}
        try:
            table.update(lef_figures(os.path.join(arguments.handoff, level, f"{level}.lef"), level))
            for net, count in feed_points.get(level, {}).items():
                table[f"feed_points_{net.lower()}"] = count
            if level in spare_clusters:
                table["spare_clusters"] = spare_clusters[level]
            for corner in arguments.corners:
                liberty = os.path.join(arguments.handoff, level, f"{level}_{corner.lower()}.lib")
                for (clock, side), time in sorted(clock_tree_figures(liberty).items()):
                    table[f"clock_tree_{side}_{clock}_{corner.lower()}_ps"] = time
                comment = comments.get((level, corner.upper()), "")
                for clock, time in re.findall(r"(\w+) ([-\d.]+) ps", comment):
                    table[f"mean_clock_arrival_{clock}_{corner.lower()}_ps"] = float(time)
                ports = os.path.join(arguments.work, f"{level}_{corner.lower()}_ports.txt")
                (setup, setup_port), (hold, hold_port) = port_figures(ports)
                table[f"port_setup_{corner.lower()}_ps"] = round(setup, 1)
                table[f"port_setup_{corner.lower()}_at"] = setup_port
                table[f"port_hold_{corner.lower()}_ps"] = round(hold, 1)
                table[f"port_hold_{corner.lower()}_at"] = hold_port
        except (ViewError, OSError, AttributeError, ValueError) as error:
            misses.append(f"figures of {level}: {error}")
        figures[level] = table

    # Commit of the checkout and the run that made the layouts
    try:
        describe = git("describe", "--always", "--dirty", "--abbrev=12")
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
    except (ViewError, OSError) as error:
        misses.append(f"commit: {error}")
        describe, commit, changed = "unknown", "unknown", ""
    runs = {}
    for level in arguments.levels:
        database = os.path.join(arguments.build, level, "6_final.odb")
        stamp = os.path.join(arguments.build, level, "stamps", "6_final.hash")
        try:
            runs[level] = {"database": os.path.abspath(database), "database_sha256": digest(database),
                           "database_written": modified(database),
                           "final_stage_inputs": open(stamp).read().strip() if os.path.exists(stamp) else "no stamp"}
        except OSError as error:
            misses.append(f"run of {level}: {error}")

    for miss in misses:
        print(f"  MISS  {miss}")
    if misses:
        print(f"check handoff_views miss {len(misses)} of {len(expected)} views or figures missing, empty or unread")
        return 1

    lines = ["# Hand-off views, generated by scripts/handoff_manifest.py through make handoff", "",
             "[source]",
             f"commit = {toml_value(commit)}",
             f"describe = {toml_value(describe)}",
             f"dirty = {toml_value(bool(changed))}",
             f"run = {toml_value(arguments.run)}",
             f"build = {toml_value(os.path.abspath(arguments.build))}", ""]
    if arguments.grade is not None:
        lines += ["[grade]",
                  f"name = {toml_value(arguments.grade)}",
                  f"clock = {toml_value(arguments.clock)}",
                  f"period_ps = {arguments.period:g}", ""]
    if arguments.cascade_depth is not None:
        lines += ["[design]",
                  f"top = {toml_value(arguments.levels[-1])}",
                  f"cascade_depth = {arguments.cascade_depth}", "",
                  "[design.blocks]"]
        lines += [f"{name} = {count}" for name, count in sorted(blocks.items())]
        lines.append("")
    if tile_views:
        lines += ["[tile]",
                  f"level = {toml_value(arguments.levels[0])}",
                  f"release = {toml_value(arguments.tile_release)}"]
        if arguments.tile_layout is not None:
            lines.append(f"layout_release = {toml_value(arguments.tile_layout)}")
        if arguments.tile_list is not None:
            lines.append(f"list = {toml_value(arguments.tile_list)}")
        lines.append("")
        for name, path in tile_views.items():
            lines += ["[[tile.view]]",
                      f"name = {toml_value(name)}",
                      f"path = {toml_value(os.path.abspath(path))}",
                      f"content_sha256 = {toml_value(tile_sums[name])}", ""]
    for level in arguments.levels:
        lines.append(f"[run.{level}]")
        lines += [f"{key} = {toml_value(value)}" for key, value in runs[level].items()]
        lines.append("")
    for level in arguments.levels:
        lines.append(f"[figures.{level}]")
        lines += [f"{key} = {toml_value(value)}" for key, value in figures[level].items()]
        lines.append("")
    for level, kind, condition, path, size, checksum in entries:
        lines += ["[[file]]",
                  f"path = {toml_value(os.path.relpath(path, arguments.handoff))}",
                  f"level = {toml_value(level)}",
                  f"kind = {toml_value(kind)}"]
        if kind == "liberty":
            lines.append(f"corner = {toml_value(condition)}")
        elif kind == "spef":
            lines.append(f"extraction = {toml_value(condition)}")
        elif kind == "sdc":
            lines.append(f"mode = {toml_value(condition)}")
        lines += [f"bytes = {size}", f"sha256 = {toml_value(checksum)}", ""]

    output = os.path.join(arguments.handoff, "manifest.toml")
    with open(output + ".partial", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(output + ".partial", output)
    print(f"Wrote {output}")
    notes = f", grade {arguments.grade} at {arguments.period:g} ps" if arguments.grade is not None else ""
    if arguments.cascade_depth is not None:
        notes += f", cascade depth {arguments.cascade_depth}"
    if tile_views:
        notes += f", release {arguments.tile_release}'s tile in {len(tile_views)} views"
    print(f"check handoff_views pass {len(entries)} views of {len(arguments.levels)} levels, commit {describe}{notes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
