#!/usr/bin/env python3
"""Restricted views of sky130_fd_sc_hd for the approved cells, and the netlist check against them."""

import argparse
import os
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LIB = SRAM + "_TT_1p8V_25C.lib"
SRAM_LIMITED_BUSES = ("addr0", "addr1", "wmask0")

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_LIST = ROOT / "cells" / "approved.txt"

# approved families and their drives
LOGIC_DRIVES = {1, 2, 4}
CLOCK_DRIVES = {1, 2, 4, 8}
FAMILIES = {
    "inv": LOGIC_DRIVES,
    "buf": CLOCK_DRIVES,
    "nand2": LOGIC_DRIVES, "nand3": LOGIC_DRIVES,
    "nor2": LOGIC_DRIVES, "nor3": LOGIC_DRIVES,
    "and2": LOGIC_DRIVES, "and3": LOGIC_DRIVES,
    "or2": LOGIC_DRIVES, "or3": LOGIC_DRIVES,
    "xor2": LOGIC_DRIVES, "xnor2": LOGIC_DRIVES,
    "a21oi": LOGIC_DRIVES, "a22oi": LOGIC_DRIVES,
    "o21ai": LOGIC_DRIVES, "o22ai": LOGIC_DRIVES,
    "mux2": LOGIC_DRIVES, "mux2i": LOGIC_DRIVES,
    "sdfxtp": LOGIC_DRIVES, "sdfrtp": LOGIC_DRIVES, "sdfstp": LOGIC_DRIVES,
    "sdlclkp": LOGIC_DRIVES,
    "clkbuf": CLOCK_DRIVES, "clkinv": CLOCK_DRIVES,
    "tap": None, "tapvgnd": None, "tapvgnd2": None, "tapvpwrvgnd": None,
    "decap": None, "fill": None, "diode": None,
}
SCAN_TWINS = {"dfxtp": "sdfxtp", "dfrtp": "sdfrtp", "dfstp": "sdfstp"}
TAGS = {"pre-scan", "layout"}


class ListError(Exception):
    pass


def pdk_root():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")


def read_list(path):
    """Return {short name: tag or ''} from the approved list, checked against the approved families."""
    cells = {}
    errors = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        name, tag = line[0], " ".join(line[1:])
        where = f"{path}:{number}"
        if name.startswith(PREFIX):
            errors.append(f"{where}: {name}: write the name without {PREFIX}")
            continue
        if tag and tag not in TAGS:
            errors.append(f"{where}: {name}: unknown tag '{tag}'")
        if name in cells:
            errors.append(f"{where}: {name} is listed twice")
        family, _, drive = name.rpartition("_")
        if family in SCAN_TWINS:
            if tag != "pre-scan":
                errors.append(f"{where}: {name} is a plain flop and must be marked pre-scan")
            family = SCAN_TWINS[family]
        elif tag == "pre-scan":
            errors.append(f"{where}: {name} has no scan twin and cannot be pre-scan")
        if family not in FAMILIES:
            errors.append(f"{where}: {name} is not of an approved family")
        elif FAMILIES[family] is not None and (not drive.isdigit() or int(drive) not in FAMILIES[family]):
            errors.append(f"{where}: {name} has a drive outside {sorted(FAMILIES[family])}")
        cells[name] = tag
    if errors:
        raise ListError("\n".join(errors))
    if not cells:
        raise ListError(f"{path}: no cells listed")
    return cells


# liberty

GROUP_TOKENS = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|[{}]', re.S)
CELL_HEAD = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)[ \t]*$')


def filter_liberty(text, keep):
    """Drop every cell group whose name is not in keep; return (text, kept names)."""
    depth = 0
    spans = []
    kept = []
    current = None
    for match in GROUP_TOKENS.finditer(text):
        token = match.group()
        if token == "{":
            if depth == 1:
                line_start = text.rfind("\n", 0, match.start()) + 1
                head = CELL_HEAD.match(text[line_start:match.start()])
                if head:
                    current = (head.group(1), line_start)
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces in Liberty")
            if depth == 1 and current:
                name, start = current
                end = text.find("\n", match.end())
                end = len(text) if end < 0 else end + 1
                if name in keep:
                    kept.append(name)
                else:
                    spans.append((start, end))
                current = None
    if depth != 0:
        raise ValueError("unbalanced braces in Liberty")
    parts = []
    last = 0
    for start, end in spans:
        parts.append(text[last:start])
        last = end
    parts.append(text[last:])
    return "".join(parts), kept


def sram_without_pin_limit(text):
    """Remove the transition limit that the SRAM Liberty puts on its address and mask buses."""
    lines = text.splitlines(keepends=True)
    out = []
    bus = None
    removed = []
    for line in lines:
        head = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if head:
            bus = head.group(1)
        if bus in SRAM_LIMITED_BUSES and re.match(r"\s*max_transition\s*:", line):
            removed.append(bus)
            continue
        out.append(line)
    missing = set(SRAM_LIMITED_BUSES) - set(removed)
    if missing:
        raise ValueError(f"no transition limit found on {', '.join(sorted(missing))}")
    return "".join(out), removed


# lef

def filter_lef(text, keep):
    out = []
    kept = []
    inside = None
    dropping = False
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["MACRO"] and inside is None:
            inside = words[1]
            dropping = inside not in keep
            if not dropping:
                kept.append(inside)
        # the kit gives the diode's pin a gate area as well, which lets the router's antenna check
        # count a diode as a gate and pass nets that the sign-off check fails
        diode_gate = inside is not None and "__diode_" in inside and words[:1] == ["ANTENNAGATEAREA"]
        if not dropping and not diode_gate:
            out.append(line)
        if inside is not None and words[:2] == ["END", inside]:
            inside = None
            dropping = False
    return "".join(out), kept


def make_kit(args):
    cells = read_list(args.list)
    full = {PREFIX + name: tag for name, tag in cells.items()}
    timed = {name for name, tag in full.items() if tag != "layout"}
    kit = pdk_root()
    out = Path(args.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)
    (out / "lef").mkdir(parents=True, exist_ok=True)
    problems = []

    for corner in CORNERS:
        source = kit / "libs.ref/sky130_fd_sc_hd/lib" / f"{PREFIX}{corner}.lib"
        text, kept = filter_liberty(source.read_text(), timed)
        missing = timed - set(kept)
        if missing:
            problems.append(f"{source.name} lacks {', '.join(sorted(missing))}")
        target = out / "lib" / source.name
        target.write_text(text)
        print(f"{target}: {len(kept)} cells")

    source = kit / "libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
    text, kept = filter_lef(source.read_text(), set(full))
    missing = set(full) - set(kept)
    if missing:
        problems.append(f"{source.name} lacks {', '.join(sorted(missing))}")
    target = out / "lef" / source.name
    target.write_text(text)
    print(f"{target}: {len(kept)} cells")

    source = kit / "libs.ref/sky130_sram_macros/lib" / SRAM_LIB
    text, removed = sram_without_pin_limit(source.read_text())
    target = out / "lib" / SRAM_LIB
    target.write_text(text)
    print(f"{target}: transition limit removed on {', '.join(removed)}")

    names = out / "cells.txt"
    names.write_text("".join(f"{name} {tag}".rstrip() + "\n" for name, tag in sorted(full.items())))
    print(f"{names}: {len(full)} cells")

    if problems:
        print("\n".join(problems), file=sys.stderr)
        return 1
    return 0


# netlist

TOKENS = re.compile(
    r"(?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<string>\"(?:\\.|[^\"\\])*\")"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*)"
    r"|(?P<space>\s+)"
    r"|(?P<other>.)",
    re.S,
)
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "supply0", "supply1",
    "wand", "wor", "assign", "parameter", "localparam", "defparam", "genvar", "integer", "real",
    "specify", "endspecify", "initial", "always", "function", "endfunction", "task", "endtask",
    "generate", "endgenerate", "timeunit", "timeprecision", "import",
}


def tokens_of(text):
    for match in TOKENS.finditer(text):
        kind = match.lastgroup
        if kind in ("skip", "space"):
            continue
        yield match.group()


def skip_group(tokens, index):
    """tokens[index] is '(' or '['; return the index after its match."""
    opening = tokens[index]
    closing = {"(": ")", "[": "]", "{": "}"}[opening]
    depth = 0
    while index < len(tokens):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"unclosed '{opening}'")


def instances(path):
    """Return (defined modules, [(module, instance, cell)]) of a structural netlist."""
    tokens = list(tokens_of(Path(path).read_text()))
    modules = set()
    found = []
    index = 0
    module = None
    while index < len(tokens):
        token = tokens[index]
        if module is None:
            if token in ("module", "macromodule"):
                module = tokens[index + 1]
                modules.add(module)
                index = skip_statement(tokens, index)
            else:
                index += 1
            continue
        if token == "endmodule":
            module = None
            index += 1
            continue
        if token in DECLARATIONS or token == ";":
            index = skip_statement(tokens, index)
            continue
        cell = token
        index += 1
        if index < len(tokens) and tokens[index] == "#":
            index = skip_group(tokens, index + 1)
        while True:
            name = tokens[index]
            index += 1
            if tokens[index] == "[":
                index = skip_group(tokens, index)
            if tokens[index] != "(":
                raise ValueError(f"{path}: cannot read the statement at '{cell} {name}' in module {module}")
            index = skip_group(tokens, index)
            found.append((module, name, cell))
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ";":
                raise ValueError(f"{path}: expected ';' after instance {name} in module {module}")
            index += 1
            break
    if module is not None:
        raise ValueError(f"{path}: module {module} has no endmodule")
    return modules, found


def skip_statement(tokens, index):
    depth = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("(", "[", "{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        elif token == ";" and depth == 0:
            return index + 1
        elif token in ("endspecify", "endfunction", "endtask", "endgenerate") and depth == 0:
            return index + 1
        index += 1
    return index


def check_netlists(args):
    cells = read_list(args.list)
    allowed = {PREFIX + name for name, tag in cells.items() if tag != "pre-scan" or args.pre_scan}
    pre_scan = {PREFIX + name: PREFIX + SCAN_TWINS[name.rpartition("_")[0]] + "_" + name.rpartition("_")[2]
                for name, tag in cells.items() if tag == "pre-scan"}
    macros = set(args.macro)
    bad = []
    total = 0
    for path in args.netlists:
        modules, found = instances(path)
        if not found:
            print(f"{path}: no instances found", file=sys.stderr)
            return 2
        for module, name, cell in found:
            total += 1
            if cell in modules or cell in allowed or cell in macros:
                continue
            if cell in pre_scan:
                reason = f"plain flop, not swapped for {pre_scan[cell]}"
            elif cell.startswith(PREFIX):
                reason = "not an approved cell"
            else:
                reason = "neither a cell, a module of the netlist nor a listed macro"
            bad.append(f"{path}: {module}: {name} ({cell}): {reason}")
    for line in bad:
        print(line)
    mode = "synthesized (plain flops allowed)" if args.pre_scan else "final"
    print(f"{total} instances checked as {mode} netlist, {len(bad)} not approved")
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    kit = commands.add_parser("kit", help="write the restricted views")
    kit.add_argument("--list", default=DEFAULT_LIST)
    kit.add_argument("--out", default=ROOT / "build" / "kit")
    lint = commands.add_parser("lint", help="check the list against the approved families and drives")
    lint.add_argument("--list", default=DEFAULT_LIST)
    check = commands.add_parser("check", help="check netlists for unapproved instances")
    check.add_argument("--list", default=DEFAULT_LIST)
    check.add_argument("--pre-scan", action="store_true", help="accept plain flops (synthesized netlist)")
    check.add_argument("--macro", action="append", default=[], help="a macro that may be instantiated")
    check.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    try:
        if args.command == "kit":
            return make_kit(args)
        if args.command == "lint":
            cells = read_list(args.list)
            print(f"{args.list}: {len(cells)} cells, all of approved families and drives")
            return 0
        return check_netlists(args)
    except ListError as error:
        print(error, file=sys.stderr)
        return 1
    except (OSError, ValueError, IndexError) as error:
        print(f"cell_list.py: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
