#!/usr/bin/env python3
# ==============================================================================
# compare_masks.py : layer-by-layer comparison of two GDS files of one top
# ==============================================================================
"""Compare the drawn geometry of two GDS files of one top, layer by layer.

Run it with a Python that has the klayout module. The exit status is 0 when
every base layer (below M1) is the same, 1 when a base layer differs and 2
when a file, the top cell or the class of a layer cannot be read.
"""

import argparse
import collections
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

# ------------------------------------------------------------------------------
# Layer classes
# ------------------------------------------------------------------------------

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_HOME = os.environ.get("ASAP7_PDK", "/opt/pdk/asap7")

NAME_SOURCES = (
    os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "*.lyp"),
    os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "*.lyt"),
    os.path.join(PDK_HOME, "klayout", "*.lyp"),
    os.path.join(PDK_HOME, "cdslib", "*", "asap7_TechLib.layermap"),
)

PURPOSES = {"DRAWING", "PIN", "LABEL", "NET", "BLOCKAGE"}

# Pins, labels and blockages of a base layer are held as base too, and so are
# BOUNDARY and SRAMDRC. None of them is a mask, but only the standard cells
# draw them, so a change there means that a cell was moved or swapped.
BASE_LAYERS = {
    "WELL", "FIN", "P_SUB", "GATE", "DUMMY", "GCUT", "ACTIVE", "NSELECT", "PSELECT",
    "LIG", "LISD", "V0", "SDT", "SLVT", "LVT", "SRAMVT", "SRAMDRC", "BOUNDARY",
}
METAL_LAYER = re.compile(r"[MV][1-9][0-9]*")
MARKER_LAYERS = {"TEXT", "COMP", "DIEAREA"}


def classify(name):
    words = name.upper().replace(".", " ").split()
    if len(words) > 1 and words[-1] in PURPOSES:
        words = words[:-1]
    layer = "".join(words)
    if layer in BASE_LAYERS:
        return "base"
    if METAL_LAYER.fullmatch(layer):
        return "metal"
    if layer in MARKER_LAYERS:
        return "marker"
    return "unknown"


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------

def names_from_lyp(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        if name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def names_from_lyt(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name.strip().replace(".", " ")
    return names


def names_from_layermap(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            if fields[2].isdigit() and fields[3].isdigit():
                names.setdefault((int(fields[2]), int(fields[3])), fields[0] + " " + fields[1])
    return names


def read_layer_names(extra_paths):
    """Returns ({(layer, datatype): name}, [files read]). The first name wins."""
    paths = list(extra_paths)
    for pattern in NAME_SOURCES:
        paths.extend(sorted(glob.glob(pattern)))
    names = {}
    for path in paths:
        if path.endswith(".lyp"):
            found = names_from_lyp(path)
        elif path.endswith(".lyt"):
            found = names_from_lyt(path)
        else:
            found = names_from_layermap(path)
        for key, name in found.items():
            names.setdefault(key, name)
    return names, paths


def parse_marker(text):
    match = re.fullmatch(r"(\d+)/(\d+)(?:=(\S+))?", text)
    if not match:
        raise argparse.ArgumentTypeError("expected LAYER/DATATYPE or LAYER/DATATYPE=NAME, not %s" % text)
    return (int(match.group(1)), int(match.group(2))), match.group(3) or "marker"


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

class InputError(Exception):
    pass


def read_top(path, top_name):
    if not os.path.isfile(path):
        raise InputError("%s not found" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError("%s cannot be read: %s" % (path, str(error).splitlines()[0]))
    top = layout.cell(top_name)
    if top is None:
        tops = " ".join(cell.name for cell in layout.top_cells()) or "none"
        raise InputError("%s holds no cell %s (top cells: %s)" % (path, top_name, tops))
    return layout, top


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


def flat_counts(layout, top):
    """Returns {cell name: placements in the flattened top}."""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        multiple = counts.get(index, 0)
        if not multiple:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += multiple * instance.size()
    return {layout.cell_name(index): count for index, count in counts.items()}


# ------------------------------------------------------------------------------
# Cell by cell
# ------------------------------------------------------------------------------

class CellComparison:
    """Compares the two trees cell by cell, matching cells by name.

    A layer is left out of `suspects` only when every cell of both trees has
    the same shapes on it and every instance that differs places a cell with
    nothing on it. Its flattened geometry is then the same in both files, so
    it needs no XOR.
    """

    def __init__(self, before, after):
        self.before = before
        self.after = after
        self.suspects = set()
        self.shape_cells = set()
        self.instance_cells = set()
        self.instances = 0
        self.cell = None
        self.key = None
        placed = {"before": set(), "after": set()}

        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, "on_%s_in_a_only" % kind, self.shape)
            setattr(diff, "on_%s_in_b_only" % kind, self.shape)
        diff.on_layer_in_a_only = self.lone_layer
        diff.on_layer_in_b_only = self.lone_layer
        diff.on_instance_in_a_only = lambda instance, properties: self.instance(placed["before"], instance)
        diff.on_instance_in_b_only = lambda instance, properties: self.instance(placed["after"], instance)
        diff.on_cell_in_a_only = lambda cell: placed["before"].add(cell.cell_index())
        diff.on_cell_in_b_only = lambda cell: placed["after"].add(cell.cell_index())

        # The Silent flag would also stop the events, and instance differences
        # are only reported in verbose mode.
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
                 | db.LayoutDiff.IgnoreDuplicates | db.LayoutDiff.DontSummarizeMissingLayers)
        diff.compare(before.top, after.top, flags)

        for side, cells in ((before, placed["before"]), (after, placed["after"])):
            for index in cells:
                cell = side.layout.cell(index)
                for layer in side.layout.layer_indexes():
                    if not cell.bbox(layer).empty():
                        info = side.layout.get_info(layer)
                        self.suspects.add((info.layer, info.datatype))

    def begin_cell(self, cell_before, cell_after):
        self.cell = (cell_before or cell_after).name

    def begin_layer(self, info, index_before, index_after):
        self.key = (info.layer, info.datatype)

    def shape(self, shape, properties):
        self.suspects.add(self.key)
        self.shape_cells.add(self.cell)

    def lone_layer(self, info):
        self.suspects.add((info.layer, info.datatype))

    def instance(self, cells, instance):
        cells.add(instance.cell_index)
        self.instances += 1
        self.instance_cells.add(self.cell)


# ------------------------------------------------------------------------------
# XOR
# ------------------------------------------------------------------------------

class Side:
    def __init__(self, layout, top, store):
        self.layout = layout
        self.top = top
        self.store = store

    def iterator(self, key):
        index = self.layout.find_layer(key[0], key[1])
        if index is None:
            return None
        return self.top.begin_shapes_rec(index)

    def region(self, key):
        shapes = self.iterator(key)
        return db.Region() if shapes is None else db.Region(shapes, self.store)

    def texts(self, key):
        shapes = self.iterator(key)
        return db.Texts() if shapes is None else db.Texts(shapes, self.store)

    def has_texts(self, key):
        index = self.layout.find_layer(key[0], key[1])
        if index is None:
            return False
        for cell in self.layout.each_cell():
            for _ in cell.shapes(index).each(db.Shapes.STexts):
                return True
        return False


def xor_layer(before, after, key, dbu):
    """Returns (XOR area in um2, XOR polygons, texts not matched)."""
    difference = before.region(key) ^ after.region(key)
    area = difference.area() * dbu * dbu
    polygons = difference.count()

    # Labels are matched on position and string, so each text becomes a small
    # box that carries its string as a property.
    unmatched = 0
    if before.has_texts(key) or after.has_texts(key):
        boxes_before = before.texts(key).polygons(1, "text")
        boxes_after = after.texts(key).polygons(1, "text")
        same = db.PropertyConstraint.SamePropertiesConstraint
        unmatched = boxes_before.not_(boxes_after, same).count() + boxes_after.not_(boxes_before, same).count()
    return area, polygons, unmatched


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []

    def line(self, text=""):
        text = text.rstrip()
        print(text, flush=True)
        self.lines.append(text)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def shortened(names, limit=20):
    names = sorted(names)
    return " ".join(names[:limit]) + (" and %d more" % (len(names) - limit) if len(names) > limit else "")


def report_structure(report, before, after, comparison):
    counts_before = flat_counts(before.layout, before.top)
    counts_after = flat_counts(after.layout, after.top)
    changed = [name for name in set(counts_before) & set(counts_after) if counts_before[name] != counts_after[name]]

    report.line("cells under the top: %d before, %d after, with %d and %d placements" % (
        len(counts_before), len(counts_after), sum(counts_before.values()), sum(counts_after.values())))
    only_before = set(counts_before) - set(counts_after)
    only_after = set(counts_after) - set(counts_before)
    if only_before:
        report.line("cells only before: %s" % shortened(only_before))
    if only_after:
        report.line("cells only after: %s" % shortened(only_after))
    if changed:
        report.line("placements differ for: %s" % shortened(
            "%s(%d>%d)" % (name, counts_before[name], counts_after[name]) for name in changed))
    report.line("cells whose own shapes differ: %s" % (shortened(comparison.shape_cells) or "none"))
    report.line("instances that differ: %d, in %s" % (
        comparison.instances, shortened(comparison.instance_cells) or "no cell"))


def listed(entries):
    return ", ".join(("%d/%d %s" % (key[0], key[1], name)).strip() for key, name, _, _ in entries)


def run(args, report):
    if db is None:
        raise InputError("the klayout module cannot be imported by %s" % sys.executable)
    names, name_files = read_layer_names(args.layer_map)
    if not names:
        raise InputError("no layer names found in the kit (FLOW_HOME=%s, ASAP7_PDK=%s)" % (FLOW_HOME, PDK_HOME))
    markers = dict(args.marker)

    start = time.time()
    layout_before, top_before = read_top(args.before, args.top)
    layout_after, top_after = read_top(args.after, args.top)
    if abs(layout_before.dbu - layout_after.dbu) > 1e-12:
        raise InputError("database units differ: %g um before, %g um after" % (layout_before.dbu, layout_after.dbu))
    dbu = layout_before.dbu
    read_seconds = time.time() - start

    store = db.DeepShapeStore()
    store.threads = args.threads
    before = Side(layout_before, top_before, store)
    after = Side(layout_after, top_after, store)
    comparison = CellComparison(before, after)

    report.line("before  %s" % args.before)
    report.line("after   %s" % args.after)
    report.line("top     %s, %g um database unit, read in %.1f s" % (args.top, dbu, read_seconds))
    report.line("names   %s" % " ".join(name_files))
    report.line()
    report_structure(report, before, after, comparison)
    report.line()

    header = "%-8s %-18s %-7s %-8s %-5s %14s %10s %8s" % (
        "layer", "name", "class", "status", "by", "XOR um2", "polygons", "texts")
    report.line(header)
    report.line("-" * len(header))
    results = []
    for key in sorted(layer_keys(layout_before) | layer_keys(layout_after)):
        if key in markers:
            name, layer_class = markers[key], "marker"
        else:
            name = names.get(key, "")
            layer_class = classify(name) if name else "unknown"
        label = "%d/%d" % key
        if key in comparison.suspects or args.xor_all:
            area, polygons, texts = xor_layer(before, after, key, dbu)
            differs = polygons > 0 or texts > 0
            if differs:
                report.line("%-8s %-18s %-7s %-8s %-5s %14.6f %10d %8d" % (
                    label, name or "-", layer_class, "differs", "XOR", area, polygons, texts))
            else:
                report.line("%-8s %-18s %-7s %-8s %-5s" % (label, name or "-", layer_class, "same", "XOR"))
        else:
            differs = False
            report.line("%-8s %-18s %-7s %-8s %-5s" % (label, name or "-", layer_class, "same", "cells"))
        results.append((key, name, layer_class, differs))
    report.line()

    unknown = [entry for entry in results if entry[2] == "unknown"]
    base_changed = [entry for entry in results if entry[2] == "base" and entry[3]]
    changed = [entry for entry in results if entry[3]]
    base_count = sum(1 for entry in results if entry[2] == "base")

    if changed:
        report.line("layers that differ: %s" % listed(changed))
    if base_changed:
        report.line("base layers that differ: %s" % listed(base_changed))
    if unknown:
        report.line("compare_masks: ERROR: %d layers cannot be classified: %s" % (len(unknown), listed(unknown)))
        status = 2
    elif base_changed:
        report.line("compare_masks: FAIL: %d of %d base layers differ" % (len(base_changed), base_count))
        status = 1
    elif args.all_layers and changed:
        report.line("compare_masks: FAIL: %d of %d layers differ" % (len(changed), len(results)))
        status = 1
    else:
        report.line("compare_masks: PASS: %d base layers same, %d of %d other layers differ" % (
            base_count, len(changed), len(results) - base_count))
        status = 0
    report.line("compare_masks: %d layers, %d by XOR, in %.1f s" % (
        len(results), sum(1 for key, _, _, _ in results if key in comparison.suspects or args.xor_all),
        time.time() - start))
    return status


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="GDS before the change")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--top", default="vba_top", help="top cell to flatten and compare")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--marker", type=parse_marker, action="append", default=[],
                        help="LAYER/DATATYPE[=NAME] of a layer that is not a mask and that the kit does not name, "
                             "such as the DEF reader's placement blockages")
    parser.add_argument("--layer-map", action="append", default=[],
                        help="extra .lyp, .lyt or layermap file, read before the kit's own")
    parser.add_argument("--xor-all", action="store_true", help="XOR every layer, even those the cells show equal")
    parser.add_argument("--all-layers", action="store_true", help="fail on a difference in any layer")
    parser.add_argument("--threads", type=int, default=2, help="threads of the hierarchical XOR")
    args = parser.parse_args(argv)

    report = Report()
    try:
        status = run(args, report)
    except (InputError, OSError, ElementTree.ParseError) as error:
        report.line("compare_masks: ERROR: %s" % error)
        status = 2
    except Exception as error:
        # An uncaught error would exit with 1, which reads as a base layer
        # difference.
        report.line("compare_masks: ERROR: %s: %s" % (type(error).__name__, error))
        status = 2
    if args.out:
        try:
            report.write(args.out)
        except OSError as error:
            print("compare_masks: ERROR: %s" % error, file=sys.stderr)
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
