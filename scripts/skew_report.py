#!/usr/bin/env python3
# ============================================================================
# skew_report.py : clock skew across both levels from flat timing
# ============================================================================
"""Hold the flat timing reports of one mode to the skew limit.

The skew of a corner is the latest minus the earliest rising clock arrival.
Where the run lists the arrival at every register and SRAM clock pin, the
spread of that list decides, because the latency report takes its earliest
pin with early and its latest with late derates. Without the list the
latency report decides, which is pessimistic by that derate difference.
Times are in ps.
"""

import argparse
import os
import re
import sys

SKEW_LIMIT = 120.0
CORNERS = ("slow", "fast")

NUMBER = r"-?\d+(?:\.\d+)?"
MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR)\s+[A-Z0-9]+-\d+\]")


class ReportError(Exception):
    pass


def lines_of(path):
    if not os.path.isfile(path):
        raise ReportError("%s not found" % path)
    with open(path) as handle:
        return handle.read().splitlines()


def message(line, path, notes):
    match = MESSAGE.match(line)
    if not match:
        return False
    if match.group(1) == "ERROR":
        raise ReportError("%s: %s" % (path, line))
    notes.append("%s: %s" % (os.path.basename(path), line))
    return True


# ----------------------------------------------------------------------------
# Latency report
# ----------------------------------------------------------------------------
def parse_latency(path, notes):
    """Return {clock: {'rise -> rise': {...}, ...}} with min, max, skew, pins."""
    clocks = {}
    section = None
    for number, line in enumerate(lines_of(path), 1):
        text = line.strip()
        if not text or message(text, path, notes):
            continue
        match = re.match(r"^Clock\s+(\S+)$", text)
        if match:
            clock = clocks.setdefault(match.group(1), {})
            section = None
            continue
        match = re.match(r"^(rise|fall)\s*->\s*(rise|fall)$", text)
        if match and clocks:
            section = clock.setdefault("%s -> %s" % match.groups(), {"pins": []})
            continue
        if section is None:
            raise ReportError("%s:%d: not understood: %s" % (path, number, text))
        if re.match(r"^min\s+max$", text) or re.match(r"^-+$", text):
            continue
        if re.match(r"^(%s)\s+(%s)\s+source latency" % (NUMBER, NUMBER), text):
            continue
        match = re.match(r"^(%s)\s+network latency\s+(\S+)$" % NUMBER, text)
        if match:
            section["pins"].append((float(match.group(1)), match.group(2)))
            continue
        match = re.match(r"^(%s)\s+(%s)\s+latency$" % (NUMBER, NUMBER), text)
        if match:
            section["min"], section["max"] = float(match.group(1)), float(match.group(2))
            continue
        match = re.match(r"^(%s)\s+skew$" % NUMBER, text)
        if match:
            section["skew"] = float(match.group(1))
            continue
        raise ReportError("%s:%d: not understood: %s" % (path, number, text))

    if not clocks:
        raise ReportError("%s: no clock in the report" % path)
    for name, sections in clocks.items():
        for edge, section in sections.items():
            missing = [key for key in ("min", "max", "skew") if key not in section]
            if missing:
                raise ReportError("%s: clock %s %s has no %s" % (path, name, edge, ", ".join(missing)))
            if abs(section["max"] - section["min"] - section["skew"]) > 0.2:
                raise ReportError("%s: clock %s %s: skew %.1f is not max - min"
                                  % (path, name, edge, section["skew"]))
    return clocks


# ----------------------------------------------------------------------------
# Related-pair skew report
# ----------------------------------------------------------------------------
def parse_pair_skew(path, notes):
    """Return {clock: {'skew': x, 'uncertainty': u, 'source': pin, 'target': pin}}."""
    clocks = {}
    clock = None
    for number, line in enumerate(lines_of(path), 1):
        text = line.strip()
        if not text or message(text, path, notes) or re.match(r"^-+$", text):
            continue
        match = re.match(r"^Clock\s+(\S+)$", text)
        if match:
            clock = clocks.setdefault(match.group(1), {})
            continue
        if clock is None:
            raise ReportError("%s:%d: not understood: %s" % (path, number, text))
        match = re.match(r"^(%s)\s+(source|target) latency\s+(\S+)" % NUMBER, text)
        if match:
            clock[match.group(2)] = match.group(3)
            continue
        match = re.match(r"^(%s)\s+clock uncertainty$" % NUMBER, text)
        if match:
            clock["uncertainty"] = float(match.group(1))
            continue
        if re.match(r"^(%s)\s+CRPR$" % NUMBER, text):
            continue
        match = re.match(r"^(%s)\s+(setup|hold) skew$" % NUMBER, text)
        if match:
            clock["skew"] = float(match.group(1))
            continue
        if re.match(r"^No launch/capture paths found\.?$", text):
            clock["skew"] = None
            continue
        raise ReportError("%s:%d: not understood: %s" % (path, number, text))
    if not clocks:
        raise ReportError("%s: no clock in the report" % path)
    return clocks


# ----------------------------------------------------------------------------
# Per-pin arrivals
# ----------------------------------------------------------------------------
def parse_arrivals(path):
    rows = []
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split()
        if not fields or fields[0] == "pin":
            continue
        if len(fields) != 4 or not all(re.match("^%s$" % NUMBER, f) for f in fields[2:]):
            raise ReportError("%s:%d: not understood: %s" % (path, number, line.strip()))
        rows.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    if not rows:
        raise ReportError("%s: no clock pin listed" % path)
    return rows


def level_of(pin):
    match = re.match(r"^(u_slice_\d+)/", pin)
    return match.group(1) if match else "top"


def arrival_spreads(rows):
    """Spread of each column, overall and for each level."""
    spreads = []
    for column, corner in ((2, "slow"), (3, "fast")):
        groups = {"both levels": rows}
        for row in rows:
            groups.setdefault(level_of(row[0]), []).append(row)
        for group, members in sorted(groups.items(), key=lambda item: item[0] != "both levels"):
            early = min(members, key=lambda row: row[column])
            late = max(members, key=lambda row: row[column])
            spreads.append((corner, group, len(members), late[column] - early[column],
                            early[0], early[column], late[0], late[column]))
    return spreads


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stem", help="output stem of the flat timing run (e.g. flat/func): "
                        "STEM.latency_CORNER.txt, STEM.skew_setup_CORNER.txt and "
                        "STEM.skew_hold_CORNER.txt are read, STEM.arrivals.txt where present")
    parser.add_argument("--limit", type=float, default=SKEW_LIMIT,
                        help="largest skew in ps (default %(default)s)")
    args = parser.parse_args()

    notes = []
    figures = []
    latency_figures = []
    print("skew_report: %s" % args.stem)
    try:
        for corner in CORNERS:
            latency = parse_latency("%s.latency_%s.txt" % (args.stem, corner), notes)
            for clock, sections in sorted(latency.items()):
                if "rise -> rise" not in sections:
                    raise ReportError("%s corner, clock %s: no rise -> rise latency" % (corner, clock))
                for edge, section in sorted(sections.items()):
                    pins = section["pins"]
                    print("  %-5s %-6s %-13s skew %8.1f ps  (%.1f at %s, %.1f at %s)"
                          % (corner, clock, edge, section["skew"], section["min"],
                             pins[0][1] if pins else "?", section["max"],
                             pins[-1][1] if pins else "?"))
                    if edge == "rise -> rise":
                        latency_figures.append(("%s %s network latency" % (corner, clock),
                                                section["skew"]))

        for corner in CORNERS:
            for check in ("setup", "hold"):
                pairs = parse_pair_skew("%s.skew_%s_%s.txt" % (args.stem, check, corner), notes)
                for clock, pair in sorted(pairs.items()):
                    if pair.get("skew") is None:
                        print("  %-5s %-6s %-5s pair: no launch and capture pair" % (corner, clock, check))
                        continue
                    print("  %-5s %-6s %-5s pair skew %8.1f ps with %.1f ps uncertainty (%s to %s)"
                          % (corner, clock, check, pair["skew"], pair.get("uncertainty", 0.0),
                             pair.get("source", "?"), pair.get("target", "?")))

        arrivals = "%s.arrivals.txt" % args.stem
        if os.path.isfile(arrivals):
            for spread in arrival_spreads(parse_arrivals(arrivals)):
                corner, group, count, skew, early_pin, early, late_pin, late = spread
                print("  %-5s arrivals %-12s %6d pins  skew %8.1f ps  (%.1f at %s, %.1f at %s)"
                      % (corner, group, count, skew, early, early_pin, late, late_pin))
                if group == "both levels":
                    figures.append(("%s clock pin arrivals" % corner, skew))
        else:
            notes.append("no per-pin arrivals (%s): skew from the latency reports, "
                         "with early and late derates mixed" % arrivals)
            figures = latency_figures
    except ReportError as error:
        for note in notes:
            print("  note: %s" % note)
        print("skew_report: FAIL: %s" % error)
        return 1

    for note in notes:
        print("  note: %s" % note)
    worst = max(figures, key=lambda figure: figure[1])
    verdict = "PASS" if worst[1] <= args.limit else "FAIL"
    print("skew_report: %s: worst skew %.1f ps (%s) against the limit of %.1f ps"
          % (verdict, worst[1], worst[0], args.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
