#!/usr/bin/env python3
# ============================================================================
# check_period.py : every figure that follows the functional period agrees
# ============================================================================
# The functional period is set once, in constraints/vba_clock.sdc, which both
# levels' functional SDCs source. The design descriptions and sign-off
# configurations cannot source it, so this check holds them to it:
#   - each designs/*.json clock gives period_ns and target_ns equal to it;
#   - each sign-off configuration has a period_ns goal whose max equals it;
#   - the slice's functional port budgets in its sign-off configuration equal
#     those that its SDC derives from the period;
#   - the clock file sets the scan budget, and no functional SDC sets a
#     period of its own.
# Exit 0 when all agree, 1 with a line per disagreement.
import argparse
import json
import os
import re
import sys
import tomllib

SET = re.compile(r"^\s*set\s+(\w+)\s+([-0-9.]+)\s*(?:#.*)?$", re.M)


def sdc_values(path):
    with open(path) as handle:
        return {name: float(value) for name, value in SET.findall(handle.read())}


def close(a, b, tolerance=5e-5):
    return abs(a - b) <= tolerance


def check(root):
    faults = []
    clock_file = os.path.join(root, "constraints", "vba_clock.sdc")
    clock = sdc_values(clock_file)
    for name in ("period", "setup_uncertainty", "scan_budget"):
        if name not in clock:
            faults.append(f"{clock_file}: no 'set {name}'")
    if faults:
        return faults
    period_ns = round(clock["period"] / 1000.0, 4)

    for level in ("slice", "top"):
        sdc = os.path.join(root, "constraints", f"vba_{level}.func.sdc")
        with open(sdc) as handle:
            text = handle.read()
        if "vba_clock.sdc" not in text:
            faults.append(f"{sdc}: does not source the clock file")
        if re.search(r"^\s*set\s+period\s", text, re.M):
            faults.append(f"{sdc}: sets a period of its own")

        design = os.path.join(root, "designs", f"vba_{level}.json")
        with open(design) as handle:
            clocks = json.load(handle)["clocks"]
        for entry in clocks:
            for key in ("period_ns", "target_ns"):
                if not close(entry.get(key, -1.0), period_ns):
                    faults.append(f"{design}: {key} {entry.get(key)} is not {period_ns}")

        config = os.path.join(root, "signoff", f"vba_{level}.toml")
        with open(config, "rb") as handle:
            data = tomllib.load(handle)
        goals = [goal for goal in data.get("goal", []) if goal.get("figure") == "period_ns"]
        if len(goals) != 1:
            faults.append(f"{config}: {len(goals)} period_ns goals, not one")
        elif not close(goals[0].get("max", -1.0), period_ns):
            faults.append(f"{config}: period_ns goal {goals[0].get('max')} is not {period_ns}")

        if level == "slice":
            values = dict(clock)
            values.update(sdc_values(sdc))
            try:
                margin = (values["setup_uncertainty"] + values["slice_wire"] + values["clock_spread"])
                budgets = {
                    "input_ns": (values["period"] - margin - values["flop_setup"]) / 1000.0,
                    "output_ns": (values["period"] - margin - values["flop_clock_to_output"]) / 1000.0,
                }
            except KeyError as missing:
                faults.append(f"{sdc}: no 'set {missing.args[0]}'")
                continue
            ports = [port for port in data.get("timing", {}).get("port", [])
                     if port.get("name") == "*" and port.get("modes") == ["func"]]
            if len(ports) != 1:
                faults.append(f"{config}: {len(ports)} functional '*' port entries, not one")
                continue
            for key, budget in budgets.items():
                given = ports[0].get(key, [0.0, -1.0])[1]
                if not close(given, round(budget, 4)):
                    faults.append(f"{config}: functional {key} {given} is not {round(budget, 4)}")
            scans = [port for port in data.get("timing", {}).get("port", [])
                     if port.get("name") == "scan_*" and port.get("modes") == ["func"]]
            for port in scans:
                for key in ("input_ns", "output_ns"):
                    if not close(port.get(key, [0.0, -1.0])[1], clock["scan_budget"] / 1000.0):
                        faults.append(f"{config}: scan {key} is not {clock['scan_budget'] / 1000.0}")
    return faults


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="the repository's root")
    args = parser.parse_args(argv)
    faults = check(args.root)
    for fault in faults:
        print(f"check_period: {fault}")
    if not faults:
        print("check_period: the clock file, design descriptions, goals and port budgets agree")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
