#!/usr/bin/env python3
"""Standard-cell, tap, fill and macro areas of a placed or routed DEF."""

import argparse
import collections
import re
import sys


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def kind(master):
    if "sram" in master:
        return "macro"
    if "__tapvpwrvgnd" in master:
        return "tap"
    if "__fill_" in master or "__decap_" in master:
        return "fill"
    return "standard cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    counts = collections.Counter()
    units = None
    die = None
    inside = False
    for line in open(arguments.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] - numbers[0]) * (numbers[3] - numbers[1])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                counts[match.group(2)] += 1

    missing = sorted(master for master in counts if master not in sizes)
    if units is None or die is None or missing:
        print("FAIL  input: %s" % ("masters without a LEF size: %s" % ", ".join(missing[:5]) if missing else "no units or die area"))
        return 1

    areas = collections.Counter()
    numbers_of = collections.Counter()
    for master, count in counts.items():
        areas[kind(master)] += count * sizes[master]
        numbers_of[kind(master)] += count
    print("die area %.0f um2" % (die / units / units))
    for name in ("standard cell", "tap", "macro", "fill"):
        print("%s area %.0f um2 (%d instances)" % (name, areas[name], numbers_of[name]))
    print("cells, taps and macros %.0f um2" % (areas["standard cell"] + areas["tap"] + areas["macro"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
