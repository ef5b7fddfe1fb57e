#!/usr/bin/env python3
# GDS comparison by layer

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
ORIENTATIONS = ("r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135")
WIRING = re.compile(r"^[MV]\d+$")
SHOWN = 8


class LayerError(Exception):
    pass


# Layer names
def default_maps():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
    return [os.path.join(folder, "asap7.lyt"), os.path.join(folder, "asap7.lyp")]


# Read names from the technology's layer map first, then from the layer
# properties, whose names carry the purpose as a second word (M1 pin)
def read_names(paths):
    names = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        if path.endswith(".lyt"):
            for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", text):
                names.setdefault((int(layer), int(datatype)), name.strip().upper())
        else:
            for body in re.findall(r"<properties>(.*?)</properties>", text, re.S):
                name = re.search(r"<name>(.*?)</name>", body)
                source = re.search(r"<source>\s*(\d+)/(\d+)", body)
                if not name or not source:
                    continue
                words = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name.group(1)).split()
                if not words:
                    continue
                if len(words) > 1 and words[-1].lower() in PURPOSES:
                    family = "_".join(words[:-1])
                    label = family if words[-1].lower() == "drawing" else f"{family}.{words[-1].upper()}"
                else:
                    label = "_".join(words)
                names.setdefault((int(source.group(1)), int(source.group(2))), label)
    if not names:
        raise LayerError(f"no layer names in {', '.join(paths)}")
    return names


def layer_label(names, key):
    return names.get(key, f"{key[0]}/{key[1]}")


def family(label):
    return label.split(".")[0]


# Expand M1-M7 into M1,...,M7
def allowed_set(text):
    allowed = set()
    for word in filter(None, (word.strip() for word in (text or "").split(","))):
        span = re.match(r"^([A-Za-z]+)(\d+)-(?:\1)?(\d+)$", word)
        if span:
            low, high = int(span.group(2)), int(span.group(3))
            if low > high:
                raise LayerError(f"empty range {word}")
            allowed.update(f"{span.group(1).upper()}{number}" for number in range(low, high + 1))
        else:
            allowed.add(word.upper())
    return allowed


# A name allows its own layer and datatype alone, so that M4 does not allow
# the pins and labels on M4.PIN and M4.LABEL
def is_allowed(allowed, key, label):
    return label.upper() in allowed or f"{key[0]}/{key[1]}" in allowed


# A via is a cell without instances whose shapes lie on wiring layers alone,
# with at least one cut; its instances count as shapes of those layers
def via_layers(layout, cell, names):
    if cell.child_instances():
        return None
    keys = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    families = {family(layer_label(names, key)) for key in keys}
    if not keys or not all(WIRING.match(name) for name in families) or not any(name.startswith("V") for name in families):
        return None
    return keys


class Side:
    def __init__(self, path, names):
        self.path = path
        start = time.time()
        self.layout = db.Layout()
        self.layout.read(path)
        self.seconds = time.time() - start
        self.dbu = self.layout.dbu
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[index] = (info.layer, info.datatype)
        self.tops = sorted(cell.name for cell in self.layout.top_cells())
        self.vias = {}
        for index in range(self.layout.cells()):
            layers = via_layers(self.layout, self.layout.cell(index), names)
            if layers:
                self.vias[index] = layers

    def name(self, index):
        return self.layout.cell(index).name

    # Shapes of each layer, with every via instance counted on the via's layers
    def counts(self):
        counts = Counter()
        for cell in self.layout.each_cell():
            for index, layer in self.layers.items():
                counts[layer] += cell.shapes(index).size()
            for instance in cell.each_inst():
                if instance.cell_index in self.vias:
                    for layer in self.vias[instance.cell_index]:
                        counts[layer] += instance.size()
        return counts

    def cell_shapes(self, cell):
        return {layer: cell.shapes(index).size() for index, layer in self.layers.items() if cell.shapes(index).size()}


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def micron(dbu, point):
    return f"({point.x * dbu:.3f}, {point.y * dbu:.3f})"


def placement(side, array):
    text = f"{side.name(array.cell_index)} at {micron(side.dbu, array.trans.disp)} {ORIENTATIONS[array.trans.rot]}"
    if array.is_regular_array():
        text += f", array {array.na} x {array.nb}"
    return text


# What klayout's LayoutDiff reports, by cell and layer
class Differences:
    def __init__(self, base, change):
        self.base, self.change = base, change
        self.cell = None
        self.layer = None
        self.shapes = Counter()
        self.first = {}
        self.cells = {}
        self.placements = []
        self.only = []
        self.dbu = False

    def begin_cell(self, before, after):
        self.cell = (before or after).name

    def begin_layer(self, info, *indexes):
        self.layer = (info.layer, info.datatype)

    def shape(self, verb):
        def record(shape, *properties):
            self.count(self.layer, 1, f"in {self.cell}, {verb} {describe(self.base.dbu, shape)}")
        return record

    def count(self, layer, number, text):
        self.shapes[layer] += number
        self.first.setdefault(layer, text)
        self.cells.setdefault(self.cell, set()).add(layer)

    def instance(self, side, verb):
        def record(array, *properties):
            if array.cell_index in side.vias:
                for layer in side.vias[array.cell_index]:
                    self.count(layer, array.size(), f"in {self.cell}, {verb} via {placement(side, array)}")
            else:
                self.placements.append(f"{placement(side, array)} {verb} in {self.cell}")
        return record

    def cell_only(self, side, verb):
        def record(cell):
            kind = "via" if cell.cell_index() in side.vias else "cell"
            self.only.append((kind, f"{kind} {cell.name} {verb}"))
            self.cell = cell.name
            for layer, size in side.cell_shapes(cell).items():
                self.count(layer, size, f"in {cell.name}, {verb} {kind}")
        return record

    def dbu_differs(self, *values):
        self.dbu = True


def describe(dbu, shape):
    if isinstance(shape, db.Text):
        return f"text '{shape.string}' at {micron(dbu, shape.trans.disp)} um"
    box = shape.bbox()
    return f"{type(shape).__name__.lower()} from {micron(dbu, box.p1)} to {micron(dbu, box.p2)} um"


def compare(arguments):
    names = read_names(arguments.layer_map or default_maps())
    allowed = allowed_set(arguments.allow)
    changing = set(filter(None, (arguments.cells or "").split(",")))
    key = arguments.key
    misses = []

    # Read both files
    base = Side(arguments.base, names)
    print(f"Read {arguments.base} in {base.seconds:.1f} s: {base.layout.cells()} cells, top {', '.join(base.tops)}, "
          f"{len(base.vias)} vias", flush=True)
    change = Side(arguments.gds, names)
    print(f"Read {arguments.gds} in {change.seconds:.1f} s: {change.layout.cells()} cells, top {', '.join(change.tops)}, "
          f"{len(change.vias)} vias", flush=True)
    if base.tops != change.tops:
        misses.append(f"top cells {', '.join(change.tops)} against {', '.join(base.tops)}")
    if not changing:
        changing = set(base.tops) | set(change.tops)
    print(f"Shapes may change in {', '.join(sorted(changing))}, on "
          f"{', '.join(sorted(allowed, key=lambda name: (re.sub(r'[0-9]', '', name), len(name), name))) or 'no layer'}",
          flush=True)

    # Compare cell by cell, matched by name, with boxes and paths taken as polygons
    start = time.time()
    found = Differences(base, change)
    diff = db.LayoutDiff()
    diff.on_begin_cell(found.begin_cell)
    diff.on_begin_layer(found.begin_layer)
    for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_a_only")(found.shape("removed"))
        getattr(diff, f"on_{kind}_in_b_only")(found.shape("added"))
    diff.on_instance_in_a_only(found.instance(base, "removed"))
    diff.on_instance_in_b_only(found.instance(change, "added"))
    diff.on_cell_in_a_only(found.cell_only(base, "removed"))
    diff.on_cell_in_b_only(found.cell_only(change, "added"))
    diff.on_dbu_differs(found.dbu_differs)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.BoxesAsPolygons
             | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(base.layout, change.layout, flags)
    before, after = base.counts(), change.counts()
    print(f"Compared {base.layout.cells()} and {change.layout.cells()} cells in {time.time() - start:.1f} s", flush=True)
    if found.dbu:
        misses.append(f"database unit {change.dbu} um against {base.dbu} um")

    # Cells and placements
    for kind, line in found.only[:SHOWN]:
        print(f"  {line}", flush=True)
    if len(found.only) > SHOWN:
        print(f"  {len(found.only) - SHOWN} more cells added or removed", flush=True)
    misses += [line for kind, line in found.only if kind == "cell"]
    misses += found.placements[:SHOWN * 2]
    if len(found.placements) > SHOWN * 2:
        misses.append(f"{len(found.placements) - SHOWN * 2} more cell placements removed or added")
    common = {cell.name for cell in base.layout.each_cell()} & {cell.name for cell in change.layout.each_cell()}
    for cell, layers in sorted(found.cells.items()):
        if cell not in changing and cell in common:
            labels = sorted({layer_label(names, layer) for layer in layers})
            misses.append(f"cell {cell} differs on {', '.join(labels)}, and only {', '.join(sorted(changing))} may change")

    # One line a layer, with the shapes of each cell counted once and every via
    # instance counted on the via's layers
    print(f"  {'layer':<12} {'gds':<7} {'base':>9} {'change':>9} {'differing':>9}", flush=True)
    layers = sorted(set(before) | set(after) | set(found.shapes))
    outside = []
    for layer in layers:
        label = layer_label(names, layer)
        verdict = ""
        if found.shapes[layer]:
            verdict = "allowed" if is_allowed(allowed, layer, label) else "NOT ALLOWED"
            if verdict != "allowed":
                outside.append(label)
                number = f"{layer[0]}/{layer[1]}"
                misses.append(f"layer {label}{f' ({number})' if label != number else ''}: "
                              f"{counted(found.shapes[layer], 'shape')} "
                              f"differing, first {found.first[layer]}")
        print(f"  {label:<12} {f'{layer[0]}/{layer[1]}':<7} {before[layer]:>9} {after[layer]:>9} "
              f"{found.shapes[layer]:>9}  {verdict}".rstrip(), flush=True)
    changed = [layer_label(names, layer) for layer in layers if found.shapes[layer]]
    if arguments.expect_change and not changed:
        misses.append("no layer differs, and a change is expected")

    for miss in misses[:40]:
        print(f"  MISS  {miss}", flush=True)
    if len(misses) > 40:
        print(f"  ... {len(misses) - 40} more", flush=True)
    if misses:
        parts = []
        if outside:
            parts.append(f"{', '.join(outside)} differ outside the allowed layers")
        if found.placements:
            parts.append(f"{counted(len(found.placements), 'cell placement')} removed or added")
        if not parts:
            parts.append(misses[0])
        print(f"check {key} miss {'; '.join(parts)}, {len(changed)} of {len(layers)} layers differ")
        return 1
    print(f"check {key} pass {counted(sum(found.shapes.values()), 'shape')} differing on {', '.join(changed) or 'no layer'}, "
          f"{len(layers)} layers and {base.layout.cells()} cells compared, cell placements equal")
    return 0


# Fault copies for the check's own test
def make_fault(arguments):
    names = read_names(arguments.layer_map or default_maps())
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.cell) if arguments.cell else layout.top_cell()
    if top is None:
        raise LayerError(f"no cell {arguments.cell} in {arguments.gds}")
    move = db.Trans(db.Vector(int(round(arguments.distance / layout.dbu)), 0))
    targets = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        label = layer_label(names, (info.layer, info.datatype))
        if arguments.layer and arguments.layer.upper() in (label.upper(), f"{info.layer}/{info.datatype}"):
            targets[index] = label
    if arguments.kind != "move-instance" and not targets:
        raise LayerError(f"no layer {arguments.layer} in {arguments.gds}")

    # Take the lowest, then leftmost, shape or instance
    if arguments.kind == "move-shape":
        index, label = sorted(targets.items())[0]
        shapes = list(top.shapes(index).each())
        if not shapes:
            raise LayerError(f"{top.name} has no shape on {label}")
        shape = min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left, shape.bbox().top, shape.bbox().right))
        print(f"Moving the {'text' if shape.is_text() else 'shape'} at {micron(layout.dbu, shape.bbox().p1)} um "
              f"on {label} of {top.name} by {arguments.distance:+g} um in x", flush=True)
        shape.transform(move)
    else:
        wanted = {}
        for index in range(layout.cells()):
            cell = layout.cell(index)
            layers = via_layers(layout, cell, names)
            if arguments.kind == "move-via":
                wanted[index] = bool(layers) and any(layout.find_layer(*key) in targets for key in layers)
            else:
                wanted[index] = not layers and not cell.is_empty()
        instances = [instance for instance in top.each_inst() if wanted[instance.cell_index]]
        if not instances:
            raise LayerError(f"no instance to move in {top.name}")
        instance = min(instances, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x,
                                                          layout.cell(instance.cell_index).name))
        print(f"Moving the instance of {layout.cell(instance.cell_index).name} at "
              f"{micron(layout.dbu, instance.trans.disp)} um in {top.name} by {arguments.distance:+g} um in x", flush=True)
        instance.transform(move)
    layout.write(arguments.output)

    # Read the copy back
    copy = db.Layout()
    copy.read(arguments.output)
    original = db.Layout()
    original.read(arguments.gds)
    found = Counter()
    diff = db.LayoutDiff()
    for kind in ("box", "polygon", "path", "text", "instance"):
        getattr(diff, f"on_{kind}_in_a_only")(lambda *values, kind=kind: found.update([kind]))
        getattr(diff, f"on_{kind}_in_b_only")(lambda *values, kind=kind: found.update([kind]))
    diff.on_cell_in_a_only(lambda *values: found.update(["cell"]))
    diff.on_cell_in_b_only(lambda *values: found.update(["cell"]))
    diff.compare(original, copy, db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)
    if sum(found.values()) != 2:
        raise LayerError(f"{arguments.output} differs from {arguments.gds} in "
                         f"{', '.join(f'{count} {kind}' for kind, count in sorted(found.items())) or 'nothing'}, not in one pair")
    print(f"Wrote {arguments.output}, one {next(iter(found))} moved", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    commands = parser.add_subparsers(dest="command", required=True)

    comparing = commands.add_parser("compare", help="compare a changed GDS with its base")
    comparing.add_argument("base", help="GDS before the change")
    comparing.add_argument("gds", help="GDS after the change")
    comparing.add_argument("--allow", help="layers that may differ, by name (M2, M2.PIN), range (M1-M7) "
                           "or number (20/0)")
    comparing.add_argument("--cells", help="cells whose shapes may change, by default the top cells")
    comparing.add_argument("--expect-change", action="store_true", help="miss when no layer differs")
    comparing.add_argument("--layer-map", action="append", help="the kit's .lyt or .lyp, for the layer names")
    comparing.add_argument("--key", default="gds_layers", help="name in the check line")

    faulting = commands.add_parser("fault", help="write a copy of a GDS with one shape or instance moved")
    faulting.add_argument("kind", choices=("move-shape", "move-via", "move-instance"))
    faulting.add_argument("gds")
    faulting.add_argument("output")
    faulting.add_argument("--layer", help="layer of the shape or via")
    faulting.add_argument("--cell", help="cell to change, by default the top cell")
    faulting.add_argument("--distance", type=float, default=0.144, help="move in x, um")
    faulting.add_argument("--layer-map", action="append")
    arguments = parser.parse_args()

    try:
        if arguments.command == "compare":
            return compare(arguments)
        return make_fault(arguments)
    except (LayerError, OSError, RuntimeError) as error:
        if arguments.command == "compare":
            print(f"check {arguments.key} miss could not be checked: {type(error).__name__}: {error}")
        else:
            print(f"FAIL: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
