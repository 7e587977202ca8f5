#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : floorplan and scan targets of a placed level
# ==============================================================================
"""Hold a placed DEF and its flow settings to the floorplan and scan targets.

    check_floorplan.py --level top|slice --def PLACED.def --config config.mk
                       [--lef EXTRA.lef ...] [--unstitched]

Every item prints PASS or FAIL with its figure. An item that cannot be judged
fails. The exit status is 1 when any item fails.
"""

import argparse
import math
import os
import re
import sys

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

SLICE_START_UTILIZATION = 63.0
SLICE_MAX_UTILIZATION = 75.0
TOP_MAX_REGION_UTILIZATION = 70.0
CHANNEL_MAX = 12.0
ASPECT_MIN = 1.2
ASPECT_MAX = 1.4
TOP_LAYER = {"top": "M7", "slice": "M6"}
CHAINS = {"top": 16, "slice": 4}
SLICE_NAMES = {"u_slice_0": "SW", "u_slice_1": "SE", "u_slice_2": "NW", "u_slice_3": "NE"}
M7_OFFSET = 0.016
M7_PITCH = 0.064
M7_RESERVED_EVERY = 3
M7_HALF_WIDTH = 0.016

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
UPRIGHT = {"R0", "R180", "MX", "MY"}
SLICE_SRAM_ORIENTATIONS = {"MX", "R180"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SRAM_PREFIX = "fakeram"
SLICE_MASTER = "vba_slice"


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

def read_config(path):
    """Variables of a make include, with $(NAME) expanded where known."""
    text = open(path).read().replace("\\\n", " ")
    values = {
        "DESIGN_DIR": os.path.dirname(os.path.abspath(path)),
        "FLOW_HOME": os.environ.get("FLOW_HOME", ""),
    }
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|\+=|:=|=)\s*(.*)$")
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = pattern.match(line)
        if not match:
            continue
        name, operator, value = match.group(1), match.group(2), match.group(3).strip()
        if operator == "?=" and (name in values or name in os.environ):
            values[name] = values.get(name, os.environ.get(name))
            continue
        if operator == "+=" and name in values:
            values[name] = values[name] + " " + value
        else:
            values[name] = value
    if "PLATFORM" in values:
        values.setdefault("PLATFORM_DIR", os.path.join(values["FLOW_HOME"], "platforms", values["PLATFORM"]))

    def expand(value, depth=0):
        if depth > 8:
            return value
        def replace(match):
            name = match.group(1)
            if name in os.environ:
                return os.environ[name]
            return values.get(name, match.group(0))
        expanded = re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", replace, value)
        return expanded if expanded == value else expand(expanded, depth + 1)

    return {name: expand(value) for name, value in values.items()}


def config_lefs(config):
    """LEF files that the flow reads, as far as the settings name them."""
    lefs = []
    platform_dir = config.get("PLATFORM_DIR", "")
    if config.get("PLATFORM") == "asap7":
        flavors = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
        for vt in config.get("ASAP7_USE_VT", "RVT").split():
            if vt in flavors:
                lefs.append(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavors[vt]))
    for name in ("ADDITIONAL_LEFS", "SLICE_LEF"):
        lefs.extend(config.get(name, "").split())
    return [lef for lef in dict.fromkeys(lefs) if "$(" not in lef]


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.macro_class = ""
        self.pins = {}          # name -> direction
        self.pin_boxes = {}     # name -> [(layer, x1, y1, x2, y2)]


def read_lefs(paths, problems):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            problems.append("LEF %s not found" % path)
            continue
        macro = None
        pin = None
        layer = None
        for raw in open(path, errors="replace"):
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = Macro(words[1])
                macros[macro.name] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
            elif words[0] == "SIZE" and len(words) >= 4:
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                macro.macro_class = words[1]
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro.pins[pin] = "INOUT"
                macro.pin_boxes[pin] = []
            elif pin and words[0] == "DIRECTION" and len(words) > 1:
                macro.pins[pin] = words[1]
            elif pin and words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif pin and words[0] == "RECT" and len(words) >= 5:
                numbers = [float(word) for word in words[1:5]]
                macro.pin_boxes[pin].append((layer,) + tuple(numbers))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.box = None


class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}          # name -> dict(direction, layer, x, y, placed)
        self.tracks = []        # (axis, start, count, step, layers)
        self.blockages = []     # (kind, x1, y1, x2, y2)
        self.nets = {}          # name -> list of (instance or PIN, pin)
        self.net_wires = {}     # name -> list of (layer, points)
        self.special_shapes = []  # (net, layer, x1, y1, x2, y2)


def statements(path):
    """DEF statements, split at ';' outside strings, with the section name."""
    buffer = []
    for raw in open(path, errors="replace"):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("END ") and not buffer:
            yield line
            continue
        buffer.append(line)
        if line.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        yield " ".join(buffer)


def points_of(text):
    return [(float(x), float(y)) for x, y in re.findall(r"\(\s*([-0-9.]+)\s+([-0-9.]+)", text)]


def parse_routing(text):
    """Routed segments of a regular net: (layer, points, via, patches)."""
    segments = []
    match = re.search(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD)\b(.*)", text)
    if not match:
        return segments
    for piece in re.split(r"\bNEW\b", match.group(1)):
        piece = re.split(r"\+\s+(?:USE|SOURCE|WEIGHT|PROPERTY|SHIELDNET)\b", piece)[0]
        tokens = piece.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        via = None
        patches = []
        index = 1
        last = (0.0, 0.0)
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                last = (x, y)
                points.append(last)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                values = [float(value) for value in tokens[index + 2:close]]
                patches.append((last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
                index = close + 1
            elif token in ("TAPER", "VIRTUAL", "MASK"):
                index += 1 if token == "TAPER" else 2
            elif token in ("TAPERRULE", "STYLE"):
                index += 2
            else:
                via = token
                index += 1
        segments.append((layer, points, via, patches))
    return segments


def read_def(path):
    design = Design()
    section = None
    number = r"[-0-9.]+"
    for statement in statements(path):
        words = statement.split()
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] in (
                "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
            section = None
            continue
        if section is None:
            if head == "UNITS":
                design.dbu = float(words[3])
            elif head == "DIEAREA":
                points = points_of(statement)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(%s)\s+(%s)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(%s)\s+(%s)"
                                 % (number, number, number, number), statement)
                if match:
                    design.rows.append(tuple(float(value) for value in match.groups()[1:]))
            elif head == "TRACKS":
                match = re.match(r"TRACKS\s+([XY])\s+(%s)\s+DO\s+(\d+)\s+STEP\s+(%s)\s+LAYER\s+(.*?)\s*;"
                                 % (number, number), statement)
                if match:
                    design.tracks.append((match.group(1), float(match.group(2)), int(match.group(3)),
                                          float(match.group(4)), match.group(5).split()))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = head
            continue

        if section == "COMPONENTS" and head == "-":
            name, master = words[1], words[2]
            match = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(%s)\s+(%s)\s*\)\s+(\S+))?"
                              % (number, number), statement)
            if match and match.group(2) is not None:
                design.components[name] = Component(name, master, match.group(1),
                                                    float(match.group(2)), float(match.group(3)), match.group(4))
            else:
                design.components[name] = Component(name, master, "UNPLACED", 0.0, 0.0, "N")
        elif section == "PINS" and head == "-":
            name = words[1]
            pin = {"direction": "", "layer": None, "x": None, "y": None, "placed": False, "box": None}
            match = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            if match:
                pin["direction"] = match.group(1)
            match = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(%s)\s+(%s)\s*\)\s+\(\s*(%s)\s+(%s)\s*\)"
                              % (number, number, number, number), statement)
            if match:
                pin["layer"] = match.group(1)
                pin["box"] = tuple(float(value) for value in match.groups()[1:])
            match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(%s)\s+(%s)\s*\)" % (number, number), statement)
            if match:
                pin["placed"] = True
                pin["x"], pin["y"] = float(match.group(2)), float(match.group(3))
            design.pins[name] = pin
        elif section == "BLOCKAGES" and head == "-":
            kind = "PARTIAL" if re.search(r"\+\s+PARTIAL\b", statement) else words[1]
            for x1, y1, x2, y2 in re.findall(r"RECT\s+\(\s*(%s)\s+(%s)\s*\)\s+\(\s*(%s)\s+(%s)\s*\)"
                                             % (number, number, number, number), statement):
                design.blockages.append((kind, float(x1), float(y1), float(x2), float(y2)))
        elif section == "NETS" and head == "-":
            name = words[1]
            body = statement.split("+", 1)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0][len("- ") + len(name) + 1:])
            design.nets[name] = connections
            design.net_wires[name] = parse_routing(body[1]) if len(body) > 1 else []
        elif section == "SPECIALNETS" and head == "-":
            name = words[1]
            for layer, width, rest in re.findall(
                    r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d|Pad)\s+(\d+)\s+(.*?)(?=\s(?:NEW|\+\s+USE)\s|;|$)",
                    statement):
                points = points_of(rest)
                half = float(width) / 2.0
                if "RECT" in rest or len(points) < 1:
                    continue
                if len(points) == 1:
                    design.special_shapes.append((name, layer, None, points[0], rest.split()[-1]))
                    continue
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                if min(xs) == max(xs):
                    box = (min(xs) - half, min(ys), max(xs) + half, max(ys))
                else:
                    box = (min(xs), min(ys) - half, max(xs), max(ys) + half)
                design.special_shapes.append((name, layer, box, None, None))
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def place_boxes(design, macros, problems):
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            problems.append("no LEF for master %s" % component.master)
            continue
        width = macro.width * design.dbu
        height = macro.height * design.dbu
        if ORIENTATIONS.get(component.orient, "R0") in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        component.box = (component.x, component.y, component.x + width, component.y + height)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 0 and
            min(first[3], second[3]) - max(first[1], second[1]) > 0)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def is_block(macro):
    return macro is not None and macro.macro_class in ("BLOCK", "RING", "PAD")


def is_filler(master):
    return master.startswith(("FILLER", "DECAP")) or "FILLER" in master


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, figure):
        print("%-4s  %-22s %s" % ("PASS" if ok else "FAIL", name, figure))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def core_box(design):
    if not design.rows:
        return None
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in design.rows:
        boxes.append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 0)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_utilization(report, level, design, macros, config):
    dbu2 = design.dbu * design.dbu
    core = core_box(design)
    if core is None or core[3] <= core[1]:
        report.item("utilization", False, "no rows in the DEF")
        return
    cells = [c for c in design.components.values() if c.box and not is_block(macros.get(c.master))
             and not is_filler(c.master)]
    blocks = [c for c in design.components.values() if c.box and is_block(macros.get(c.master))]
    # Rows are cut around macros, so the core is the rows' outline widened to the die's core margin.
    core = (min(core[0], min([b.box[0] for b in blocks], default=core[0])),
            min(core[1], min([b.box[1] for b in blocks], default=core[1])),
            max(core[2], max([b.box[2] for b in blocks], default=core[2])),
            max(core[3], max([b.box[3] for b in blocks], default=core[3])))
    cell_area = sum(area(c.box) for c in cells) / dbu2
    block_area = sum(area(clip(b.box, core)) for b in blocks) / dbu2
    core_area = area(core) / dbu2
    utilization = 100.0 * (cell_area + block_area) / core_area
    if level == "slice":
        start = config.get("CORE_UTILIZATION", "")
        try:
            start_ok = abs(float(start) - SLICE_START_UTILIZATION) < 0.5
        except ValueError:
            start_ok = False
        report.item("utilization start", start_ok,
                    "CORE_UTILIZATION = %s (target %.0f%%)" % (start or "unset", SLICE_START_UTILIZATION))
        report.item("utilization placed", SLICE_START_UTILIZATION - 1.0 <= utilization <= SLICE_MAX_UTILIZATION,
                    "%.1f%% of %.0f um2 (cells %.0f, macros %.0f; %.0f%% to %.0f%% allowed)"
                    % (utilization, core_area, cell_area, block_area,
                       SLICE_START_UTILIZATION - 1.0, SLICE_MAX_UTILIZATION))
        return
    report.item("utilization", True, "%.1f%% of %.0f um2 (cells %.0f, macros %.0f)"
                % (utilization, core_area, cell_area, block_area))
    slices = sorted((c for c in blocks if c.master == SLICE_MASTER), key=lambda c: c.name)
    if len(slices) != 4:
        report.item("utilization regions", False, "band and strip need four slices, found %d" % len(slices))
        return
    band_top = min(c.box[1] for c in slices)
    strip_right = min(c.box[0] for c in slices)
    regions = {"band": (core[0], core[1], core[2], band_top), "strip": (core[0], band_top, strip_right, core[3])}
    for region, window in regions.items():
        region_area = area(window) / dbu2
        taken = sum(area(clip(b.box, window)) for b in blocks) / dbu2
        used = sum(area(clip(c.box, window)) for c in cells) / dbu2
        free = region_area - taken
        share = 100.0 * used / free if free > 0 else float("inf")
        report.item("utilization %s" % region, share <= TOP_MAX_REGION_UTILIZATION,
                    "%.1f%% of %.0f um2 free of macros (cells %.0f um2, limit %.0f%%)"
                    % (share, free, used, TOP_MAX_REGION_UTILIZATION))


def check_keepouts(report, level, design, macros):
    blocks = [c for c in design.components.values() if c.box and is_block(macros.get(c.master))]
    cells = [c for c in design.components.values() if c.box and not is_block(macros.get(c.master))]
    unplaced = [c.name for c in design.components.values() if c.status == "UNPLACED"]
    report.item("placed", not unplaced, "%d of %d components unplaced%s" % (
        len(unplaced), len(design.components), (": " + " ".join(unplaced[:5])) if unplaced else ""))
    offenders = []
    for block in blocks:
        for cell in cells:
            if overlap(cell.box, block.box):
                offenders.append("%s over %s" % (cell.name, block.name))
    for first in range(len(blocks)):
        for second in range(first + 1, len(blocks)):
            if overlap(blocks[first].box, blocks[second].box):
                offenders.append("%s over %s" % (blocks[first].name, blocks[second].name))
    report.item("keep-outs", not offenders, "%d overlaps with macros%s" % (
        len(offenders), (": " + "; ".join(offenders[:5])) if offenders else ""))
    if level == "top":
        slices = [c for c in blocks if c.master == SLICE_MASTER]
        placement = [b[1:] for b in design.blockages if b[0] == "PLACEMENT"]
        missing = [c.name for c in slices
                   if not any(b[0] <= c.box[0] and b[1] <= c.box[1] and b[2] >= c.box[2] and b[3] >= c.box[3]
                              for b in placement)]
        report.item("slice blockages", bool(slices) and not missing,
                    "%d of %d slices without a placement blockage%s" % (
                        len(missing), len(slices), (": " + " ".join(missing)) if missing else ""))


def pin_side(design, pin):
    die = design.die
    box = pin["box"] or (0, 0, 0, 0)
    centre_x = pin["x"] + (box[0] + box[2]) / 2.0
    centre_y = pin["y"] + (box[1] + box[3]) / 2.0
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get)


def check_pins(report, level, design):
    expected = []
    if level == "top":
        rules = [(r"^s_axis_", "west"), (r"^m_axis_", "east"),
                 (r"^(clk|rst_n|scan_en|scan_in|scan_out)(\[|$)", "south")]
    else:
        rules = [(r".", "south")]
    wrong = []
    unplaced = []
    north = []
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for name, pin in sorted(design.pins.items()):
        if pin.get("direction") in ("INOUT",) and name in ("VDD", "VSS"):
            continue
        if not pin["placed"]:
            unplaced.append(name)
            continue
        side = pin_side(design, pin)
        counts[side] += 1
        if side == "north":
            north.append(name)
        for pattern, wanted in rules:
            if re.search(pattern, name):
                if side != wanted:
                    wrong.append("%s on %s" % (name, side))
                break
        else:
            wrong.append("%s has no side rule" % name)
    figure = "west %d, east %d, south %d, north %d" % (counts["west"], counts["east"], counts["south"], counts["north"])
    report.item("pins placed", not unplaced and bool(design.pins),
                "%d of %d unplaced%s" % (len(unplaced), len(design.pins), (": " + " ".join(unplaced[:5])) if unplaced else ""))
    report.item("pin sides", not wrong and not north,
                figure + ("; " + "; ".join(wrong[:6]) if wrong else ""))


def check_macros(report, level, design, macros):
    blocks = [c for c in design.components.values() if c.box and is_block(macros.get(c.master))]
    problems = []
    if level == "top":
        slices = {c.name: c for c in blocks if c.master == SLICE_MASTER}
        if sorted(slices) != sorted(SLICE_NAMES):
            problems.append("slices %s, expected %s" % (" ".join(sorted(slices)), " ".join(sorted(SLICE_NAMES))))
        centre_x = (design.die[0] + design.die[2]) / 2.0
        centre_y = (design.die[1] + design.die[3]) / 2.0
        for name, corner in SLICE_NAMES.items():
            if name not in slices:
                continue
            inst = slices[name]
            mid_x = (inst.box[0] + inst.box[2]) / 2.0
            mid_y = (inst.box[1] + inst.box[3]) / 2.0
            where = ("N" if mid_y > centre_y else "S") + ("E" if mid_x > centre_x else "W")
            orientation = ORIENTATIONS.get(inst.orient, inst.orient)
            wanted = "MY" if corner.endswith("E") else "R0"
            if where != corner:
                problems.append("%s in %s, planned %s" % (name, where, corner))
            if orientation != wanted:
                problems.append("%s %s, wanted %s" % (name, orientation, wanted))
        for inst in blocks:
            if inst.master.startswith(SRAM_PREFIX) and ORIENTATIONS.get(inst.orient) not in UPRIGHT:
                problems.append("%s %s turns its M4 pins to a horizontal edge" % (inst.name, ORIENTATIONS.get(inst.orient)))
    else:
        srams = [c for c in blocks if c.master.startswith(SRAM_PREFIX)]
        if not srams:
            problems.append("no SRAM found")
        for inst in srams:
            if ORIENTATIONS.get(inst.orient) not in SLICE_SRAM_ORIENTATIONS:
                problems.append("%s %s, wanted MX or R180" % (inst.name, ORIENTATIONS.get(inst.orient)))
    summary = ", ".join("%s %s" % (c.name, ORIENTATIONS.get(c.orient, c.orient)) for c in sorted(blocks, key=lambda c: c.name)
                        if c.master == SLICE_MASTER) if level == "top" else "%d SRAMs" % len(
        [c for c in blocks if c.master.startswith(SRAM_PREFIX)])
    report.item("macro orientation", not problems, summary + ("; " + "; ".join(problems[:6]) if problems else ""))


def check_outline(report, level, design, macros):
    die = design.die
    width = (die[2] - die[0]) / design.dbu
    height = (die[3] - die[1]) / design.dbu
    if level == "slice":
        report.item("outline", True, "%.2f x %.2f um" % (width, height))
        return
    aspect = width / height if height else 0.0
    report.item("aspect ratio", ASPECT_MIN <= aspect <= ASPECT_MAX,
                "%.2f x %.2f um, %.2f:1 (%.1f to %.1f)" % (width, height, aspect, ASPECT_MIN, ASPECT_MAX))
    slices = {c.name: c for c in design.components.values() if c.master == SLICE_MASTER and c.box}
    if len(slices) != 4 or any(name not in slices for name in SLICE_NAMES):
        report.item("channels", False, "four placed slices u_slice_0 to u_slice_3 needed")
        return
    sw, se, nw, ne = (slices[name].box for name in ("u_slice_0", "u_slice_1", "u_slice_2", "u_slice_3"))
    gaps = {
        "vertical south": (se[0] - sw[2]) / design.dbu,
        "vertical north": (ne[0] - nw[2]) / design.dbu,
        "horizontal west": (nw[1] - sw[3]) / design.dbu,
        "horizontal east": (ne[1] - se[3]) / design.dbu,
    }
    ok = all(0.0 < gap <= CHANNEL_MAX for gap in gaps.values())
    report.item("channels", ok, ", ".join("%s %.2f um" % item for item in gaps.items()) + " (at most %.0f)" % CHANNEL_MAX)
    macro = macros.get(SLICE_MASTER)
    pitches = []
    if macro:
        for net in ("VDD", "VSS"):
            centres = sorted({round((box[2] + box[4]) / 2.0, 4) for box in macro.pin_boxes.get(net, []) if box[0] == "M6"})
            if len(centres) > 1:
                pitches.append(centres[1] - centres[0])
    if not pitches:
        report.item("strap rows", False, "the slice LEF has no M6 supply straps")
        return
    pitch = pitches[0]
    offsets = [((nw[1] - sw[1]) / design.dbu) / pitch, ((ne[1] - se[1]) / design.dbu) / pitch,
               ((se[1] - sw[1]) / design.dbu) / pitch]
    ok = all(abs(value - round(value)) < 1e-3 for value in offsets)
    report.item("strap rows", ok, "slice rows %s M6 pitches apart (pitch %.3f um)"
                % (" ".join("%.3f" % value for value in offsets), pitch))


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def check_layers(report, level, design, config):
    wanted = TOP_LAYER[level]
    top = config.get("MAX_ROUTING_LAYER", "")
    bottom = config.get("MIN_ROUTING_LAYER", "")
    report.item("routing layers", top == wanted and layer_index(bottom) >= layer_index("M1") >= 0,
                "MIN_ROUTING_LAYER %s, MAX_ROUTING_LAYER %s (wanted at most %s)" % (bottom or "unset", top or "unset", wanted))
    high = []
    for name, wires in design.net_wires.items():
        for layer, _points, _via, _patches in wires:
            if layer_index(layer) > layer_index(wanted):
                high.append("%s on %s" % (name, layer))
                break
    for name, pin in design.pins.items():
        if pin["layer"] and layer_index(pin["layer"]) > layer_index(wanted) and name not in ("VDD", "VSS"):
            high.append("pin %s on %s" % (name, pin["layer"]))
    routed = sum(1 for wires in design.net_wires.values() if wires)
    report.item("signal layers", not high, "%d routed nets, %d above %s%s" % (
        routed, len(high), wanted, (": " + "; ".join(high[:5])) if high else ""))
    if level == "slice":
        supply_high = sorted({layer for _n, layer, *_ in design.special_shapes if layer_index(layer) > layer_index("M6")})
        report.item("supply layers", not supply_high, "supply shapes above M6: %s" % (" ".join(supply_high) or "none"))


def reserved(x_microns):
    index = (x_microns - M7_OFFSET) / M7_PITCH
    nearest = round(index)
    return nearest % M7_RESERVED_EVERY == 0 and abs(index - nearest) * M7_PITCH < 2 * M7_HALF_WIDTH


def covers_reserved(x1, x2):
    """True when [x1, x2] (um) reaches into the width of a reserved track."""
    first = math.floor((x1 - M7_OFFSET - M7_HALF_WIDTH) / M7_PITCH)
    last = math.ceil((x2 - M7_OFFSET + M7_HALF_WIDTH) / M7_PITCH)
    for index in range(first, last + 1):
        if index % M7_RESERVED_EVERY:
            continue
        centre = M7_OFFSET + index * M7_PITCH
        if x2 > centre - M7_HALF_WIDTH + 1e-6 and x1 < centre + M7_HALF_WIDTH - 1e-6:
            return True
    return False


def check_m7(report, design, macros):
    dbu = design.dbu
    patterns = [t for t in design.tracks if "M7" in t[4] and t[0] == "X"]
    if not patterns:
        report.item("M7 reservation", False, "no M7 tracks in the DEF")
        return
    on_reserved = []
    used = 0
    for _axis, start, count, step, _layers in patterns:
        for index in range(count):
            x = (start + index * step) / dbu
            used += 1
            if reserved(x):
                on_reserved.append(x)
    total = int(round((design.die[2] - design.die[0]) / dbu / M7_PITCH))
    report.item("M7 tracks", not on_reserved,
                "%d of about %d M7 tracks defined, %d on reserved tracks%s" % (
                    used, total, len(on_reserved), (": x = " + " ".join("%.3f" % x for x in on_reserved[:5])) if on_reserved else ""))

    shapes = []
    touches_m7 = re.compile(r"(?i)via_?6_?7|via_?7_?8")
    for name, wires in design.net_wires.items():
        for layer, points, via, patches in wires:
            for x1, _y1, x2, _y2 in patches:
                if layer == "M7":
                    shapes.append((name, min(x1, x2) / dbu, max(x1, x2) / dbu))
            if layer == "M7" and len(points) > 1:
                xs = [p[0] / dbu for p in points]
                shapes.append((name, min(xs) - M7_HALF_WIDTH, max(xs) + M7_HALF_WIDTH))
            if via and points and touches_m7.search(via):
                x = points[-1][0] / dbu
                shapes.append((name, x - M7_HALF_WIDTH, x + M7_HALF_WIDTH))
    slices = [c.box for c in design.components.values() if c.master == SLICE_MASTER and c.box]
    straps = []
    for net, layer, box, point, via in design.special_shapes:
        if box is None and via and touches_m7.search(via):
            x = point[0] / dbu
            shapes.append((net, x - M7_HALF_WIDTH, x + M7_HALF_WIDTH))
            continue
        if layer != "M7" or box is None:
            continue
        shapes.append((net, box[0] / dbu, box[2] / dbu))
        if box[3] - box[1] > 2.0 * dbu and any(overlap(box, s) for s in slices):
            straps.append(net)
    blocked = [s for s in shapes if covers_reserved(s[1], s[2])]
    report.item("M7 reserved free", not blocked,
                "%d M7 shapes, %d on reserved tracks%s" % (len(shapes), len(blocked), (": " + "; ".join(
                    "%s x %.3f-%.3f" % item for item in blocked[:5])) if blocked else ""))
    report.item("M7 straps", not straps, "%d M7 supply straps over slices" % len(straps))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def is_scan_flop(master):
    return master.startswith("SDF")


def is_flop(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL"))


def is_repeater(master):
    return master.startswith(("BUF", "INV", "HB"))


def output_pin(macro):
    outputs = [name for name, direction in macro.pins.items() if direction == "OUTPUT"]
    return outputs[0] if len(outputs) == 1 else None


def check_scan(report, level, design, macros, unstitched):
    expected = CHAINS[level]
    driven = {}
    loads = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    driven[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            component = design.components.get(instance)
            macro = macros.get(component.master) if component else None
            direction = macro.pins.get(pin, "INPUT") if macro else "INPUT"
            if direction == "OUTPUT":
                driven[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    pin_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    # Spare flip-flops stay off the chains and are counted apart.
    spares = [c.name for c in design.components.values() if is_flop(c.master) and c.name.startswith("spare_")]
    flops = [c for c in design.components.values() if is_flop(c.master) and not c.name.startswith("spare_")]
    plain = [c.name for c in flops if not is_scan_flop(c.master)]

    def follow(start):
        """Next scan element behind a net and any repeaters on it: ('flop', name),
        ('slice', name, bit), ('out', port) or None."""
        queue = [start]
        visited = {start}
        while queue:
            net = queue.pop(0)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    if re.match(r"scan_out\[(\d+)\]$", pin):
                        return ("out", pin)
                    continue
                component = design.components.get(instance)
                if component is None:
                    continue
                if is_scan_flop(component.master) and pin == "SI":
                    return ("flop", instance)
                match = re.match(r"scan_in\[(\d+)\]$", pin)
                if component.master == SLICE_MASTER and match:
                    return ("slice", instance, int(match.group(1)))
            for instance, pin in loads.get(net, []):
                component = design.components.get(instance)
                if component is None or not is_repeater(component.master):
                    continue
                macro = macros.get(component.master)
                out = output_pin(macro) if macro else None
                following = pin_net.get((instance, out)) if out else None
                if following and following not in visited:
                    visited.add(following)
                    queue.append(following)
        return None

    chains = []
    seen = set()
    for name in sorted(design.pins, key=lambda n: [int(v) if v.isdigit() else v for v in re.split(r"(\d+)", n)]):
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            continue
        index = int(match.group(1))
        net = pin_net.get(("PIN", name))
        length = 0
        via_slices = []
        end = None
        steps = 0
        while net and steps < 200000:
            steps += 1
            found = follow(net)
            if found is None:
                break
            if found[0] == "out":
                end = found[1]
                break
            if found[0] == "flop":
                if found[1] in seen:
                    break
                seen.add(found[1])
                length += 1
                macro = macros.get(design.components[found[1]].master)
                outputs = [p for p in ("QN", "Q") if macro and p in macro.pins]
                net = next((pin_net.get((found[1], p)) for p in outputs if (found[1], p) in pin_net), None)
            else:
                via_slices.append("%s.%d" % (found[1], found[2]))
                net = pin_net.get((found[1], "scan_out[%d]" % found[2]))
        chains.append((index, length, via_slices, end))

    stitched = [c for c in chains if c[3] is not None]
    if not stitched and unstitched:
        report.item("scan chains", True, "not judged: chains are stitched after global placement "
                    "(%d flip-flops, %d without scan)" % (len(flops), len(plain)))
        return
    problems = []
    if len(stitched) != expected:
        problems.append("%d of %d chains reach a scan output" % (len(stitched), expected))
    for index, length, via_slices, end in chains:
        if end is None:
            continue
        if end != "scan_out[%d]" % index:
            problems.append("scan_in[%d] ends at %s" % (index, end))
        if level == "top":
            wanted = ["u_slice_%d.%d" % (index // 4, index % 4)]
            if via_slices != wanted:
                problems.append("chain %d passes %s, planned %s" % (index, " ".join(via_slices) or "no slice", wanted[0]))
    unchained = len([c for c in flops if is_scan_flop(c.master) and c.name not in seen])
    if plain:
        problems.append("%d flip-flops without scan (%s)" % (len(plain), plain[0]))
    if unchained:
        problems.append("%d scan flip-flops on no chain" % unchained)
    chained_spares = [name for name in spares if name in seen]
    if chained_spares:
        problems.append("%d spare flip-flops on a chain (%s)" % (len(chained_spares), chained_spares[0]))
    lengths = [c[1] for c in stitched]
    figure = "%d chains, %s flip-flops each, %d spare flip-flops off the chains" % (
        len(stitched), ("%d to %d" % (min(lengths), max(lengths))) if lengths else "no",
        len(spares) - len(chained_spares))
    report.item("scan chains", not problems, figure + ("; " + "; ".join(problems[:6]) if problems else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("top", "slice"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond those the settings name")
    parser.add_argument("--unstitched", action="store_true",
                        help="the DEF is from before scan stitching: chains are reported as not judged")
    args = parser.parse_args()

    report = Report()
    problems = []
    if not os.path.isfile(args.config):
        report.item("settings", False, "%s not found" % args.config)
        return 1
    if not os.path.isfile(args.def_file):
        report.item("layout", False, "%s not found" % args.def_file)
        return 1
    config = read_config(args.config)
    macros = read_lefs(config_lefs(config) + args.lef, problems)
    design = read_def(args.def_file)
    if design.die is None:
        problems.append("no DIEAREA in the DEF")
    else:
        place_boxes(design, macros, problems)
    report.item("inputs", not problems, "; ".join(problems[:5]) if problems else "%d components, %d pins, %d LEF macros"
                % (len(design.components), len(design.pins), len(macros)))
    if design.die is None:
        return 1

    check_utilization(report, args.level, design, macros, config)
    check_keepouts(report, args.level, design, macros)
    check_pins(report, args.level, design)
    check_macros(report, args.level, design, macros)
    check_outline(report, args.level, design, macros)
    check_layers(report, args.level, design, config)
    if args.level == "top":
        check_m7(report, design, macros)
    check_scan(report, args.level, design, macros, args.unstitched)

    print("floorplan check: %d items passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
