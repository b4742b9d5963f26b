#!/usr/bin/env python3
import argparse
import re
import sys

# each figure is a table's first entry (ideal slews, least load), the larger of rise and fall
# for setup and hold, and a cell of the table spans the ports of its group
GROUPS = [
    ("links setup", re.compile(r"rx\d_"), "setup_rising"),
    ("links hold", re.compile(r"rx\d_"), "hold_rising"),
    ("fab_ready setup", re.compile(r"fab_ready$"), "setup_rising"),
    ("fab_ready hold", re.compile(r"fab_ready$"), "hold_rising"),
    ("fabric outputs", re.compile(r"fab_(?!ready)"), "rising_edge"),
    ("APB inputs setup", re.compile(r"apb_(psel|penable|pwrite|paddr|pwdata)"), "setup_rising"),
    ("APB outputs", re.compile(r"apb_(prdata|pready|pslverr)"), "rising_edge"),
]


def first_value(lines, start):
    # the first number of the values() that follows a table header
    for line in lines[start:start + 4]:
        match = re.search(r'values\(\s*"\s*([-0-9.eE]+)', line)
        if match:
            return float(match.group(1))
    raise ValueError(f"no values after line {start + 1}")


def arcs(path):
    # (pin, timing type, figures) for every timing group of every pin
    lines = open(path).read().splitlines()
    found = []
    pin = None
    timing = None
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*timing\(\)", line):
            timing = {"type": None, "values": []}
            found.append((pin, timing))
            continue
        if timing is None:
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            timing["type"] = match.group(1)
        elif re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line):
            timing["values"].append(first_value(lines, index))
    return [(pin, timing["type"], timing["values"]) for pin, timing in found]


def table(path):
    rows = {}
    all_arcs = arcs(path)
    if not all_arcs:
        raise ValueError(f"{path}: no timing arcs")
    for name, pattern, kind in GROUPS:
        figures = []
        for pin, arc_type, values in all_arcs:
            if pin and pattern.match(pin) and arc_type == kind:
                if not values:
                    raise ValueError(f"{path}: {pin} {arc_type} without a table")
                figures.extend(values if kind == "rising_edge" else [max(values)])
        if not figures:
            raise ValueError(f"{path}: no {kind} arc for group {name}")
        rows[name] = (min(figures), max(figures))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", help="CORNER=LIBERTY")
    args = parser.parse_args()
    for view in args.views:
        corner, path = view.split("=", 1)
        try:
            rows = table(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {error}")
            return 1
        span = lambda key: "%.2f to %.2f" % rows[key]
        print(f"   * - {corner}")
        print(f"     - {span('links setup')}")
        print(f"     - {span('links hold')}")
        print("     - %.2f / %.2f" % (rows["fab_ready setup"][1], rows["fab_ready hold"][1]))
        print(f"     - {span('fabric outputs')}")
        print(f"     - {span('APB inputs setup')}")
        print(f"     - {span('APB outputs')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
