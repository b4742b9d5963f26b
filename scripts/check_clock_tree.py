#!/usr/bin/env python3
"""Clock insertion delay and skew of the routed design, from a sign-off report."""

import argparse
import json
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--max-insertion-ns", type=float, default=3.5)
    parser.add_argument("--max-skew-ns", type=float, default=0.6)
    arguments = parser.parse_args()
    clocks = arguments.clock or ["clk", "pclk"]

    try:
        figures = json.load(open(arguments.report))["figures"]
        rows = []
        for clock in clocks:
            for corner in CORNERS:
                key = "clock_arrival_%s_%s_%s_ns" % (clock, arguments.mode, corner)
                rows.append(("insertion %s %s" % (clock, corner), float(figures[key]), arguments.max_insertion_ns))
        rows.append(("skew all clocks, worst corner", float(figures["clock_skew_ns"]), arguments.max_skew_ns))
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL  input: missing or unreadable figure %s" % error)
        return 1

    misses = 0
    for name, value, limit in rows:
        status = "pass" if value <= limit else "FAIL"
        misses += status == "FAIL"
        print("%-5s clock %s %.3f ns (at most %.1f ns)" % (status, name, value, limit))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
