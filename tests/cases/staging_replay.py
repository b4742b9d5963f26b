#!/usr/bin/env python3
"""Write a staging model schedule (JSON, as model/staging.py --replay reads it) as the testbench's
replay steps (+test=staging_replay +schedule=FILE): whole frames, and preempted frames as their
fragments in place. A frame outside 64 to 1518 bytes, or a preempted frame that does not end, stops
the conversion.
--probe LINK:CLASS appends on that link a 64-byte frame of class E or S with rx_err on its SMD word,
which follows the link's last frame after the shortest gap and is dropped."""
import argparse
import json
import sys


def gap_lines(link, item):
    payload = item[2]
    words = 1 + (payload + 3) // 4
    gaps = item[4] if len(item) > 4 else [0] * (words - 1)
    if len(gaps) != words - 1 or min(gaps, default=0) < 0:
        raise ValueError(f"link {link}: extra idle cycles do not match the words")
    return [f"gap {link} {gap}" for gap in gaps]


def check_length(link, length):
    if not 64 <= length <= 1518:
        raise ValueError(f"link {link}: frame of {length} bytes")


def link_steps(link, items):
    # a preempted frame is an S mPacket that does not end it, then C mPackets up to the one that does,
    # with express frames between them; each mPacket that does not end the frame carries a 4-byte mCRC
    lines = []
    index = 0
    fragment_index = None
    while index < len(items):
        item = items[index]
        if item[0] == "idle":
            lines.append(f"idle {link} {item[1]}")
        elif item[1] == "E" or (item[1] == "S" and item[3]):
            if not item[3]:
                raise ValueError(f"link {link}: express mPacket that does not end its frame")
            check_length(link, item[2])
            lines.extend(gap_lines(link, item))
            lines.append(f"frame {link} {int(item[1] == 'E')} {item[2]} -1")
        elif item[1] == "S":
            if fragment_index is not None:
                raise ValueError(f"link {link}: preemptable frame inside a preempted frame")
            cuts = [item[2] - 4]
            length = None
            for later in items[index + 1:]:
                if later[0] == "packet" and later[1] == "C":
                    if later[3]:
                        length = cuts[-1] + later[2]
                        break
                    cuts.append(cuts[-1] + later[2] - 4)
                elif later[0] == "packet" and later[1] == "S":
                    break
            if length is None:
                raise ValueError(f"link {link}: preempted frame that never ends")
            check_length(link, length)
            lines.extend(f"cut {link} {cut}" for cut in cuts)
            lines.append(f"preempt {link} {length}")
            lines.extend(gap_lines(link, item))
            lines.append(f"fragment {link} 0")
            fragment_index = 1
        elif item[1] == "C":
            if fragment_index is None:
                raise ValueError(f"link {link}: continuation without a preempted frame")
            lines.extend(gap_lines(link, item))
            lines.append(f"fragment {link} {fragment_index}")
            fragment_index = None if item[3] else fragment_index + 1
        else:
            raise ValueError(f"link {link}: unknown item {item}")
        index += 1
    if fragment_index is not None:
        raise ValueError(f"link {link}: preempted frame left open")
    return lines


def steps(schedule, probes):
    lines = []
    for link, items in enumerate(schedule):
        lines.extend(link_steps(link, items))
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
