#!/usr/bin/env python3
"""Idle standard-cell power against the workload's, from two sign-off power reports."""

import argparse
import json
import sys


def cell_power(path):
    figures = json.load(open(path))["figures"]
    total = float(figures["power_mw"])
    macros = float(figures["macro_power_mw"])
    # a block without pads reports no pad figure
    pads = float(figures.get("pad_power_mw", 0.0))
    return total - macros - pads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--max-pct", type=float, default=15.0)
    arguments = parser.parse_args()

    try:
        workload = cell_power(arguments.workload)
        idle = cell_power(arguments.idle)
        share = 100.0 * idle / workload
    except (OSError, ValueError, KeyError, TypeError, ZeroDivisionError) as error:
        print("FAIL  input: missing or unreadable power figure %s" % error)
        return 1

    status = "pass" if share <= arguments.max_pct else "FAIL"
    print("%-5s idle_power %.2f %% (idle %.3f mW, workload %.3f mW of standard cells, at most %.0f %%)"
          % (status, share, idle, workload, arguments.max_pct))
    return 0 if status == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
