#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold-voltage share of a level's standard cells
# ============================================================================
"""Share of SLVT cells among the standard cells of one level.

The share is taken over standard cells alone. Tap, fill and decap cells and
macros (SRAMs, hardened partitions and any master that is not an ASAP7 cell)
are counted and listed apart from it.
"""

import argparse
import collections
import gzip
import re
import sys

SLVT_LIMIT = 35.0

CELL = re.compile(r"^(?P<base>[A-Za-z0-9_]+?)_ASAP7_75t_(?P<vt>R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))


class ParseError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def def_masters(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        raise ParseError("no COMPONENTS section")
    declared = int(match.group(1))
    masters = collections.Counter()
    for statement in match.group(2).split(";"):
        if not statement.strip():
            continue
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 3:
            raise ParseError("component not understood: %s" % " ".join(fields)[:120])
        masters[fields[2]] += 1
    found = sum(masters.values())
    if found != declared:
        raise ParseError("COMPONENTS declares %d, %d found" % (declared, found))
    return masters, None


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "specparam", "genvar",
                "integer", "timeunit", "timeprecision"}
INSTANCE = re.compile(r"^(?P<master>[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?"
                      r"(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.S)


def verilog_modules(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")[1:]
        masters = collections.Counter()
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in DECLARATIONS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ParseError("statement not understood in %s: %s" % (name, statement[:120]))
            masters[instance.group("master")] += 1
        modules[name] = masters
    if not modules:
        raise ParseError("no module found")
    return modules


def verilog_masters(text, top):
    modules = verilog_modules(text)
    if top is None:
        used = {master for masters in modules.values() for master in masters}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ParseError("give --top, the file has %d root modules: %s"
                             % (len(roots), " ".join(sorted(roots))))
        top = roots[0]
    if top not in modules:
        raise ParseError("module %s is not in the file" % top)

    # Modules defined in the file are flattened into the level.
    flat = collections.Counter()
    expanded = collections.Counter()

    def walk(name, times, path):
        if name in path:
            raise ParseError("module %s instantiates itself" % name)
        for master, count in modules[name].items():
            if master in modules:
                expanded[master] += count * times
                walk(master, count * times, path + (name,))
            else:
                flat[master] += count * times

    walk(top, 1, ())
    return flat, (top, expanded)


# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------
def classify(masters):
    standard = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    for master, count in masters.items():
        cell = CELL.match(master)
        if cell and PHYSICAL.match(cell.group("base")):
            physical[cell.group("vt")] += count
        elif cell:
            standard[cell.group("vt")] += count
        else:
            macros[master] += count
    return standard, physical, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("file", help="Verilog netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--top", help="module of the level (Verilog; default: the root module)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT,
                        help="largest SLVT share in percent (default %(default)s)")
    args = parser.parse_args()

    try:
        text = read_text(args.file)
        if re.search(r"\.def(\.gz)?$", args.file):
            masters, hierarchy = def_masters(text)
            kind = "DEF"
        else:
            masters, hierarchy = verilog_masters(text, args.top)
            kind = "Verilog, module %s" % hierarchy[0]
    except (OSError, ParseError, UnicodeDecodeError) as error:
        print("vt_share: FAIL: %s: %s" % (args.file, error))
        return 1

    standard, physical, macros = classify(masters)
    total = sum(standard.values())

    print("vt_share: %s (%s)" % (args.file, kind))
    if hierarchy and hierarchy[1]:
        print("  flattened modules: %s" % ", ".join(
            "%s x%d" % item for item in sorted(hierarchy[1].items())))
    print("  %-24s %8d" % ("standard cells", total))
    for suffix, flavour in FLAVOURS:
        share = 100.0 * standard[suffix] / total if total else 0.0
        print("    %-22s %8d %7.2f%%" % ("%s (_%s)" % (flavour, suffix), standard[suffix], share))
    print("  not in the share")
    print("    %-22s %8d" % ("tap, fill and decap", sum(physical.values())))
    print("    %-22s %8d  %s" % ("macros", sum(macros.values()), ", ".join(
        "%s x%d" % item for item in sorted(macros.items()))))

    if total == 0:
        print("vt_share: FAIL: no standard cells found")
        return 1
    slvt = 100.0 * standard["SL"] / total
    verdict = "PASS" if slvt <= args.limit else "FAIL"
    print("vt_share: %s: SLVT share %.2f%% against the limit of %.1f%%" % (verdict, slvt, args.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
