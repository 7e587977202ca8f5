#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace stitched scan chains through a netlist
# ============================================================================
"""Trace every scan chain of a gate-level netlist, scan_in[k] to scan_out[k].

The trace passes buffers, inverters and instances of modules defined in the
given files, such as a hardened partition. ASAP7's scan cells have QN as
their only output, so a chain inverts once for every cell and every inverter
on it. A chain that breaks, fans out, loops or ends at another scan output
fails the trace.
"""

import argparse
import collections
import re
import sys

SCAN_CELL = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_(R|L|SL)$")
FLOP_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SPARE_PREFIX = "spare_"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
            "assign", "parameter", "localparam", "defparam", "specparam"}

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.alias = {}

    def bits(self, expression):
        """Bit nets of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise TraceError("%s: bad concatenation %s" % (self.name, expression[:80]))
            bits = []
            for item in split_top_level(expression[1:-1]):
                bits.extend(self.bits(item))
            return bits
        match = re.match(r"^(\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+)$", expression)
        if match:
            width = int(match.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["<x>"] * width
            value = int(digits, base)
            return ["<%d>" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        match = re.match(r"^(%s)\s*(?:\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\])?$" % IDENT, expression)
        if not match:
            raise TraceError("%s: expression not understood: %s" % (self.name, expression[:80]))
        name, high, low = match.group(1), match.group(2), match.group(3)
        if name.startswith("\\"):
            name = name.rstrip()
        if high is None:
            if name in self.ranges:
                high, low = self.ranges[name]
                return [self.canonical("%s[%d]" % (name, index)) for index in span(high, low)]
            return [self.canonical(name)]
        if low is None:
            return [self.canonical("%s[%d]" % (name, int(high)))]
        return [self.canonical("%s[%d]" % (name, index)) for index in span(int(high), int(low))]

    def canonical(self, bit):
        seen = []
        while bit in self.alias and bit not in seen:
            seen.append(bit)
            bit = self.alias[bit]
        return bit


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def split_top_level(text):
    items, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        items.append("".join(current))
    return items


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(%s)\s*(.*?)\bendmodule\b" % IDENT, text, re.S):
            module = parse_module(match.group(1), match.group(2))
            modules[module.name] = module
    if not modules:
        raise TraceError("no module in %s" % " ".join(paths))
    return modules


def parse_module(name, body):
    module = Module(name)
    statements = body.split(";")
    header = statements[0]
    ports = re.match(r"^\s*\((.*)\)\s*$", header, re.S)
    if ports:
        module.ports = [port.strip() for port in ports.group(1).split(",") if port.strip()]

    pending_assigns = []
    for statement in statements[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        first = statement.split()[0]
        if first in ("input", "output", "inout", "wire", "reg", "tri"):
            match = re.match(r"^(\w+)\s+(?:wire\s+|reg\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$",
                             statement)
            for net in split_top_level(match.group(4)):
                net = net.strip()
                if match.group(2) is not None:
                    module.ranges[net] = (int(match.group(2)), int(match.group(3)))
                if first in ("input", "output", "inout"):
                    module.direction[net] = first
            continue
        if first == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            pending_assigns.append((left, right))
            continue
        if first in KEYWORDS:
            continue
        match = re.match(r"^(%s)\s*(?:#\s*\(.*?\)\s*)?(%s)\s*\((.*)\)$" % (IDENT, IDENT), statement, re.S)
        if not match:
            raise TraceError("%s: statement not understood: %s" % (name, statement[:120]))
        master, instance, connections = match.group(1), match.group(2).rstrip(), match.group(3)
        pins = {}
        for item in split_top_level(connections):
            pin = re.match(r"^\s*\.\s*(%s)\s*\((.*)\)\s*$" % IDENT, item, re.S)
            if not pin:
                raise TraceError("%s: connection by position is not supported: %s %s"
                                 % (name, master, instance))
            pins[pin.group(1)] = pin.group(2).strip()
        module.instances.append((master, instance, pins))

    # Assignments join nets, the driven side pointing at the source.
    for left, right in pending_assigns:
        lhs, rhs = module.bits(left), module.bits(right)
        if len(lhs) != len(rhs):
            raise TraceError("%s: assign of unequal widths: %s" % (name, left.strip()))
        for target, source in zip(lhs, rhs):
            if target != source:
                module.alias[target] = source
    return module


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.through = {}
        self.pins = {}

    def instances(self, module):
        if module.name not in self.pins:
            self.pins[module.name] = {instance: pins for _, instance, pins in module.instances}
        return self.pins[module.name]

    def index(self, module):
        """Loads of every bit net and the bit nets of every instance pin."""
        if module.name in self.loads:
            return self.loads[module.name]
        loads = collections.defaultdict(list)
        for master, instance, pins in module.instances:
            sub = self.modules.get(master)
            for pin, expression in pins.items():
                if sub is not None:
                    if sub.direction.get(pin) != "input":
                        continue
                    for offset, bit in enumerate(reversed(module.bits(expression))):
                        loads[bit].append((master, instance, pin, offset))
                elif pin not in OUTPUT_PINS:
                    for bit in module.bits(expression):
                        loads[bit].append((master, instance, pin, 0))
        outputs = {}
        for port, direction in module.direction.items():
            if direction == "output":
                for offset, bit in enumerate(reversed(module.bits(port))):
                    name = "%s[%d]" % (port, offset) if port in module.ranges else port
                    outputs.setdefault(bit, []).append(name)
        self.loads[module.name] = (loads, outputs)
        return loads, outputs

    def pin_net(self, module, instance_pins, pin, offset=0):
        expression = instance_pins.get(pin)
        if expression is None:
            return None
        bits = list(reversed(module.bits(expression)))
        return bits[offset] if offset < len(bits) else None

    def next_terminal(self, module, net):
        """Scan terminals reached from a net through repeaters: (kind, detail, inverted)."""
        loads, outputs = self.index(module)
        instances = self.instances(module)
        terminals = []
        frontier = [(net, False)]
        seen = set()
        while frontier:
            bit, inverted = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for port in outputs.get(bit, []):
                if port.startswith("scan_out"):
                    terminals.append(("port", port, inverted))
            for master, instance, pin, offset in loads.get(bit, []):
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        terminals.append(("sub", (master, instance, pin, offset), inverted))
                elif SCAN_CELL.match(master) and pin == "SI":
                    terminals.append(("flop", (master, instance), inverted))
                elif REPEATER.match(master) and pin == "A":
                    out = self.pin_net(module, instances[instance], "Y")
                    if out is not None:
                        frontier.append((out, inverted != bool(INVERTER.match(master))))
        return terminals

    def trace(self, module, port, offset):
        """Follow a chain from an input port bit: (length, inverted, output port, spare cells)."""
        key = (module.name, port, offset)
        if key in self.through:
            return self.through[key]
        instances = self.instances(module)
        bits = list(reversed(module.bits(port)))
        net = bits[offset]
        start = "%s[%d]" % (port, offset) if port in module.ranges else port
        length, inverted, visited, spares = 0, False, set(), []
        while True:
            terminals = self.next_terminal(module, net)
            if not terminals:
                raise TraceError("%s: chain from %s stops at net %s after %d cells"
                                 % (module.name, start, net, length))
            if len(terminals) > 1:
                names = ", ".join(str(terminal[1]) for terminal in terminals[:4])
                raise TraceError("%s: chain from %s fans out at net %s to %s"
                                 % (module.name, start, net, names))
            kind, detail, path_inverted = terminals[0]
            inverted ^= path_inverted
            if kind == "port":
                result = (length, inverted, detail, spares)
                break
            if kind == "flop":
                master, instance = detail
                if instance in visited:
                    raise TraceError("%s: chain from %s loops at %s" % (module.name, start, instance))
                visited.add(instance)
                if is_spare(instance):
                    spares.append("%s/%s" % (module.name, instance.lstrip("\\")))
                pins = instances[instance]
                output = "QN" if "QN" in pins else "Q"
                net = self.pin_net(module, pins, output)
                if net is None:
                    raise TraceError("%s: %s has no %s connection" % (module.name, instance, output))
                length += 1
                inverted ^= output == "QN"
                continue
            master, instance, pin, bit = detail
            sub_length, sub_inverted, sub_out, sub_spares = self.trace(self.modules[master], pin, bit)
            match = re.match(r"^(\w+)(?:\[(\d+)\])?$", sub_out)
            net = self.pin_net(module, instances[instance], match.group(1), int(match.group(2) or 0))
            if net is None:
                raise TraceError("%s: %s leaves %s unconnected" % (module.name, instance, sub_out))
            length += sub_length
            spares.extend(sub_spares)
            inverted ^= sub_inverted
        self.through[key] = result
        return result

    def count_flops(self, module):
        """Flip-flops of a module and its sub-modules: (others, spares)."""
        others = spares = 0
        for master, instance, _ in module.instances:
            if master in self.modules:
                sub_others, sub_spares = self.count_flops(self.modules[master])
                others += sub_others
                spares += sub_spares
            elif FLOP_CELL.match(master) and is_spare(instance):
                spares += 1
            elif FLOP_CELL.match(master):
                others += 1
        return others, spares


def is_spare(instance):
    return instance.lstrip("\\").startswith(SPARE_PREFIX)


# ----------------------------------------------------------------------------
# Include file
# ----------------------------------------------------------------------------
def write_include(path, top, chains):
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join("1'b%d" % int(inverted) for _, inverted in chains)
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py from the netlist of %s\n" % top)
        handle.write("`define SCAN_DUT %s\n" % top)
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % lengths)
        handle.write("localparam bit INVERT [CHAINS] = '{%s};\n" % inverts)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="Verilog netlists, the top's and its partitions'")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--include", help="SystemVerilog include to write")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise TraceError("module %s is not in the netlists" % args.top)
        top = modules[args.top]
        if top.ranges.get("scan_in") is None or top.ranges.get("scan_out") is None:
            raise TraceError("%s has no scan_in and scan_out buses" % args.top)
        width = abs(top.ranges["scan_in"][0] - top.ranges["scan_in"][1]) + 1
        if width != args.chains:
            raise TraceError("%s has %d scan inputs, %d chains expected" % (args.top, width, args.chains))

        tracer = Tracer(modules)
        chains = []
        chained_spares = []
        print("scan_chains: %s" % args.top)
        for chain in range(args.chains):
            length, inverted, end, spares = tracer.trace(top, "scan_in", chain)
            if end != "scan_out[%d]" % chain:
                raise TraceError("chain %d ends at %s" % (chain, end))
            if length == 0:
                raise TraceError("chain %d has no scan cell" % chain)
            print("  chain %2d  %6d cells  %s" % (chain, length, "inverting" if inverted else "not inverting"))
            chains.append((length, inverted))
            chained_spares.extend("chain %d through %s" % (chain, spare) for spare in spares)
    except TraceError as error:
        print("scan_chains: FAIL: %s" % error)
        return 1

    flops, spare_flops = tracer.count_flops(top)
    chained = sum(length for length, _ in chains)
    print("  %d cells on chains, %d flip-flops in the netlist besides spares, %d of them on no chain, "
          "%d spare flip-flops, %s"
          % (chained, flops, flops - chained + len(chained_spares), spare_flops,
             "%d on a chain" % len(chained_spares) if chained_spares else "none on a chain"))
    if chained_spares:
        for item in chained_spares:
            print("  spare flip-flop on a chain: %s" % item)
        print("scan_chains: FAIL: %d spare flip-flops on the chains" % len(chained_spares))
        return 1
    if args.include:
        write_include(args.include, args.top, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
