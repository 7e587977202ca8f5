#!/usr/bin/env python3
# ============================================================================
# eqcheck_netlist.py : netlist copy for the equivalence check
# ============================================================================
"""Copies a flat gate netlist with outputs taken off the ports, cells without
logic dropped and inputs of boxes tied low."""

import argparse
import fnmatch
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "endmodule"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"\s*({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)\s*$", re.S)


def split_statements(text):
    """Splits at every semicolon outside comments and escaped names."""
    statements = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if text.startswith("/*", index):
            index = text.find("*/", index + 2)
            index = length if index < 0 else index + 2
            continue
        if text.startswith("//", index):
            index = text.find("\n", index)
            index = length if index < 0 else index
            continue
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(text[start:index + 1])
            start = index + 1
        index += 1
    return statements, text[start:]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def closing_paren(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def connections(body):
    """Yields (pin, start, end) of each .PIN(EXPR), start and end around EXPR."""
    for match in re.finditer(rf"\.\s*({IDENTIFIER})\s*\(", body):
        open_index = match.end() - 1
        close_index = closing_paren(body, open_index)
        yield match.group(1), open_index + 1, close_index


def edit_header(statement, removed_ports):
    open_index = statement.index("(")
    close_index = closing_paren(statement, open_index)
    ports = [port.strip() for port in strip_comments(statement[open_index + 1:close_index]).split(",")]
    if any(word in port.split() for port in ports for word in ("input", "output", "inout")):
        sys.exit("eqcheck_netlist: ANSI port lists are not read")
    found = [port for port in ports if port in removed_ports]
    kept = [port for port in ports if port not in removed_ports]
    lines = []
    line = ""
    for port in kept:
        piece = port + ", "
        if len(line) + len(piece) > 96:
            lines.append(line.rstrip())
            line = "    "
        line += piece
    lines.append(line.rstrip().rstrip(","))
    return statement[:open_index + 1] + "\n".join(lines) + statement[close_index:], found


def edit_declaration(statement, removed_ports):
    plain = strip_comments(statement)
    match = re.match(r"\s*output\s+(\[[^\]]*\]\s*)?(.*?)\s*;\s*$", plain, re.S)
    if not match:
        return statement, None
    names = [name.strip() for name in match.group(2).split(",")]
    hits = [name for name in names if name in removed_ports]
    if not hits:
        return statement, None
    if len(names) > 1:
        sys.exit(f"eqcheck_netlist: {hits[0]} is declared beside other outputs")
    return re.sub(r"\boutput\b", "wire", statement, count=1), hits[0]


def tie_pins(cell, body, ties):
    """Replaces the connection of each tied pin of a box with zeros."""
    count = 0
    pieces = []
    last = 0
    for pin, start, end in connections(body):
        bare = pin.lstrip("\\")
        bit = re.fullmatch(r"(.*)\[(\d+)\]", bare)
        width = ties.get((cell, bare))
        if width is not None:
            value = f"{width}'b" + "0" * width
        elif bit and (cell, bit.group(1)) in ties:
            value = "1'b0"
        else:
            continue
        pieces.append(body[last:start] + value)
        last = end
        count += 1
    pieces.append(body[last:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="NAME")
    parser.add_argument("--drop-cells", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--tie-input", action="append", default=[], metavar="CELL/PIN=WIDTH")
    args = parser.parse_args()

    ties = {}
    for item in args.tie_input:
        match = re.fullmatch(r"([^/]+)/([^=]+)=(\d+)", item)
        if not match:
            sys.exit(f"eqcheck_netlist: bad --tie-input {item}")
        ties[(match.group(1), match.group(2))] = int(match.group(3))
    removed_ports = set(args.remove_port)

    with open(args.netlist) as handle:
        statements, tail = split_statements(handle.read())

    # Statements, one at a time
    modules = 0
    header_hits = []
    declaration_hits = []
    dropped = {}
    tied = {}
    output = []
    for statement in statements:
        plain = strip_comments(statement).strip()
        first = plain.split(None, 1)[0] if plain else ""
        if first == "endmodule":
            sys.exit("eqcheck_netlist: only a netlist of one module is read")
        if first == "module":
            modules += 1
            statement, header_hits = edit_header(statement, removed_ports)
        elif first == "output":
            statement, hit = edit_declaration(statement, removed_ports)
            if hit:
                declaration_hits.append(hit)
        elif first not in KEYWORDS and first:
            match = INSTANCE.match(plain[:-1])
            if match:
                cell, body = match.group(1), match.group(3)
                if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.drop_cells):
                    used = [pin for pin, start, end in connections(body) if body[start:end].strip()]
                    if used:
                        sys.exit(f"eqcheck_netlist: {cell} {match.group(2)} has connected pins {used}")
                    dropped[cell] = dropped.get(cell, 0) + 1
                    continue
                if any(key[0] == cell for key in ties):
                    start = statement.index("(", statement.index(match.group(2)) + len(match.group(2)))
                    end = closing_paren(statement, start)
                    body, count = tie_pins(cell, statement[start + 1:end], ties)
                    statement = statement[:start + 1] + body + statement[end:]
                    tied[match.group(2)] = count
        output.append(statement)

    # Everything asked for must have been found
    if modules != 1:
        sys.exit(f"eqcheck_netlist: {modules} modules in {args.netlist}, one expected")
    for port in sorted(removed_ports):
        if port not in header_hits or port not in declaration_hits:
            sys.exit(f"eqcheck_netlist: output port {port} not found")
    if ties and not tied:
        sys.exit("eqcheck_netlist: no instance of a box with tied inputs")
    for instance, count in tied.items():
        if count == 0:
            sys.exit(f"eqcheck_netlist: {instance} has none of the tied pins")

    with open(args.output, "w") as handle:
        handle.write("".join(output) + tail)

    print(f"ports removed: {' '.join(sorted(removed_ports)) or 'none'}")
    for cell, count in sorted(dropped.items()):
        print(f"cells dropped: {count:7d} {cell}")
    for instance, count in sorted(tied.items()):
        print(f"pins tied low: {count:7d} on {instance}")


if __name__ == "__main__":
    main()
