#!/usr/bin/env python3
# ============================================================================
# path_classes.py : set-up paths grouped by class, for the timing record
# ============================================================================
# Reads the paths.json that a level's report script writes (one worst path
# per endpoint within 40 ps of failing, scripts/path_dump.tcl) and prints a
# table with a row per class: endpoints that fail and that lie within the
# window, the worst slack, the logic depth and threshold-voltage mix of the
# class's paths, and how the worst path's time splits into cells, wires and
# clock (the capture clock's arrival less the launch clock's, with the
# reconvergence pessimism given back).
#
# usage: path_classes.py --level slice|top PATHS.json [--rst]
import argparse
import json
import re
import statistics
import sys

# First match wins. Names are flat instance paths of the level; a point with
# no '/' is a port of the level.
CLASSES = {
    "slice": [
        ("SRAM clock-gate enables", lambda s, e: re.search(r"(gate|icg)[^/]*/(ENA|SE)$", e, re.I)),
        ("input ports to port registers", lambda s, e: "/" not in s),
        ("port registers to output ports", lambda s, e: "/" not in e),
        ("key hash to sub-bank (kin_data_q to bucket and queue)",
         lambda s, e: s.startswith("kin_") and "gen_subbank" in e),
        ("lane filter (recent-key compare and key out)", lambda s, e: ".u_filter." in s + e and "u_walker" in s + e),
        ("beat unit arithmetic", lambda s, e: ".u_beat." in s + e),
        ("ray unit arithmetic", lambda s, e: ".u_ray." in s + e),
        ("band unit arithmetic", lambda s, e: ".u_band." in s + e),
        ("DDA stepping", lambda s, e: ".u_dda." in s + e),
        ("bucket loop (read, compare, lock)", lambda s, e: "u_subbank" in s and "u_subbank" in e),
        ("sub-bank to pool and SRAM", lambda s, e: "u_pool" in s + e or "u_macro" in s + e),
        ("record FIFOs and credits", lambda s, e: "rec_fifo" in s + e or "credit" in s + e),
    ],
    "top": [
        ("SRAM clock-gate enables", lambda s, e: re.search(r"(gate|icg)[^/]*/(ENA|SE)$", e, re.I)),
        ("intake ports", lambda s, e: s.startswith("s_axis") or e.startswith("s_axis")),
        ("record ports", lambda s, e: s.startswith("m_axis") or e.startswith("m_axis")),
        ("slice outputs into the top", lambda s, e: s.startswith("u_slice")),
        ("top into slice inputs", lambda s, e: e.startswith("u_slice")),
        ("other ports", lambda s, e: "/" not in s or "/" not in e),
        ("crossbar", lambda s, e: "u_xbar" in s + e),
        ("intake unit", lambda s, e: "u_intake" in s + e),
        ("records unit", lambda s, e: "u_records" in s + e),
        ("configuration", lambda s, e: "u_config" in s + e),
        ("dispatch", lambda s, e: "u_dispatch" in s + e),
    ],
}


def classify(level, path):
    start, end = path["start"], path["end"]
    for name, rule in CLASSES[level]:
        if rule(start, end):
            return name
    return "other"


def split(path):
    """Cells, wires and depth of a path's data part."""
    points = path["points"]
    cells = wires = 0.0
    depth = 0
    vt = {"SL": 0, "L": 0, "R": 0}
    previous = None
    for pin, master, arrival in points:
        instance = pin.rsplit("/", 1)[0] if "/" in pin else None
        if previous is not None:
            step = arrival - previous[2]
            same = instance is not None and previous[0] == instance
            if same:
                cells += step
            else:
                wires += step
        if previous is None or instance != previous[0]:
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", master or "")
            if match and previous is not None:
                depth += 1
                vt[match.group(1)] += 1
        previous = (instance, master, arrival)
    launch = points[0][2] - path["start_clock"] if points else 0.0
    return cells, wires, depth, vt, launch


def table(level, paths):
    groups = {}
    for path in paths:
        groups.setdefault(classify(level, path), []).append(path)
    rows = []
    for name, members in groups.items():
        members.sort(key=lambda p: p["slack"])
        worst = members[0]
        cells, wires, depth, vt, launch = split(worst)
        depths = [split(p)[2] for p in members]
        total_vt = {"SL": 0, "L": 0, "R": 0}
        for p in members:
            for key, count in split(p)[3].items():
                total_vt[key] += count
        counted = max(1, sum(total_vt.values()))
        data = max(1e-9, worst["arrival"] - worst["start_clock"])
        rows.append({
            "class": name,
            "failing": sum(1 for p in members if p["slack"] < 0),
            "within": len(members),
            "worst": worst["slack"],
            "depth": depth,
            "median_depth": statistics.median(depths),
            "slvt": 100.0 * total_vt["SL"] / counted,
            "lvt": 100.0 * total_vt["L"] / counted,
            "rvt": 100.0 * total_vt["R"] / counted,
            "launch": launch,
            "cells": cells,
            "wires": wires,
            "skew": worst["end_clock"] - worst["start_clock"] + worst.get("crpr", 0.0),
            "data": data,
            "start": worst["start"],
            "end": worst["end"],
        })
    rows.sort(key=lambda r: r["worst"])
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(CLASSES), required=True)
    parser.add_argument("paths")
    parser.add_argument("--rst", action="store_true", help="an RST list table")
    parser.add_argument("--worst", action="store_true", help="also each class's worst path's ends")
    args = parser.parse_args(argv)
    with open(args.paths) as handle:
        paths = json.load(handle)
    rows = table(args.level, paths)
    head = ["class", "failing", "within 40 ps", "worst ps", "depth (median)", "SLVT/LVT/RVT %",
            "clk-to-Q / cells / wires ps", "capture - launch clock + CRPR ps"]
    lines = []
    for r in rows:
        lines.append([
            r["class"], str(r["failing"]), str(r["within"]), f"{r['worst']:+.1f}",
            f"{r['depth']} ({r['median_depth']:g})",
            f"{r['slvt']:.0f}/{r['lvt']:.0f}/{r['rvt']:.0f}",
            f"{r['launch']:.0f} / {r['cells']:.0f} / {r['wires']:.0f}",
            f"{r['skew']:+.0f}",
        ])
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in [head] + lines:
            print("   * - " + "\n     - ".join(row))
    else:
        widths = [max(len(row[i]) for row in [head] + lines) for i in range(len(head))]
        for row in [head] + lines:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    if args.worst:
        print()
        for r in rows:
            print(f"{r['class']}: {r['start']} -> {r['end']} ({r['worst']:+.1f} ps)")
    print(f"\n{len(paths)} endpoints within 40 ps, {sum(1 for p in paths if p['slack'] < 0)} failing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
