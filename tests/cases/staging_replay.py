#!/usr/bin/env python3
"""Write a staging model schedule (JSON, as model/staging.py --replay reads it) as the testbench's
replay steps (+test=staging_replay +schedule=FILE). Only whole frames are written: a fragment, an
mPacket that does not end its frame, or a frame outside 64 to 1518 bytes stops the conversion.
--probe LINK:CLASS appends on that link a 64-byte frame of class E or S with rx_err on its SMD word,
which follows the link's last frame after the shortest gap and is dropped."""
import argparse
import json
import sys


def steps(schedule, probes):
    lines = []
    for link, items in enumerate(schedule):
        for item in items:
            if item[0] == "idle":
                lines.append(f"idle {link} {item[1]}")
                continue
            kind, length, final = item[1:4]
            if kind not in ("E", "S") or not final:
                raise ValueError(f"link {link}: {kind} mPacket that is not a whole frame")
            if not 64 <= length <= 1518:
                raise ValueError(f"link {link}: frame of {length} bytes")
            words = 1 + (length + 3) // 4
            gaps = item[4] if len(item) > 4 else [0] * (words - 1)
            if len(gaps) != words - 1 or min(gaps, default=0) < 0:
                raise ValueError(f"link {link}: extra idle cycles do not match the words")
            lines.extend(f"gap {link} {gap}" for gap in gaps)
            lines.append(f"frame {link} {int(kind == 'E')} {length} -1")
        for probe_link, probe_class in probes:
            if probe_link == link:
                lines.append(f"frame {link} {int(probe_class == 'E')} 64 0")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("schedule")
    parser.add_argument("--probe", action="append", default=[], metavar="LINK:CLASS")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    probes = []
    for probe in arguments.probe:
        link, probe_class = probe.split(":")
        if probe_class not in ("E", "S") or not 0 <= int(link) < 8:
            raise ValueError(f"bad probe {probe}")
        probes.append((int(link), probe_class))
    with open(arguments.schedule) as schedule_file:
        schedule = json.load(schedule_file)["schedule"]
    lines = steps(schedule, probes)
    with open(arguments.output, "w") as output:
        output.write(f"# written by tests/cases/staging_replay.py from {arguments.schedule}\n")
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
