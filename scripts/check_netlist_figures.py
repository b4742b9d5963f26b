#!/usr/bin/env python3
"""Clock gate share of the flops and hold buffer area in a routed netlist."""

import argparse
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FOLLOWED = ("buf", "clkbuf", "inv", "clkinv")
PHYSICAL = ("tap", "tapvpwrvgnd", "tapvgnd", "tapvgnd2", "decap", "fill", "diode")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}


def family(cell):
    return cell[len(PREFIX):].rsplit("_", 1)[0] if cell.startswith(PREFIX) else None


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
    if not sizes:
        raise ValueError("no cell sizes in %s" % " ".join(paths))
    return sizes


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        if not (cell.startswith(PREFIX) or cell.startswith("sky130_sram")):
            raise ValueError("unparsed instance %s of %s" % (name, cell))
        instances.append((cell, name, dict(CONNECTION.findall(pins))))
    if not instances:
        raise ValueError("no instances in %s" % path)
    return instances


def gated_share(instances, clocks):
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (cell, name, pins)
    flops = [item for item in instances if family(item[0]) and "df" in family(item[0])]
    gated = 0
    for cell, name, pins in flops:
        net = pins.get("CLK")
        for _ in range(64):
            if net in clocks or net not in drivers:
                break
            driver = drivers[net]
            kind = family(driver[0])
            if kind == "sdlclkp":
                gated += 1
                break
            if kind not in FOLLOWED:
                raise ValueError("clock of %s passes %s (%s)" % (name, driver[1], driver[0]))
            net = driver[2]["A"]
        else:
            raise ValueError("clock of %s not traced" % name)
        if net not in clocks and net not in drivers:
            raise ValueError("clock of %s starts at %s, no clock port" % (name, net))
    return gated, len(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", action="append", default=["clk", "pclk"])
    parser.add_argument("--min-gated-pct", type=float, default=90.0)
    parser.add_argument("--max-hold-pct", type=float, default=8.0)
    parser.add_argument("--hold-prefix", default="hold")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        instances = read_netlist(arguments.netlist)
        gated, flops = gated_share(instances, set(arguments.clock))
        cell_area = 0.0
        hold_area = 0.0
        for cell, name, pins in instances:
            if not cell.startswith(PREFIX) or family(cell) in PHYSICAL:
                continue
            if cell not in sizes:
                raise ValueError("no size for %s" % cell)
            cell_area += sizes[cell]
            if name.startswith(arguments.hold_prefix):
                hold_area += sizes[cell]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL  input: %s" % error)
        return 1
    if flops == 0 or cell_area == 0:
        print("FAIL  input: no flops or no cell area")
        return 1

    misses = 0
    gated_pct = 100.0 * gated / flops
    hold_pct = 100.0 * hold_area / cell_area
    status = "pass" if gated_pct >= arguments.min_gated_pct else "FAIL"
    misses += status == "FAIL"
    print("%-5s clock_gating %.2f %% of %d flops behind a clock gate (at least %.0f %%)"
          % (status, gated_pct, flops, arguments.min_gated_pct))
    status = "pass" if hold_pct < arguments.max_hold_pct else "FAIL"
    misses += status == "FAIL"
    print("%-5s hold_buffers %.2f %% of %.0f um2 cell area (%.0f um2, under %.0f %%)"
          % (status, hold_pct, cell_area, hold_area, arguments.max_hold_pct))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
