#!/usr/bin/env python3
"""Clock insertion delay and skew over every clock sink, from per-corner arrival tables."""

import argparse
import csv
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
CLOCKS = ("clk", "pclk")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="arrival tables written by scripts/clock_arrivals.tcl")
    parser.add_argument("--max-insertion-ns", type=float, default=3.5)
    parser.add_argument("--max-skew-ns", type=float, default=0.6)
    arguments = parser.parse_args()

    arrivals = {}
    try:
        for path in arguments.tables:
            with open(path) as table:
                for row in csv.DictReader(table, delimiter="\t"):
                    key = (row["clock"], row["corner"])
                    kind = "macro" if "sram" in row["cell"] else "register"
                    arrivals.setdefault(key, []).append((float(row["arrival_ns"]), row["sink"], kind))
    except (OSError, KeyError, ValueError, TypeError) as error:
        print("FAIL  input: unreadable arrival table (%s)" % error)
        return 1

    misses = 0
    for clock in CLOCKS:
        for corner in CORNERS:
            sinks = arrivals.get((clock, corner))
            if not sinks:
                print("FAIL  input: no sinks of %s at %s" % (clock, corner))
                misses += 1
                continue
            latest = max(sinks)
            earliest = min(sinks)
            macros = [sink for sink in sinks if sink[2] == "macro"]
            status = "pass" if latest[0] <= arguments.max_insertion_ns else "FAIL"
            misses += status == "FAIL"
            print("%-5s clock insertion %s %s %.3f ns (at most %.2f), latest %s, %d sinks, %d macro clock pins"
                  % (status, clock, corner, latest[0], arguments.max_insertion_ns, latest[1], len(sinks), len(macros)))
            skew = latest[0] - earliest[0]
            status = "pass" if skew <= arguments.max_skew_ns else "FAIL"
            misses += status == "FAIL"
            print("%-5s clock skew %s %s %.3f ns (at most %.2f), earliest %s at %.3f ns"
                  % (status, clock, corner, skew, arguments.max_skew_ns, earliest[1], earliest[0]))
            if macros:
                print("      macro clock pins %s %s %.3f to %.3f ns"
                      % (clock, corner, min(macros)[0], max(macros)[0]))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
