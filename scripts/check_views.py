#!/usr/bin/env python3

import argparse
import re
import sys

SUPPLY_LAYER = "met5"
BLOCKED_LAYERS = ("met1", "met2", "met3", "met4")
# a model may be later than the block by a little more than it may be earlier, and by more on
# long arcs, since its late clock-to-output groups read up to 16 ps (0.14%) over the block's own
# on the 11.4 ns fabric outputs at ss
TOLERANCE_NS = 0.005
PESSIMISM_NS = 0.015
PESSIMISM_SHARE = 0.002

def fail_input(message):
    print(f"FAIL  input: {message}")
    sys.exit(1)

def side_of(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = [name for name, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"

def read_def(path):
    units, die, pins, name, shapes, unread, ended = None, None, {}, None, [], set(), False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = (float(words[6]) / units, float(words[7]) / units)
            elif words[:1] == ["-"] and words[2:4] == ["+", "NET"]:
                name, pins[words[1]] = words[1], []
            elif name and words[:2] == ["+", "LAYER"]:
                shapes.append((words[2], [float(value) / units for value in re.findall(r"-?\d+", " ".join(words[3:]))]))
            elif name and words[:1] == ["+"] and words[1:2] in (["FIXED"], ["PLACED"]):
                x, y = float(words[3]) / units, float(words[4]) / units
                pins[name] += [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in shapes]
                shapes = []
            elif words[:2] == ["END", "PINS"]:
                name = None
            # a port net that reaches nothing but its pin has no arc to give
            elif not name and words[:1] == ["-"] and words[1] in pins and line.split("+")[0].split(";")[0].count("(") == 1:
                unread.add(words[1])
            elif words[:2] == ["END", "NETS"]:
                ended = True
                break
    if not (units and die and pins and ended):
        fail_input(f"{path} has no units, die area, pins or nets")
    return die, pins, unread

def read_lef(path):
    size, pins, uses, name, layer = None, {}, {}, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] in (["PIN"], ["OBS"]):
            name = words[-1]
            pins.setdefault(name, [])
        elif words[:1] == ["USE"] and name:
            uses[name] = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and name:
            pins[name].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        elif words[:1] == ["END"] and (words[-1] == name or words == ["END"] and name == "OBS"):
            name = None
    if size is None or not pins:
        fail_input(f"{path} has no size or pins")
    return size, pins, uses, pins.pop("OBS", [])

def read_pin_order(path):
    sides = {}
    for words in (line.split() for line in open(path) if line.strip() and not line.lstrip().startswith("#")):
        for item in words[1:]:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
            bits = sorted(int(bit) for bit in bus.group(2, 3)) if bus else None
            for port in [f"{bus.group(1)}[{bit}]" for bit in range(bits[0], bits[1] + 1)] if bus else [item]:
                sides[port] = words[0]
    return sides

def read_liberty(path):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d : (\w+)", match.group(2))
        indices = [[float(v) for v in index.split(",")] for index in re.findall(r'index_\d\("([^"]+)"\)', match.group(2))]
        templates[match.group(1)] = list(zip(variables, indices))
    cell = text.find("cell (")
    if cell < 0 or not templates:
        fail_input(f"{path} has no cell or no table templates")
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text[cell:], re.S):
        arcs = []
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", match.group(2), re.S):
            kind = re.search(r"timing_type : (\w+)", timing)
            related = re.search(r'related_pin : "(\w+)"', timing)
            groups = {group: (template, [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', values)])
                      for group, template, values in re.findall(r"(\w+)\((\w+)\) \{(.*?)\}", timing, re.S)}
            arcs.append((kind.group(1) if kind else "combinational", related and related.group(1), "sdf_cond" in timing, groups))
        pins[match.group(1)] = {"clock": "clock : true" in match.group(2), "arcs": arcs}
    return templates, pins or fail_input(f"{path} has no pins")

def interpolate(indices, values, point):
    position = min(max(sum(index <= point for index in indices) - 1, 0), len(indices) - 2)
    low, high = indices[position], indices[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (point - low) / (high - low)

def lookup(templates, group, point):
    template, values = group
    if template == "scalar":
        return values[0][0]
    axes = templates.get(template)
    if not axes or any(variable not in point for variable, _ in axes):
        fail_input(f"table template {template} is missing or has an axis that this check does not know")
    rows = [interpolate(axes[-1][1], row, point[axes[-1][0]]) for row in values]
    return rows[0] if len(axes) == 1 else interpolate(axes[0][1], rows, point[axes[0][0]])

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    for option in ("--lef", "--pins", "--sdc"):
        parser.add_argument(option, required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIBERTY", "PORTS"), required=True)
    arguments = parser.parse_args()
    failures = []

    # pins of the abstract against the routed DEF and the pin order
    (width, height), def_pins, unread = read_def(arguments.def_path)
    size, lef_pins, uses, obstructions = read_lef(arguments.lef)
    order = read_pin_order(arguments.pins)
    if max(abs(size[0] - width), abs(size[1] - height)) > 0.001:
        failures.append(f"size: LEF {size[0]} x {size[1]} against the DEF's {width} x {height}")
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins or name not in def_pins:
            failures.append(f"pins: {name} is {'missing from the LEF' if name in def_pins else 'in the LEF alone'}")
            continue
        expected = sorted((layer, tuple(round(v, 3) for v in rect)) for layer, rect in def_pins[name])
        found = sorted(lef_pins[name])
        if uses.get(name) in ("POWER", "GROUND"):
            if {layer for layer, _ in found} != {SUPPLY_LAYER} or set(found) != set(expected):
                failures.append(f"supply pins: {name} differs from the DEF's {SUPPLY_LAYER} straps")
            continue
        def_layer, def_side = expected[0][0], side_of(expected[0][1], width, height)
        for layer, side in {(layer, side_of(rect, width, height)) for layer, rect in found}:
            if (layer, side) != (def_layer, def_side):
                failures.append(f"pin sides: {name} on {side} {layer}, the DEF has {def_side} {def_layer}")
            elif side != order.get(name):
                failures.append(f"pin sides: {name} on {side}, the pin order puts it {order.get(name, 'nowhere')}")
        if found != expected:
            failures.append(f"pin shapes: {name} differs from the DEF")
    if any(layer == SUPPLY_LAYER for layer, _ in obstructions):
        failures.append(f"obstructions: {SUPPLY_LAYER} is blocked, which the chip grid needs")
    failures += [f"obstructions: {layer} is not blocked over the whole block" for layer in BLOCKED_LAYERS
                 if (layer, (0.0, 0.0, round(width, 3), round(height, 3))) not in obstructions]
    if {"POWER", "GROUND"} - set(uses.values()):
        failures.append("supply pins: no power or no ground pin")

    # arcs on every port, and the port timing of each model against the block's own
    # Slews are ideal and the port load is zero, as in the block's own figures. The chip derates
    # the model's delay arcs as it derates every cell, while its checks hold the block's derates.
    sdc = open(arguments.sdc).read()
    derates = {side: re.findall(rf"^set_timing_derate -{side} -cell_delay ([\d.]+)\s*$", sdc, re.M) for side in ("early", "late")}
    derates = {side: float(found[0]) if found else fail_input(f"{arguments.sdc} sets no {side} cell derate") for side, found in derates.items()}
    point = dict.fromkeys(("related_pin_transition", "constrained_pin_transition", "input_net_transition", "total_output_net_capacitance"), 0.0)
    signals = [name for name in def_pins if uses.get(name) not in ("POWER", "GROUND")]
    compared = 0
    for corner, liberty, ports in arguments.corner:
        templates, lib_pins = read_liberty(liberty)
        for name in signals:
            pin = lib_pins.get(name)
            if pin is None:
                failures.append(f"arcs: {name} is missing from the {corner} Liberty")
            elif not pin["clock"] and not pin["arcs"] and name not in unread:
                failures.append(f"arcs: {name} has no timing arc at {corner}")
        rows = [line.rstrip("\n").split("\t") for line in open(ports)][1:] or fail_input(f"{ports} holds no port timing")
        for name, direction, check, clock, value in rows:
            kind, early = {"setup": "setup_rising", "hold": "hold_rising"}.get(check, "rising_edge"), check == "min"
            arcs = [arc for arc in lib_pins.get(name, {"arcs": []})["arcs"] if arc[:2] == (kind, clock) and (kind != "rising_edge" or arc[2] == early)]
            if not arcs:
                failures.append(f"port timing: {name} has no {check} arc to {clock} at {corner}")
                continue
            tables = ("cell_rise", "cell_fall") if kind == "rising_edge" else ("rise_constraint", "fall_constraint")
            figures = [lookup(templates, groups[table], point) for _, _, _, groups in arcs for table in tables if table in groups]
            model = (min(figures) if early else max(figures)) * (derates["early" if early else "late"] if kind == "rising_edge" else 1)
            compared += 1
            optimism = (float(value) - model) * (-1 if early else 1)
            if optimism > TOLERANCE_NS or -optimism > max(PESSIMISM_NS, PESSIMISM_SHARE * abs(float(value))):
                failures.append(f"port timing: {name} {check} to {clock} at {corner} is {model:.3f} ns in the Liberty, {float(value):.3f} ns in the block")

    print(f"{len(signals)} signal pins, {len(arguments.corner)} corners, {compared} port figures compared "
          f"({TOLERANCE_NS * 1000:.0f} ps early to {PESSIMISM_NS * 1000:.0f} ps or {PESSIMISM_SHARE:.1%} late)")
    print(f"ports that reach nothing and carry no arc: {' '.join(sorted(unread)) or 'none'}")
    print("\n".join(f"FAIL  {failure}" for failure in failures) if failures else "PASS  views")
    sys.exit(1 if failures else 0)

if __name__ == "__main__":
    main()
