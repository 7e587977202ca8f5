#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py : hand-off views against their layout
# ==============================================================================
"""Hold one level's hand-off views against the layout they came from.

Every item prints PASS or FAIL with its figure. An item that cannot be judged
fails, and the exit status is then 1.
"""

import argparse
import math
import os
import re
import sys

CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")

# Tolerance of a Liberty arc against the layout's timing
ARC_TOLERANCE_PS = 2.0
ARC_TOLERANCE_SHARE = 0.01
SLACK_TOLERANCE_PS = 0.05
SHAPE_TOLERANCE_UM = 0.0005

# SoC tracks on M7: every third track from the die's west edge
M7_OFFSET = 0.016
M7_PITCH = 0.064
M7_RESERVED_EVERY = 3
M7_HALF_WIDTH = 0.016

INSTALLED_PATH = re.compile(r"(?<![\w.])/(opt|usr|home|root|tmp|var|work)/")


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, ok, name, text):
        print("%s %-26s %s" % ("PASS" if ok else "FAIL", name, text))
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def transform(box, x, y, orient, dbu):
    """A pin shape of a DEF pin placed at (x, y), in microns."""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turns = {
        "N": lambda px, py: (px, py),
        "S": lambda px, py: (-px, -py),
        "W": lambda px, py: (-py, px),
        "E": lambda px, py: (py, -px),
        "FN": lambda px, py: (-px, py),
        "FS": lambda px, py: (px, -py),
        "FW": lambda px, py: (py, px),
        "FE": lambda px, py: (-py, -px),
    }
    turned = [turns[orient](px, py) for px, py in corners]
    xs = [px + x for px, _ in turned]
    ys = [py + y for _, py in turned]
    return (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)


def rounded(shape):
    layer, x1, y1, x2, y2 = shape
    return (layer,) + tuple(int(round(value * 1000)) for value in (x1, y1, x2, y2))


def side(box, width, height):
    x1, y1, x2, y2 = box
    if abs(x1) < SHAPE_TOLERANCE_UM:
        return "west"
    if abs(x2 - width) < SHAPE_TOLERANCE_UM:
        return "east"
    if abs(y1) < SHAPE_TOLERANCE_UM:
        return "south"
    if abs(y2 - height) < SHAPE_TOLERANCE_UM:
        return "north"
    return "inside"


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def_pins(path):
    """Die and pins of a DEF. Reading stops at the end of the pins."""
    design = {"dbu": 1000.0, "die": None, "pins": {}}
    section = None
    buffer = []
    with open(path, errors="replace") as handle:
        for raw in handle:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if section == "PINS":
                if line.startswith("END PINS"):
                    return design
                buffer.append(line)
                if line.endswith(";"):
                    read_def_pin(" ".join(buffer), design)
                    buffer = []
                continue
            words = line.split()
            if words[0] == "UNITS" and len(words) >= 4:
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                design["die"] = tuple(value / design["dbu"] for value in numbers[:4])
            elif words[0] == "PINS":
                section = "PINS"
            elif words[0] in ("NETS", "SPECIALNETS"):
                break
    if section != "PINS":
        raise ValueError("%s has no PINS section" % path)
    raise ValueError("%s ends inside its PINS section" % path)


def read_def_pin(text, design):
    match = re.match(r"-\s+(\S+)", text)
    if not match:
        return
    name = match.group(1)
    pin = {"direction": "INOUT", "use": "SIGNAL", "shapes": []}
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
    if direction:
        pin["direction"] = direction.group(1)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    if use:
        pin["use"] = use.group(1)
    # Each port: its shapes, then its placement
    for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if not place:
            continue
        x, y, orient = float(place.group(1)), float(place.group(2)), place.group(3)
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            box = transform((float(x1), float(y1), float(x2), float(y2)), x, y, orient, design["dbu"])
            pin["shapes"].append((layer,) + box)
    design["pins"][name] = pin


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef_macro(path, name):
    """Size, pins and obstructions of one macro of a LEF, in microns."""
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    found = False
    pin = None
    layer = None
    in_obstruction = False
    with open(path, errors="replace") as handle:
        for raw in handle:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if not found:
                found = words[0] == "MACRO" and len(words) > 1 and words[1] == name
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                return macro
            if words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and len(words) >= 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"direction": "INOUT", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                in_obstruction = False
            elif words[0] == "OBS":
                in_obstruction = True
                pin = None
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE" and len(words) > 1:
                pin["use"] = words[1]
            elif words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif words[0] == "RECT" and len(words) >= 5:
                numbers = [float(word) for word in words[-4:]]
                box = (layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                if in_obstruction:
                    macro["obstructions"].append(box)
                elif pin is not None:
                    pin["shapes"].append(box)
    if not found:
        raise ValueError("%s has no macro %s" % (path, name))
    raise ValueError("%s ends inside macro %s" % (path, name))


def check_lef(report, lef_path, def_path, name, reserved_m7):
    try:
        design = read_def_pins(def_path)
        macro = read_lef_macro(lef_path, name)
    except (OSError, ValueError) as error:
        report.item(False, "lef", str(error))
        return None

    # Outline
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    size = macro["size"]
    if size is None:
        report.item(False, "lef size", "no SIZE in %s" % lef_path)
    else:
        report.item(abs(size[0] - width) < SHAPE_TOLERANCE_UM and abs(size[1] - height) < SHAPE_TOLERANCE_UM,
                    "lef size", "%.3f x %.3f um, DEF %.3f x %.3f um" % (size[0], size[1], width, height))

    # Pins by name, direction and shape
    def_names = set(design["pins"])
    lef_names = set(macro["pins"])
    missing = sorted(def_names - lef_names)
    extra = sorted(lef_names - def_names)
    report.item(not missing and not extra, "lef pin names",
                "%d in the DEF, %d in the LEF%s%s" % (
                    len(def_names), len(lef_names),
                    ", missing " + " ".join(missing[:8]) if missing else "",
                    ", not in the DEF " + " ".join(extra[:8]) if extra else ""))

    wrong_direction = []
    wrong_shape = []
    for pin_name in sorted(def_names & lef_names):
        def_pin = design["pins"][pin_name]
        lef_pin = macro["pins"][pin_name]
        if def_pin["direction"] != lef_pin["direction"] or def_pin["use"] != lef_pin["use"]:
            wrong_direction.append(pin_name)
        shifted = [(layer, a - x1, b - y1, c - x1, d - y1) for layer, a, b, c, d in def_pin["shapes"]]
        origin_x, origin_y = macro["origin"]
        placed = [(layer, a + origin_x, b + origin_y, c + origin_x, d + origin_y)
                  for layer, a, b, c, d in lef_pin["shapes"]]
        if set(map(rounded, shifted)) != set(map(rounded, placed)):
            wrong_shape.append(pin_name)
    report.item(not wrong_direction, "lef pin directions",
                "%d differ%s" % (len(wrong_direction), ": " + " ".join(wrong_direction[:8]) if wrong_direction else ""))
    report.item(not wrong_shape, "lef pin shapes",
                "%d differ from the DEF%s" % (len(wrong_shape), ": " + " ".join(wrong_shape[:8]) if wrong_shape else ""))

    # Pin map by edge and layer
    edges = {}
    for pin_name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, a, b, c, d = pin["shapes"][0]
        key = (side((a - x1, b - y1, c - x1, d - y1), width, height), layer)
        edges[key] = edges.get(key, 0) + 1
    inside = sum(count for (edge, _), count in edges.items() if edge == "inside")
    report.item(inside == 0, "pin edges",
                ", ".join("%s %s %d" % (edge, layer, count) for (edge, layer), count in sorted(edges.items())))

    supplies = {pin["use"] for pin in macro["pins"].values()}
    report.item({"POWER", "GROUND"} <= supplies, "lef supply pins",
                "power %s, ground %s" % ("POWER" in supplies, "GROUND" in supplies))

    if reserved_m7:
        check_reserved_m7(report, macro)
    return macro


def check_reserved_m7(report, macro):
    """M7 obstructions must leave every reserved track free."""
    shapes = [shape for shape in macro["obstructions"] if shape[0] == "M7"]
    if not shapes:
        report.item(False, "lef M7 tracks", "no M7 obstruction, so the abstract blocks nothing or everything")
        return
    step = M7_PITCH * M7_RESERVED_EVERY
    blocked = []
    for layer, x1, y1, x2, y2 in shapes:
        first = math.ceil((x1 - M7_HALF_WIDTH - M7_OFFSET) / step - 1e-9)
        centre = M7_OFFSET + first * step
        if centre - M7_HALF_WIDTH < x2 - 1e-6 and centre + M7_HALF_WIDTH > x1 + 1e-6:
            blocked.append((x1, y1, x2, y2))
    report.item(not blocked, "lef M7 tracks",
                "%d M7 obstructions, %d on a reserved track%s" % (
                    len(shapes), len(blocked),
                    " (first at %.3f %.3f %.3f %.3f)" % blocked[0] if blocked else ""))

    # What the block leaves free on the other tracks
    width, height = macro["size"] or (0.0, 0.0)
    count = int((width - M7_OFFSET) / M7_PITCH + 1e-6) + 1
    spans = {}
    for layer, x1, y1, x2, y2 in shapes:
        first = max(0, math.ceil((x1 - M7_OFFSET) / M7_PITCH - 1e-6))
        last = min(count - 1, math.floor((x2 - M7_OFFSET) / M7_PITCH + 1e-6))
        for track in range(first, last + 1):
            spans.setdefault(track, []).append((y1, y2))
    used = 0.0
    for track, intervals in spans.items():
        if track % M7_RESERVED_EVERY == 0:
            continue
        end = None
        for low, high in sorted(intervals):
            if end is None or low > end:
                used += high - low
                end = high
            elif high > end:
                used += high - end
                end = high
    other = [track for track in range(count) if track % M7_RESERVED_EVERY]
    untouched = [track for track in other if track not in spans]
    print("     M7 tracks %d, reserved %d; on the other %d the block takes %.1f%% of the length, "
          "and %d carry none of its shapes" % (count, count - len(other), len(other),
                                               100.0 * used / (len(other) * height) if other and height else 0.0,
                                               len(untouched)))


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                group.attributes[name] = value(tokens[position])
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    group.groups.append(child)
                    parse_body(child)
                else:
                    group.attributes.setdefault(name, arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError("unexpected token %r after %r" % (tokens[position], name))
        return group

    root = Group("root", [])
    parse_body(root)
    libraries = root.children("library")
    if not libraries:
        raise ValueError("no library group")
    return libraries[0]


def numbers(text):
    if isinstance(text, list):
        text = ",".join(text)
    return [float(word) for word in re.split(r"[,\s]+", text.strip()) if word]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        self.variables = []
        self.indices = []
        for number in (1, 2):
            index = group.attributes.get("index_%d" % number)
            if index is None and template is not None:
                index = template.attributes.get("index_%d" % number)
            variable = template.attributes.get("variable_%d" % number) if template is not None else None
            if index is not None and variable is not None:
                self.variables.append(variable)
                self.indices.append(numbers(index))
        rows = group.attributes.get("values", [])
        self.values = [numbers(row) for row in rows] if isinstance(rows, list) else [numbers(rows)]
        if len(self.indices) == 1:
            self.values = [[value] for value in self.values[0]] if len(self.values) == 1 else self.values

    def at(self, point):
        """Bilinear lookup, extrapolated from the outer segments."""
        if not self.indices:
            return self.values[0][0]
        coordinates = [point.get(variable, 0.0) for variable in self.variables]

        def segment(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = 1
            while upper < len(index) - 1 and value > index[upper]:
                upper += 1
            lower = upper - 1
            share = (value - index[lower]) / (index[upper] - index[lower])
            return lower, upper, share

        first = segment(self.indices[0], coordinates[0])
        if len(self.indices) == 1:
            lower, upper, share = first
            return self.values[lower][0] * (1 - share) + self.values[upper][0] * share
        second = segment(self.indices[1], coordinates[1])
        result = 0.0
        for row, row_share in ((first[0], 1 - first[2]), (first[1], first[2])):
            for column, column_share in ((second[0], 1 - second[2]), (second[1], second[2])):
                result += self.values[row][column] * row_share * column_share
        return result


class TimingView:
    """Pins and clock arcs of a one-cell Liberty view."""

    def __init__(self, path, name):
        with open(path, errors="replace") as handle:
            library = parse_liberty(handle.read())
        self.library = library
        self.time_unit = library.attributes.get("time_unit", "")
        load_unit = library.attributes.get("capacitive_load_unit", [])
        self.load_unit = "".join(load_unit) if isinstance(load_unit, list) else load_unit
        self.templates = {group.arguments[0]: group for group in library.groups
                          if group.kind.endswith("_template") and group.arguments}
        cells = [cell for cell in library.children("cell") if cell.arguments and cell.arguments[0] == name]
        if not cells:
            raise ValueError("%s has no cell %s" % (path, name))
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.arguments[0]] = pin
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.arguments[0]] = pin

    def arcs(self, pin_name, timing_type):
        pin = self.pins.get(pin_name)
        if pin is None:
            return []
        return [timing for timing in pin.children("timing")
                if timing.attributes.get("timing_type") == timing_type
                and timing.attributes.get("related_pin") == "clk"]

    def table(self, timing, kind):
        groups = timing.children(kind)
        return Table(groups[0], self.templates) if groups else None

    def clock_to_output(self, pin_name, edge, side, load):
        # Early arcs stand in the groups with an sdf_cond, late arcs in the others.
        arcs = self.arcs(pin_name, "rising_edge")
        early = [arc for arc in arcs if "sdf_cond" in arc.attributes]
        late = [arc for arc in arcs if "sdf_cond" not in arc.attributes]
        chosen = (early or late) if side == "min" else (late or early)
        if not chosen:
            return None
        table = self.table(chosen[0], "cell_" + edge)
        if table is None:
            return None
        # The pin's own capacitance stands for the block's wire to it and
        # counts into the net's total.
        pin = self.pins[pin_name]
        own = float(pin.attributes.get(edge + "_capacitance", pin.attributes.get("capacitance", 0.0)))
        return table.at({"input_net_transition": 0.0, "total_output_net_capacitance": load + own})

    def constraint(self, pin_name, edge, kind):
        arcs = self.arcs(pin_name, kind + "_rising")
        if not arcs:
            return None
        table = self.table(arcs[0], edge + "_constraint")
        if table is None:
            return None
        return table.at({"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})


# ------------------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------------------

def read_sdc_environment(path):
    """Port loads and the global delay derates of a written SDC."""
    loads = {}
    derates = {"early": 1.0, "late": 1.0}
    with open(path, errors="replace") as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "set_load":
            match = re.search(r"set_load\s+(?:-pin_load\s+)?(-?[\d.]+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", line)
            if match:
                for port in (match.group(2) or match.group(3)).split():
                    loads[port] = float(match.group(1))
        elif words[0] == "set_timing_derate" and "[" not in line:
            if "-cell_check" in words or "-net_delay" in words:
                continue
            for side in ("early", "late"):
                if "-" + side in words:
                    derates[side] = float(words[-1])
    return loads, derates


def check_sdc_text(report, path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        report.item(False, "sdc " + os.path.basename(path), str(error))
        return
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        code = re.sub(r"\{[^{}]*\}", "{}", line.split("#", 1)[0])
        if INSTALLED_PATH.search(code):
            problems.append("line %d names an installed path" % number)
        if re.match(r"\s*source\b", code):
            problems.append("line %d sources a file" % number)
        if re.search(r"\$\w|at_mean_arrival|mean_clock_arrival", code):
            problems.append("line %d holds a variable or procedure" % number)
    if "create_clock" not in text:
        problems.append("no create_clock")
    report.item(not problems, "sdc " + os.path.basename(path),
                "self-contained" if not problems else "; ".join(problems[:4]))


def read_figures(path):
    figures = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    return figures


def check_sdc_readback(report, timing_dir, mode, corner):
    """The hand-off SDC must time the layout exactly as the project's does."""
    label = "sdc %s %s read back" % (mode, corner)
    try:
        project = read_figures(os.path.join(timing_dir, "sdc_%s_%s_project.txt" % (mode, corner)))
        handoff = read_figures(os.path.join(timing_dir, "sdc_%s_%s_handoff.txt" % (mode, corner)))
    except OSError as error:
        report.item(False, label, str(error))
        return
    keys = ("clocks", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "register_mean")
    missing = [key for key in keys if key not in project or key not in handoff]
    if missing:
        report.item(False, label, "no figure " + " ".join(missing))
        return
    differ = [key for key in keys if abs(project[key] - handoff[key]) > SLACK_TOLERANCE_PS]
    report.item(not differ and handoff["clocks"] >= 1, label,
                "setup %.2f / %.2f ps, hold %.2f / %.2f ps (project / hand-off), registers' mean arrival %.2f ps%s" % (
                    project["setup_wns"], handoff["setup_wns"], project["hold_wns"], handoff["hold_wns"],
                    project["register_mean"],
                    "; differ in " + " ".join(differ) if differ else ""))


# ------------------------------------------------------------------------------
# Timing views against the layout
# ------------------------------------------------------------------------------

def read_arcs(path):
    arcs = {}
    clock = {}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "clock" and len(words) == 3:
                clock[words[1]] = float(words[2])
            elif words[0] in ("input", "output") and len(words) == 5:
                value = None if words[4] == "none" else float(words[4])
                arcs[(words[0], words[1], words[2], words[3])] = value
            else:
                raise ValueError("%s line %d not understood: %s" % (path, number, line.strip()))
    return arcs, clock


def check_arcs(report, view_path, arcs_path, sdc_path, name, corner, pin_names):
    label = "lib %s" % corner
    try:
        view = TimingView(view_path, name)
        arcs, clock = read_arcs(arcs_path)
        loads, derates = read_sdc_environment(sdc_path)
    except (OSError, ValueError, IndexError) as error:
        report.item(False, label, str(error))
        return None
    if view.time_unit != "1ps" or view.load_unit.replace(" ", "").replace(",", "").lower() != "1ff":
        report.item(False, label, "units %s and %s, not ps and fF" % (view.time_unit, view.load_unit))
        return None

    if pin_names is not None:
        signal = {pin for pin in pin_names}
        missing = sorted(signal - set(view.pins))
        extra = sorted(set(view.pins) - signal)
        report.item(not missing and not extra, label + " pins",
                    "%d pins%s%s" % (len(view.pins),
                                     ", missing " + " ".join(missing[:8]) if missing else "",
                                     ", not in the LEF " + " ".join(extra[:8]) if extra else ""))

    if not arcs:
        report.item(False, label + " arcs", "no arc measured on the layout")
        return clock

    worst = (0.0, None)
    failures = []
    counted = 0
    for (direction, port, edge, kind), measured in sorted(arcs.items()):
        if direction == "output":
            modelled = view.clock_to_output(port, edge, kind, loads.get(port, 0.0))
            if modelled is not None:
                modelled *= derates["late" if kind == "max" else "early"]
        else:
            modelled = view.constraint(port, edge, kind)
        if measured is None and modelled is None:
            continue
        counted += 1
        if measured is None or modelled is None:
            failures.append("%s %s %s: layout %s, view %s" % (port, edge, kind, measured, modelled))
            continue
        gap = abs(modelled - measured)
        if gap > max(ARC_TOLERANCE_PS, ARC_TOLERANCE_SHARE * abs(measured)):
            failures.append("%s %s %s: layout %.2f, view %.2f" % (port, edge, kind, measured, modelled))
        if gap > worst[0]:
            worst = (gap, "%s %s %s" % (port, edge, kind))
    text = "%d arcs, largest gap %.2f ps%s" % (counted, worst[0], " at " + worst[1] if worst[1] else "")
    if failures:
        text += "; %d off: %s" % (len(failures), "; ".join(failures[:4]))
    report.item(not failures and counted > 0, label + " arcs", text)

    # Insertion: the view's tree paths against the earliest and latest
    # register clock arrival on the layout
    tree = {}
    for kind, side, figure in (("min", "early", "earliest"), ("max", "late", "latest")):
        arcs_found = [timing for timing in view.pins.get("clk", Group("pin", [])).children("timing")
                      if timing.attributes.get("timing_type") == kind + "_clock_tree_path"]
        table = view.table(arcs_found[0], "cell_rise") if arcs_found else None
        if table is not None and figure in clock:
            tree[figure] = (table.at({"input_net_transition": 0.0}) * derates[side], clock[figure])
    off = [figure for figure, (modelled, measured) in tree.items()
           if abs(modelled - measured) > max(ARC_TOLERANCE_PS, ARC_TOLERANCE_SHARE * abs(measured))]
    report.item(len(tree) == 2 and not off, label + " insertion",
                ", ".join("%s %.2f / %.2f ps" % (figure, modelled, measured)
                          for figure, (modelled, measured) in sorted(tree.items())) + " (view / layout)"
                + ("" if len(tree) == 2 else "; no clock tree path in the view or no arrival on the layout"))
    return clock


# ------------------------------------------------------------------------------
# Other views
# ------------------------------------------------------------------------------

def verilog_ports(path, name):
    """Port bits of one module of a netlist, and its instance counts."""
    ports = []
    scan = 0
    clock_buffers = 0
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = len(words) > 1 and re.match(r"\\?%s\b" % re.escape(name), words[1]) is not None
                continue
            if not inside:
                continue
            if words[0] == "endmodule":
                break
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", line)
                if match:
                    base = match.group(3)
                    if match.group(1) is None:
                        ports.append(base)
                    else:
                        high, low = int(match.group(1)), int(match.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.append("%s[%d]" % (base, bit))
            elif len(words) >= 2 and words[0].startswith("SDF"):
                scan += 1
            elif len(words) >= 2 and words[1].startswith("clkbuf_"):
                clock_buffers += 1
    return ports, scan, clock_buffers


def check_netlist(report, path, name, pin_names):
    try:
        ports, scan, clock_buffers = verilog_ports(path, name)
    except OSError as error:
        report.item(False, "netlist", str(error))
        return
    problems = []
    if not ports:
        problems.append("no module %s" % name)
    if pin_names is not None:
        missing = sorted(set(pin_names) - set(ports))
        if missing:
            problems.append("missing ports " + " ".join(missing[:8]))
    if scan == 0:
        problems.append("no scan flip-flop")
    if clock_buffers == 0:
        problems.append("no clock tree buffer")
    report.item(not problems, "netlist",
                "%d port bits, %d scan flip-flops, %d clock tree buffers%s" % (
                    len(ports), scan, clock_buffers, "; " + "; ".join(problems) if problems else ""))


def check_spef(report, views, name):
    for corner in CORNERS:
        path = os.path.join(views, "%s_%s.spef" % (name, corner))
        try:
            with open(path, errors="replace") as handle:
                head = handle.read(4096)
        except OSError as error:
            report.item(False, "spef " + corner, str(error))
            continue
        match = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
        report.item(match is not None and match.group(1) == name, "spef " + corner,
                    "design %s" % (match.group(1) if match else "not named"))


def check_gds(report, path, name, width, height, child):
    try:
        import klayout.db as db
    except ImportError:
        report.item(False, "gds", "the klayout module is not installed, so the GDS is not judged")
        return
    try:
        layout = db.Layout()
        layout.read(path)
    except (OSError, RuntimeError) as error:
        report.item(False, "gds", str(error))
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        report.item(False, "gds", "top cells %s, not %s" % (" ".join(tops), name))
        return
    box = layout.top_cell().dbbox()
    fits = box.left > -SHAPE_TOLERANCE_UM and box.bottom > -SHAPE_TOLERANCE_UM \
        and box.right < width + SHAPE_TOLERANCE_UM and box.top < height + SHAPE_TOLERANCE_UM
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    problems = []
    if not fits:
        problems.append("extent %s beyond the outline" % box)
    if child and (layout.cell(child) is None or child in empty):
        problems.append("%s is empty or missing" % child)
    not_sram = [cell for cell in empty if not cell.startswith("fakeram")]
    if not_sram:
        problems.append("empty cells " + " ".join(not_sram[:6]))
    report.item(not problems, "gds",
                "%s, %.3f x %.3f um, %d cells, empty: %s%s" % (
                    name, box.width(), box.height(), layout.cells(), " ".join(empty) or "none",
                    "; " + "; ".join(problems) if problems else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="design name, such as vba_top")
    parser.add_argument("--views", required=True, help="folder of the level's views")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--timing", required=True,
                        help="folder of the layout's timing: arcs_CORNER.txt, sdc_MODE_CORNER_project.txt "
                             "and sdc_MODE_CORNER_handoff.txt")
    parser.add_argument("--child", help="hardened block whose layout the GDS must hold")
    parser.add_argument("--reserved-m7", action="store_true", help="M7 must stay free on the SoC's tracks")
    arguments = parser.parse_args(argv)

    report = Report()
    name = arguments.name
    views = arguments.views

    def view(suffix):
        return os.path.join(views, name + suffix)

    expected = [".gds", ".lef", ".v"] + ["_%s.lib" % corner for corner in CORNERS] + \
        ["_%s.spef" % corner for corner in CORNERS] + \
        [".%s.%s.sdc" % (mode, corner) for mode in MODES for corner in CORNERS]
    absent = [name + suffix for suffix in expected if not os.path.isfile(view(suffix)) or os.path.getsize(view(suffix)) == 0]
    report.item(not absent, "views", "%d of %d present%s" % (
        len(expected) - len(absent), len(expected), ", missing " + " ".join(absent) if absent else ""))

    macro = check_lef(report, view(".lef"), arguments.def_path, name, arguments.reserved_m7)
    pin_names = None
    if macro is not None:
        pin_names = sorted(pin for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND"))

    for mode in MODES:
        for corner in CORNERS:
            check_sdc_text(report, view(".%s.%s.sdc" % (mode, corner)))
            check_sdc_readback(report, arguments.timing, mode, corner)

    clocks = {}
    for corner in CORNERS:
        clocks[corner] = check_arcs(report, view("_%s.lib" % corner),
                                    os.path.join(arguments.timing, "arcs_%s.txt" % corner),
                                    view(".func.%s.sdc" % corner), name, corner, pin_names)
    for corner, clock in clocks.items():
        if clock:
            print("     clock %-8s %d pins, earliest %.1f ps, mean %.1f ps, latest %.1f ps" % (
                corner, clock.get("pins", 0), clock.get("earliest", 0.0), clock.get("mean", 0.0),
                clock.get("latest", 0.0)))

    check_netlist(report, view(".v"), name, pin_names)
    check_spef(report, views, name)

    if macro is not None and macro["size"] is not None:
        check_gds(report, view(".gds"), name, macro["size"][0], macro["size"][1], arguments.child)
    else:
        report.item(False, "gds", "no outline from the LEF to judge it against")

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
