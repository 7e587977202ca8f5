#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cell clusters of a placed level
# ============================================================================
"""Hold the spare cells of a placed or routed DEF to their mix, reach and ties.

Every check prints PASS or FAIL with its figure, and each failure names its
cell or region. The exit status is 1 when a check fails and 2 when an input
cannot be read or parsed.
"""

import argparse
import bisect
import collections
import fnmatch
import gzip
import math
import re
import sys

MIN_SHARE = 1.0

CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
OUTPUT_PINS = {"Y", "Q", "QN", "L", "H", "CON", "SN", "GCLK"}
PLACED = {"PLACED", "FIXED", "COVER"}

NUMBER = r"-?\d+(?:\.\d+)?"
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(%s)\s+(%s)\s*\))?" % (NUMBER, NUMBER))
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
USE = re.compile(r"\+\s*USE\s+(\w+)")
SKIPPED = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES",
           "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS"}


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# ----------------------------------------------------------------------------
# Mix and regions
# ----------------------------------------------------------------------------
def read_mix(path):
    """Kinds of the mix as (kind, master, count), and the tie master."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError("cannot read %s: %s" % (path, error))
    match = re.search(r"^\s*set\s+::spare_mix\s*\{(.*?)\}", text, re.M | re.S)
    if not match:
        raise InputError("%s: no 'set ::spare_mix {...}' block" % path)
    words = match.group(1).split()
    if not words or len(words) % 3:
        raise InputError("%s: spare_mix is not a list of master, kind, count" % path)
    mix = []
    for master, kind, count in zip(words[0::3], words[1::3], words[2::3]):
        if not count.isdigit() or int(count) < 1:
            raise InputError("%s: spare_mix count '%s' of %s is not a positive number" % (path, count, kind))
        if not re.match(r"^\w+$", kind) or kind in [item[0] for item in mix]:
            raise InputError("%s: spare_mix kind '%s' is not a plain, new name" % (path, kind))
        mix.append((kind, master, int(count)))
    tie = re.search(r"^\s*set\s+::spare_tie\s+(\S+)\s*$", text, re.M)
    if not tie:
        raise InputError("%s: no 'set ::spare_tie' line" % path)
    return mix, tie.group(1)


def read_regions(path):
    """Regions as (name, reach in um, compiled patterns, pattern text)."""
    regions = []
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError("cannot read %s: %s" % (path, error))
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 3:
            raise InputError("%s:%d: region, reach and patterns expected: %s" % (path, number, line))
        try:
            reach = float(words[1])
        except ValueError:
            raise InputError("%s:%d: reach '%s' is not a number" % (path, number, words[1]))
        if words[0] in [region[0] for region in regions]:
            raise InputError("%s:%d: region %s given twice" % (path, number, words[0]))
        pattern = re.compile("|".join(fnmatch.translate(item) for item in words[2:]))
        regions.append((words[0], reach, pattern, " ".join(words[2:])))
    if not regions:
        raise InputError("%s: no region" % path)
    return regions


def read_lef_pins(paths):
    """Signal pin directions of every LEF macro."""
    directions = {}
    for path in paths:
        try:
            handle = open(path, errors="replace")
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        macro = pin = None
        with handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    directions[macro][pin] = "INOUT"
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif pin and words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    del directions[macro][pin]
                    pin = None
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", macro]:
                    macro = None
    return directions


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.design = "?"
        self.dbu = None
        self.components = {}        # name -> (master, status, x, y)
        self.master_pins = collections.defaultdict(set)
        self.spare_pins = collections.defaultdict(dict)   # spare -> pin -> net
        self.net_use = {}           # nets on spare pins -> USE
        self.doubled = []           # spare pins found on two nets


def read_def(path):
    layout = Layout()
    seen = set()
    try:
        with open_text(path) as handle:
            lines = iter(handle)
            for line in lines:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "DESIGN" and len(words) > 1:
                    layout.design = words[1]
                elif head == "UNITS":
                    if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise InputError("UNITS line not understood: %s" % line.strip())
                    layout.dbu = float(words[3])
                elif head == "COMPONENTS":
                    read_components(lines, declared(words), layout)
                    seen.add(head)
                elif head == "NETS":
                    if "COMPONENTS" not in seen:
                        raise InputError("NETS come before COMPONENTS")
                    read_nets(lines, declared(words), layout)
                    seen.add(head)
                elif head in SKIPPED:
                    skip_section(lines, head)
                elif head == "END" and words[1:2] == ["DESIGN"]:
                    seen.add("END DESIGN")
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise InputError("cannot read %s: %s" % (path, error))
    for part in ("COMPONENTS", "NETS", "END DESIGN"):
        if part not in seen:
            raise InputError("%s: no %s" % (path, part))
    if not layout.dbu:
        raise InputError("%s: no UNITS DISTANCE MICRONS" % path)
    return layout


def declared(words):
    if len(words) < 2 or not words[1].isdigit():
        raise InputError("section header not understood: %s" % " ".join(words))
    return int(words[1])


def skip_section(lines, name):
    end = "END " + name
    for line in lines:
        if end in line and line.split()[:2] == ["END", name]:
            return
    raise InputError("no %s" % end)


def read_components(lines, count, layout):
    buffer = ""
    for line in lines:
        if not buffer.strip() and line.lstrip().startswith("END"):
            if line.split()[:2] != ["END", "COMPONENTS"]:
                raise InputError("COMPONENTS end with '%s'" % line.strip())
            break
        buffer += line
        if ";" in line:
            *statements, buffer = buffer.split(";")
            for statement in statements:
                add_component(statement, layout)
    else:
        raise InputError("no END COMPONENTS")
    if buffer.strip():
        raise InputError("component not understood: %s" % buffer.strip()[:120])
    if len(layout.components) != count:
        raise InputError("COMPONENTS declares %d, %d found" % (count, len(layout.components)))


def add_component(statement, layout):
    words = statement.split()
    if not words:
        return
    if words[0] != "-" or len(words) < 3:
        raise InputError("component not understood: %s" % " ".join(words)[:120])
    name, master = words[1], words[2]
    match = PLACEMENT.search(statement)
    if match is None:
        layout.components[name] = (master, "UNPLACED", 0.0, 0.0)
    elif match.group(1) != "UNPLACED" and match.group(2) is None:
        raise InputError("placement of %s not understood: %s" % (name, " ".join(words)[:120]))
    elif match.group(1) == "UNPLACED":
        layout.components[name] = (master, "UNPLACED", 0.0, 0.0)
    else:
        layout.components[name] = (master, match.group(1), float(match.group(2)), float(match.group(3)))


def read_nets(lines, count, layout):
    # Routed nets run over many lines, so only the connections before the
    # net's first '+' and its USE are kept, and routing text is never joined.
    found = 0
    name = None
    for line in lines:
        text = line
        while text:
            if name is None:
                text = text.lstrip()
                if not text:
                    break
                if text.startswith("END"):
                    if text.split()[:2] != ["END", "NETS"]:
                        raise InputError("NETS end with '%s'" % text.strip())
                    if found != count:
                        raise InputError("NETS declares %d, %d found" % (count, found))
                    return
                parts = text[1:].split(None, 1) if text[0] == "-" else []
                if not parts:
                    raise InputError("net not understood: %s" % text.strip()[:120])
                name = parts[0]
                text = parts[1] if len(parts) > 1 else ""
                head, depth, in_head, use = [], 0, True, None
                found += 1
                continue
            end = text.find(";")
            piece = text if end < 0 else text[:end]
            rest = ""
            if in_head and "+" not in piece:
                head.append(piece)
                depth += piece.count("(") - piece.count(")")
            elif in_head:
                cut = -1
                for position, char in enumerate(piece):
                    if char == "(":
                        depth += 1
                    elif char == ")":
                        depth -= 1
                    elif char == "+" and depth == 0:
                        cut = position
                        break
                if cut < 0:
                    head.append(piece)
                else:
                    head.append(piece[:cut])
                    rest = piece[cut:]
                    in_head = False
            else:
                rest = piece
            if "USE" in rest:
                match = USE.search(rest)
                if match:
                    use = match.group(1)
            if end < 0:
                break
            add_net(name, "".join(head), use, layout)
            name = None
            text = text[end + 1:]
    raise InputError("no END NETS")


def add_net(name, head, use, layout):
    connections = CONNECTION.findall(head)
    if CONNECTION.sub(" ", head).strip():
        raise InputError("connections of net %s not understood: %s" % (name, head.strip()[:120]))
    components = layout.components
    touched = False
    for instance, pin in connections:
        if instance in ("PIN", "*"):
            continue
        component = components.get(instance)
        if component is None:
            raise InputError("net %s names no component %s" % (name, instance))
        layout.master_pins[component[0]].add(pin)
        if instance.startswith("spare_"):
            pins = layout.spare_pins[instance]
            if pin in pins and pins[pin] != name:
                layout.doubled.append("%s %s on nets %s and %s" % (instance, pin, pins[pin], name))
            pins[pin] = name
            touched = True
    if touched:
        layout.net_use[name] = use


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.checks = 0

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def item(self, name, problems, figure):
        self.checks += 1
        if problems:
            self.failed += 1
        self.say("%-4s  %-12s %s" % ("FAIL" if problems else "PASS", name, figure))
        for problem in problems:
            self.say("        %s" % problem)

    def write(self, path):
        if path:
            with open(path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
class Cluster:
    def __init__(self, name):
        self.name = name
        self.region = name.rsplit("_", 1)[0]
        self.tie = None
        self.cells = collections.defaultdict(dict)    # kind -> index -> instance


def gather_clusters(layout, mix, problems):
    kinds = "|".join(re.escape(kind) for kind, _, _ in sorted(mix, key=lambda item: -len(item[0])))
    pattern = re.compile(r"^spare_(?P<cluster>.+_\d+)_(?:(?P<tie>tielo)|(?P<kind>%s)_(?P<index>\d+))$" % kinds)
    clusters = {}
    spares = []
    for name in sorted(layout.components):
        if not name.startswith("spare_"):
            continue
        match = pattern.match(name)
        if not match:
            problems.append("%s: name fits no kind of the mix" % name)
            continue
        cluster = clusters.setdefault(match.group("cluster"), Cluster(match.group("cluster")))
        if match.group("tie"):
            cluster.tie = name
        else:
            cluster.cells[match.group("kind")][int(match.group("index"))] = name
            spares.append((name, cluster, match.group("kind")))
    return clusters, spares


def check_mix(clusters, mix, tie_master, regions, layout, problems):
    region_names = {region[0] for region in regions}
    for cluster in sorted(clusters.values(), key=lambda item: item.name):
        if cluster.region not in region_names:
            problems.append("%s: region %s is not in the regions file" % (cluster.name, cluster.region))
        if cluster.tie is None:
            problems.append("%s: no tie cell" % cluster.name)
        elif layout.components[cluster.tie][0] != tie_master:
            problems.append("%s is %s, not %s" % (cluster.tie, layout.components[cluster.tie][0], tie_master))
        for kind, master, count in mix:
            cells = cluster.cells.get(kind, {})
            missing = [index for index in range(count) if index not in cells]
            extra = sorted(index for index in cells if index >= count)
            if missing:
                problems.append("%s: %d of %d %s cells missing (index %s)"
                                % (cluster.name, len(missing), count, kind, " ".join(map(str, missing))))
            for index in extra:
                problems.append("%s: %s is beyond the mix's %d %s cells" % (cluster.name, cells[index], count, kind))
            for index in sorted(cells):
                actual = layout.components[cells[index]][0]
                if actual != master:
                    problems.append("%s is %s, not %s" % (cells[index], actual, master))
        members = [cluster.tie] if cluster.tie else []
        members += [name for cells in cluster.cells.values() for name in cells.values()]
        for name in sorted(members):
            if layout.components[name][1] not in PLACED:
                problems.append("%s is not placed" % name)


def cluster_points(clusters, layout):
    points = []
    for cluster in clusters.values():
        members = [cluster.tie] if cluster.tie else []
        members += [name for cells in cluster.cells.values() for name in cells.values()]
        placed = [layout.components[name] for name in members if layout.components[name][1] in PLACED]
        if placed:
            points.append((sum(item[2] for item in placed) / len(placed),
                           sum(item[3] for item in placed) / len(placed)))
    return sorted(points)


def nearest(points, xs, x, y):
    """Manhattan distance to the nearest of points, sorted by x."""
    best = math.inf
    right = bisect.bisect_left(xs, x)
    left = right - 1
    while left >= 0 or right < len(points):
        if right < len(points):
            if points[right][0] - x < best:
                best = min(best, points[right][0] - x + abs(points[right][1] - y))
                right += 1
            else:
                right = len(points)
        if left >= 0:
            if x - points[left][0] < best:
                best = min(best, x - points[left][0] + abs(points[left][1] - y))
                left -= 1
            else:
                left = -1
    return best


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
def is_clock(net, use):
    return use == "CLOCK" or net == "clk" or net.startswith("clknet")


def pin_sets(master, layout, lef):
    """Input and output pins of a master, from the LEF or else from the DEF."""
    if lef is not None:
        if master not in lef:
            raise InputError("master %s is not in the LEF files" % master)
        pins = lef[master]
        return ({pin for pin, direction in pins.items() if direction == "INPUT"},
                {pin for pin, direction in pins.items() if direction == "OUTPUT"})
    pins = layout.master_pins.get(master, set())
    return pins - OUTPUT_PINS, pins & OUTPUT_PINS


def check_connections(clusters, spares, layout, lef, problems):
    zero_nets = {"spare_%s_zero" % name for name in clusters}
    used = []
    for cluster in sorted(clusters.values(), key=lambda item: item.name):
        if cluster.tie is None:
            continue
        zero = "spare_%s_zero" % cluster.name
        _, outputs = pin_sets(layout.components[cluster.tie][0], layout, lef)
        nets = layout.spare_pins.get(cluster.tie, {})
        if not any(nets.get(pin) == zero for pin in outputs):
            problems.append("%s: output not on %s (%s)" % (cluster.tie, zero, pin_list(nets) or "no nets"))

    for name, cluster, kind in spares:
        master = layout.components[name][0]
        inputs, outputs = pin_sets(master, layout, lef)
        nets = layout.spare_pins.get(name, {})
        zero = "spare_%s_zero" % cluster.name
        if not inputs:
            problems.append("%s: no input pin known for %s (give --lef)" % (name, master))
        if any(pin in nets for pin in outputs):
            used.append((name, master, kind, nets))
            for pin in sorted(inputs):
                if pin not in nets:
                    problems.append("%s (used): input %s on no net" % (name, pin))
                elif nets[pin] in zero_nets:
                    problems.append("%s (used): input %s still on %s" % (name, pin, nets[pin]))
            continue
        for pin in sorted(inputs):
            net = nets.get(pin)
            if pin == "CLK":
                if net is None or not is_clock(net, layout.net_use.get(net)):
                    problems.append("%s: CLK on %s, not on a clock net" % (name, net or "no net"))
            elif net != zero:
                problems.append("%s: input %s on %s, not on %s" % (name, pin, net or "no net", zero))
        for pin in sorted(set(nets) - inputs - outputs):
            problems.append("%s: pin %s on %s is no signal pin of %s" % (name, pin, nets[pin], master))
    problems.extend(layout.doubled)
    return used


def pin_list(nets):
    return " ".join("%s=%s" % (pin, nets[pin]) for pin in sorted(nets))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def run(args, report):
    mix, tie_master = read_mix(args.mix)
    regions = read_regions(args.regions)
    lef = read_lef_pins(args.lef) if args.lef else None
    layout = read_def(args.layout)
    dbu = layout.dbu

    report.say("check_spares: %s (%s, %g units a micron)" % (args.layout, layout.design, dbu))
    report.say("  mix of %s: %d cells a cluster and a %s tie"
               % (args.mix, sum(count for _, _, count in mix), tie_master))

    # Clusters
    mix_problems = []
    clusters, spares = gather_clusters(layout, mix, mix_problems)
    check_mix(clusters, mix, tie_master, regions, layout, mix_problems)
    if not clusters:
        mix_problems.append("no spare cluster in the layout")

    # Connections
    connection_problems = []
    used = check_connections(clusters, spares, layout, lef, connection_problems)
    used_names = {item[0] for item in used}

    # Share
    standard = 0
    for master, status, _, _ in layout.components.values():
        cell = CELL.match(master)
        if cell and not PHYSICAL.match(cell.group("base")) and status in PLACED:
            standard += 1
    share = 100.0 * len(spares) / standard if standard else 0.0

    report.say()
    report.say("  %-8s %-22s %9s %7s %7s %7s" % ("kind", "master", "a cluster", "cells", "free", "used"))
    for kind, master, count in mix:
        cells = [name for name, _, spare_kind in spares if spare_kind == kind]
        taken = sum(1 for name in cells if name in used_names)
        report.say("  %-8s %-22s %9d %7d %7d %7d" % (kind, master, count, len(cells), len(cells) - taken, taken))
    report.say("  %-8s %-22s %9d %7d %7d %7d" % ("total", "", sum(count for _, _, count in mix), len(spares),
                                                len(spares) - len(used), len(used)))
    flavours = collections.Counter()
    for name, _, _ in spares:
        cell = CELL.match(layout.components[name][0])
        flavours[cell.group("vt") if cell else "other"] += 1
    report.say("  spare cells by VT: %s" % ", ".join(
        ["%s %d" % (flavour, flavours[suffix]) for suffix, flavour in FLAVOURS] +
        (["other %d" % flavours["other"]] if flavours["other"] else [])))

    # Reach
    points = cluster_points(clusters, layout)
    xs = [point[0] for point in points]
    reach_problems = []
    report.say()
    report.say("  %-10s %8s %9s %8s %8s %8s  %s" % ("region", "reach um", "registers", "clusters",
                                                  "max um", "p99 um", "patterns"))
    for region, reach, pattern, text in regions:
        distances = []
        for name, (master, status, x, y) in layout.components.items():
            if not FLOP.match(master) or name.startswith("spare_"):
                continue
            plain = unescape(name)
            if not pattern.match(plain):
                continue
            if status not in PLACED:
                reach_problems.append("%s: register %s is not placed" % (region, plain))
                continue
            distances.append((nearest(points, xs, x, y) / dbu, plain))
        own = sum(1 for cluster in clusters.values() if cluster.region == region)
        if not distances:
            report.say("  %-10s %8.1f %9d %8d %8s %8s  %s" % (region, reach, 0, own, "-", "-", text))
            reach_problems.append("%s: no placed register matches %s" % (region, text))
            continue
        worst, worst_name = max(distances)
        p99 = percentile([distance for distance, _ in distances], 0.99)
        report.say("  %-10s %8.1f %9d %8d %8.1f %8.1f  %s"
                   % (region, reach, len(distances), own, worst, p99, text))
        beyond = sum(1 for distance, _ in distances if distance > reach)
        if beyond:
            reach_problems.append("%s: %d of %d registers beyond %g um, worst %s at %.1f um"
                                  % (region, beyond, len(distances), reach, worst_name, worst))

    # Registers outside every region have no reach of their own, so they are
    # only measured.
    others = []
    for name, (master, status, x, y) in layout.components.items():
        if not FLOP.match(master) or name.startswith("spare_") or status not in PLACED:
            continue
        plain = unescape(name)
        if any(pattern.match(plain) for _, _, pattern, _ in regions):
            continue
        others.append((nearest(points, xs, x, y) / dbu, plain))
    if others:
        worst, worst_name = max(others)
        report.say("  %-10s %8s %9d %8s %8.1f %8.1f  registers of no region, worst %s"
                   % ("other", "-", len(others), "-", worst,
                      percentile([distance for distance, _ in others], 0.99), worst_name))
    else:
        report.say("  %-10s %8s %9d %8s %8s %8s  registers of no region" % ("other", "-", 0, "-", "-", "-"))

    if used:
        report.say()
        report.say("  used spares")
        for name, master, _, nets in used:
            report.say("    %-28s %-22s %s" % (name, master, pin_list(nets)))

    report.say()
    report.item("share", [] if share >= args.min_share else
                ["share %.2f%% is under %.2f%%" % (share, args.min_share)],
                "%.2f%% (%d spare cells, %d placed standard cells, at least %.2f%%)"
                % (share, len(spares), standard, args.min_share))
    report.item("clusters", mix_problems, "%d clusters, %d kinds of the mix each" % (len(clusters), len(mix)))
    report.item("reach", reach_problems, "%d regions, %d clusters" % (len(regions), len(points)))
    report.item("connections", connection_problems, "%d spares free, %d used"
                % (len(spares) - len(used), len(used)))
    if report.failed:
        report.say("check_spares: FAIL: %d of %d checks failed" % (report.failed, report.checks))
        return 1
    report.say("check_spares: PASS: %d checks" % report.checks)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF, optionally gzipped")
    parser.add_argument("--regions", required=True, help="spare regions file")
    parser.add_argument("--mix", required=True, help="Tcl file that sets ::spare_mix and ::spare_tie")
    parser.add_argument("--lef", action="append", help="cell LEF for pin directions (default: learnt from the DEF)")
    parser.add_argument("--min-share", type=float, default=MIN_SHARE,
                        help="least share of spare cells in percent (default %(default)s)")
    parser.add_argument("--out", help="report file to write")
    args = parser.parse_args()

    report = Report()
    try:
        status = run(args, report)
    except InputError as error:
        report.say("check_spares: FAIL: cannot check: %s" % error)
        status = 2
    try:
        report.write(args.out)
    except OSError as error:
        print("check_spares: FAIL: cannot write %s: %s" % (args.out, error))
        status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
