#!/usr/bin/env python3
# ============================================================================
# port_registers.py : every top input lands on a flip-flop data pin
# ============================================================================
import json
import sys

# scan_en drives the scan enables themselves and is held by case analysis,
# so it is the one input without a register
UNREGISTERED = {"clk", "scan_en"}
FLOP_TYPES = {"$dff", "$sdff", "$dffe", "$sdffe", "$sdffce"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port_registers.py NETLIST.json TOP")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    top = design["modules"].get(sys.argv[2])
    if top is None:
        sys.exit(f"module {sys.argv[2]} not in {sys.argv[1]}")

    loads = {}
    for name, cell in top["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin, "input") != "input":
                continue
            for bit in bits:
                loads.setdefault(bit, []).append((name, cell["type"], pin))

    failures = 0
    checked = 0
    for port, info in sorted(top["ports"].items()):
        if info["direction"] != "input" or port in UNREGISTERED:
            continue
        flops = 0
        others = 0
        for index, bit in enumerate(info["bits"]):
            for name, kind, pin in loads.get(bit, []):
                if kind in FLOP_TYPES and pin == "D":
                    flops += 1
                else:
                    others += 1
                    print(f"FAIL {port}[{index}] drives {kind} {name} pin {pin}")
        failures += others
        checked += 1
        if flops == 0 and others == 0:
            state = "unused"
        else:
            state = f"{flops} flip-flop data inputs, {others} other loads"
        print(f"{port:16s} {len(info['bits']):4d} bits  {state}")

    if checked == 0:
        sys.exit("no input port checked")
    if failures:
        print(f"FAIL port_registers: {failures} loads other than a flip-flop data input")
        sys.exit(1)
    print("PASS port_registers")


if __name__ == "__main__":
    main()
