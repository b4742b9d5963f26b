#!/usr/bin/env python3
"""Copy a structural netlist with output ports of its top turned into internal wires."""

import argparse
import re
import sys
from pathlib import Path


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    body_start = text.index(";", header.start()) + 1
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + port + ";", body, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port} in module {top}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    try:
        text = remove_ports(Path(args.source).read_text(), args.top, args.port)
    except (OSError, ValueError) as error:
        print(f"remove_ports.py: {error}", file=sys.stderr)
        return 1
    Path(args.target).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
