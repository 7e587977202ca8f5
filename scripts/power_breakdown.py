#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power and static drop tables of a sign-off run
# ============================================================================
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw"]

CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clkinv|sram_clock_buffer_|u_slice_\d+_clock_)")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|remap)\d*")
PORT_NAME = re.compile(r"^(input|output)\d+$")


def cell_kind(instance, master):
    if master.startswith("fakeram") or master.startswith("vba_"):
        return "SRAM macros and blocks"
    if re.match(r"^(FILLER|DECAP|TAP|PHY_)", master) or instance.startswith(("FILLER", "PHY_", "TAP_")):
        return "fill, decap and taps"
    if master.startswith("ICG"):
        return "clock gates"
    if CLOCK_NAME.match(instance):
        return "clock buffers and inverters"
    if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", master):
        return "flip-flops and latches"
    if instance.startswith("hold"):
        return "hold buffers"
    if REPAIR_NAME.match(instance):
        return "repeaters and repair buffers"
    if PORT_NAME.match(instance):
        return "port buffers"
    return "other logic"


def module_of(instance):
    head = instance.split(".")[0] if "." in instance else instance
    if "." not in instance:
        if CLOCK_NAME.match(instance):
            return "clock tree"
        if re.match(r"^_\d+_$", instance) or REPAIR_NAME.match(instance) or instance.startswith("hold"):
            return "flattened logic and repair"
        return "flattened logic and repair"
    return re.sub(r"\d+", "N", head)


def vt_of(master):
    match = re.search(r"_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def power_tables(run, macro_mw):
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    out = [table("Power by class (mW).", ["Class", "mW", "Share"],
                 [[name, f"{figures[name]:.2f}", f"{100 * figures[name] / figures['power_mw']:.1f}%"]
                  for name in CLASSES])]

    by_module = defaultdict(lambda: [0, 0.0])
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_vt = defaultdict(lambda: [0, 0.0, 0.0])
    with open(run / "power" / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            total = float(row["total_w"]) * 1e3
            internal = float(row["internal_w"]) * 1e3
            switching = float(row["switching_w"]) * 1e3
            leakage = float(row["leakage_w"]) * 1e3
            master = row["cell"]
            constant = macro_mw.get(master, 0.0)
            module = by_module[module_of(row["instance"])]
            module[0] += 1
            module[1] += total + constant
            kind = by_kind[cell_kind(row["instance"], master)]
            kind[0] += 1
            kind[1] += internal
            kind[2] += switching
            kind[3] += leakage
            kind[4] += total + constant
            vt = by_vt[vt_of(master)]
            vt[0] += 1
            vt[1] += leakage
            vt[2] += total

    rows = sorted(by_module.items(), key=lambda item: -item[1][1])
    out.append(table("Power by module, SRAM constants included (mW).", ["Module", "Cells", "mW"],
                     [[name, count, f"{mw:.2f}"] for name, (count, mw) in rows if mw >= 0.005]))
    rows = sorted(by_kind.items(), key=lambda item: -item[1][4])
    out.append(table("Power by kind of cell (mW), total with SRAM constants.",
                     ["Kind", "Cells", "Internal", "Switching", "Leakage", "Total"],
                     [[name, values[0], *(f"{value:.3f}" for value in values[1:])] for name, values in rows]))
    rows = sorted(by_vt.items())
    out.append(table("Leakage by threshold voltage (mW, at the power corner).",
                     ["Vt", "Cells", "Leakage", "Total"],
                     [[name, count, f"{leakage:.3f}", f"{total:.3f}"] for name, (count, leakage, total) in rows]))
    return "\n".join(out)


def drop_tables(run, supply, count):
    out = []
    for net in ("VDD", "VSS"):
        path = run / "ir" / f"{net}.voltage.csv"
        worst = defaultdict(lambda: (0.0, "", ""))
        with open(path) as handle:
            for row in csv.DictReader(handle):
                voltage = float(row["Voltage"])
                drop = supply - voltage if net == "VDD" else voltage
                instance = row["Instance"]
                group = instance if instance.startswith("u_slice_") and "_clock_" not in instance else "own cells"
                if drop > worst[group][0]:
                    worst[group] = (drop, f"({float(row['X location']):.1f}, {float(row['Y location']):.1f})", instance)
        rows = sorted(worst.items(), key=lambda item: -item[1][0])[:count]
        out.append(table(f"Worst static drop on {net}.", ["Where", "mV", "Share", "At (um)", "Instance"],
                         [[group, f"{drop * 1e3:.2f}", f"{100 * drop / supply:.2f}%", place, instance]
                          for group, (drop, place, instance) in rows]))
    return "\n".join(out)


def feed_tables(power_toml):
    text = Path(power_toml).read_text()
    out = []
    rows = []
    for net in ("VDD", "VSS"):
        match = re.search(rf"sources\.{net}\s*=\s*\[(.*?)\]\]", text, re.S)
        if not match:
            sys.exit(f"power_breakdown: no sources for {net} in {power_toml}")
        points = [(float(x), float(y)) for x, y in re.findall(r'\["M9",\s*([\d.]+),\s*([\d.]+)\]', match.group(1) + "]")]
        columns = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        south = sum(1 for _, y in points if y <= ys[0] + 16)
        north = sum(1 for _, y in points if y >= ys[-1] - 16)
        rows.append([net, len(points), len(columns), south, north])
    out.append(table("Feed points of the top.", ["Rail", "Points", "Strap columns", "South row", "North row"], rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Power and drop tables of a sign-off run folder")
    parser.add_argument("run", type=Path, help="build/signoff/NAME")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="constant power added to each instance of a macro")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--drop", action="store_true", help="also tabulate ir/NET.voltage.csv")
    parser.add_argument("--feed", help="sign-off include file holding power.sources")
    parser.add_argument("--worst", type=int, default=8)
    args = parser.parse_args()

    macro_mw = {}
    for item in args.macro_mw:
        master, value = item.split("=")
        macro_mw[master] = float(value)

    print(power_tables(args.run, macro_mw))
    if args.drop:
        print(drop_tables(args.run, args.supply, args.worst))
    if args.feed:
        print(feed_tables(args.feed))


if __name__ == "__main__":
    main()
