#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys

TARGETS = {
    "CORE_UTILIZATION": 0.46,
    "CORE_ASPECT": 1.6,
    "DIE_MARGIN": 20.0,
    "SCAN_CHAINS_CLK": 8,
    "SCAN_CHAINS_PCLK": 1,
    "SIGNAL_LAYERS": "met1-met4",
    "PIN_LAYER_SOUTH": "met2",
    "PIN_LAYER_SIDE": "met3",
}
SIGNAL_LAYER_NAMES = ("li1", "met1", "met2", "met3", "met4")
MACROS = ["u_a0", "u_a1", "u_a2", "u_a3", "u_b0", "u_b1", "u_b2", "u_b3", "u_p0", "u_p1"]
SKIPPED_AREA = re.compile(r"__(fill|decap)_")
SCAN_FLOP = re.compile(r"__sdf[xrs]tp_")
CLOCK_GATE = re.compile(r"__sdlclkp_")
BUFFER = re.compile(r"__(clk)?(buf|inv)_")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).replace("$$", "$")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise ValueError("DEF has no %s section" % section)
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    numbers = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = numbers
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        rows.append((x, y, x + count_x * step_x, count_y))
    design["rows"] = rows
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else None,
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "net": re.search(r"\+\s+NET\s+(\S+)", item).group(1),
            "direction": (re.search(r"\+\s+DIRECTION\s+(\S+)", item) or re.match("()", "")).group(1),
        }
    design["pins"] = pins
    nets = {}
    routed_layers = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        nets[name] = [(instance, pin) for instance, pin in connections if not re.match(r"^-?\d+$", instance)]
        routed_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


def expand_order(path):
    edges = {"west": [], "east": [], "south": []}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        for item in words[1:]:
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", item)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                edges[words[0]] += ["%s[%d]" % (bus.group(1), bit) for bit in range(first, last + step, step)]
            else:
                edges[words[0]].append(item)
    return edges


class Checker:
    def __init__(self):
        self.failures = []
        self.results = []

    def expect(self, condition, name, detail):
        (self.results if condition else self.failures).append("%s: %s" % (name, detail))


def check_settings(check, settings):
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        layers = re.match(r"^met(\d)-met(\d)$", settings.get(key, ""))
        check.expect(bool(layers) and int(layers.group(2)) <= 4, "layers", "%s = %s (met4 at most)" % (key, settings.get(key)))
    for key, value in TARGETS.items():
        if key not in settings:
            check.expect(False, "settings", "%s is not set" % key)
        elif isinstance(value, str):
            check.expect(settings[key] == value, "settings", "%s = %s (target %s)" % (key, settings[key], value))
        else:
            check.expect(abs(float(settings[key]) - value) < 1e-6, "settings", "%s = %s (target %s)" % (key, settings[key], value))


def check_outline(check, design, settings, sizes):
    units = design["units"]
    rows = design["rows"]
    if not rows:
        check.expect(False, "outline", "the DEF has no rows")
        return None
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + int(round(2.72 * units)))
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    aspect = width / height
    check.expect(abs(aspect - float(settings.get("CORE_ASPECT", 1.6))) <= 0.01, "outline",
                 "core %.2f x %.2f um, aspect %.3f (target 1.6 within 0.01)" % (width, height, aspect))
    die = design["die"]
    margin = float(settings.get("DIE_MARGIN", 20))
    # the core's corner snaps up to the site and row grid, so a margin may exceed the setting by a row
    margins = [(core[0] - die[0]) / units, (core[1] - die[1]) / units, (die[2] - core[2]) / units, (die[3] - core[3]) / units]
    check.expect(all(margin <= value <= margin + 2.72 for value in margins), "outline",
                 "die margins %s um (target %.0f, up to one row more)" % (", ".join("%.2f" % value for value in margins), margin))

    cells = 0.0
    macros = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            check.expect(False, "utilization", "no LEF size for %s (%s)" % (master, name))
            continue
        area = sizes[master][0] * sizes[master][1]
        if master == settings["SRAM_MASTER"]:
            macros += area
        elif not SKIPPED_AREA.search(master):
            cells += area
    utilization = (cells + macros) / (width * height)
    target = float(settings.get("CORE_UTILIZATION", 0.46))
    tolerance = float(settings.get("UTILIZATION_TOLERANCE", 0.02))
    check.expect(abs(utilization - target) <= tolerance, "utilization",
                 "%.1f%% of the core (target %.0f%% within %.1f points), cells %.0f um2, macros %.0f um2"
                 % (100 * utilization, 100 * target, 100 * tolerance, cells, macros))
    return core


def check_macros(check, design, settings, sizes, core):
    units = design["units"]
    master = settings["SRAM_MASTER"]
    width, height = sizes.get(master, (0.0, 0.0))
    found = {}
    for name, component in design["components"].items():
        if component["master"] == master:
            short = re.search(r"(u_[abp][0-3])$", name.replace("\\", ""))
            found[short.group(1) if short else name] = (name, component)
    check.expect(sorted(found) == sorted(MACROS), "macros", "found %s" % " ".join(sorted(found)))
    grid = float(settings.get("MACRO_GRID", 6.9))
    offset = float(settings.get("MACRO_TOP_OFFSET", 0.8))
    halo = float(settings.get("MACRO_HALO", 5))
    boxes = {}
    for short, (name, component) in sorted(found.items()):
        if component["x"] is None:
            check.expect(False, "macros", "%s is not placed" % short)
            continue
        check.expect(component["orient"] == "N", "orientation", "%s in %s (target R0, DEF N)" % (short, component["orient"]))
        x0, y0 = component["x"] / units, component["y"] / units
        boxes[short] = (x0, y0, x0 + width, y0 + height)
        top = y0 + height
        remainder = (top - offset) % grid
        check.expect(min(remainder, grid - remainder) < 0.006, "macro grid",
                     "%s top edge %.3f um, %.3f above a multiple of %.1f um (target %.1f)" % (short, top, (top % grid), grid, offset))
        if core:
            inside = x0 >= core[0] / units and y0 >= core[1] / units and x0 + width <= core[2] / units and top <= core[3] / units
            check.expect(inside, "macros", "%s inside the core" % short)
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            check.expect(max(gap_x, gap_y) >= 0, "macros", "%s and %s apart" % (names[first], names[second]))
    if all(short in boxes for short in MACROS):
        columns = boxes["u_b0"][0] - boxes["u_a0"][2]
        check.expect(columns >= 60, "macros", "columns A and B %.1f um apart (target 60 or more)" % columns)
        check.expect(all(boxes["u_a%d" % index][0] == boxes["u_a0"][0] and boxes["u_b%d" % index][0] == boxes["u_b0"][0] for index in range(4)),
                     "macros", "A and B each in one column, A west of B")
        channels = [boxes["u_a%d" % index][1] - boxes["u_a%d" % (index + 1)][3] for index in range(3)]
        check.expect(all(80 <= value <= 100 for value in channels) and all(boxes["u_a%d" % index][1] > boxes["u_a%d" % (index + 1)][1] for index in range(3)),
                     "macros", "A0 to A3 north to south, channels %s um (target about 90)" % ", ".join("%.1f" % value for value in channels))
        east = min(boxes["u_p0"][0], boxes["u_p1"][0]) >= boxes["u_b0"][2]
        south = max(boxes["u_p0"][1], boxes["u_p1"][1]) < (core[1] + core[3]) / 2 / units if core else False
        check.expect(east and south, "macros", "P0 and P1 in the south of the east region")

    # keep-outs: no other cell within the halo of a macro
    intruders = 0
    for name, component in design["components"].items():
        if component["master"] == master or component["x"] is None or component["master"] not in sizes:
            continue
        cell_width, cell_height = sizes[component["master"]]
        x0, y0 = component["x"] / units, component["y"] / units
        for box in boxes.values():
            if x0 < box[2] + halo - 0.001 and x0 + cell_width > box[0] - halo + 0.001 and y0 < box[3] + halo - 0.001 and y0 + cell_height > box[1] - halo + 0.001:
                intruders += 1
                if intruders <= 5:
                    check.expect(False, "keep-out", "%s lies within %.1f um of a macro" % (name, halo))
    check.expect(intruders == 0, "keep-out", "%d cells within %.1f um of a macro" % (intruders, halo))


def check_pins(check, design, settings, order):
    units = design["units"]
    die = design["die"]
    pins = design["pins"]
    listed = [pin for edge in order.values() for pin in edge]
    missing = sorted(set(pins) - set(listed))
    unknown = sorted(set(listed) - set(pins))
    check.expect(not missing and not unknown, "pins", "%d ports, %d not in the order, %d ordered ports missing" % (len(pins), len(missing), len(unknown)))
    for name in missing[:5] + unknown[:5]:
        check.expect(False, "pins", "%s differs between the DEF and the pin order" % name)
    layers = {"west": settings.get("PIN_LAYER_SIDE"), "east": settings.get("PIN_LAYER_SIDE"), "south": settings.get("PIN_LAYER_SOUTH")}
    for edge, names in order.items():
        wrong_side = 0
        wrong_layer = 0
        positions = []
        for name in names:
            pin = pins.get(name)
            if not pin or pin["x"] is None:
                continue
            x, y = pin["x"], pin["y"]
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            if min(distances, key=distances.get) != edge:
                wrong_side += 1
            if pin["layer"] != layers[edge]:
                wrong_layer += 1
            positions.append(y if edge != "south" else x)
        check.expect(wrong_side == 0, "pin sides", "%d of %d %s pins on another edge" % (wrong_side, len(names), edge))
        check.expect(wrong_layer == 0, "pin layers", "%d of %d %s pins off %s" % (wrong_layer, len(names), edge, layers[edge]))
        if edge == "south":
            ordered = all(second > first for first, second in zip(positions, positions[1:]))
        else:
            ordered = all(second < first for first, second in zip(positions, positions[1:]))
        check.expect(ordered, "pin order", "%s edge in the committed order" % edge)
    clock = pins.get("clk")
    if clock and clock["x"] is not None:
        middle = (die[0] + die[2]) / 2
        check.expect(abs(clock["x"] - middle) / units <= 1.0, "pin order", "clk %.2f um from the middle of the south edge" % (abs(clock["x"] - middle) / units))
    for name, pin in pins.items():
        if pin["layer"] not in SIGNAL_LAYER_NAMES:
            check.expect(False, "layers", "port %s on %s" % (name, pin["layer"]))


def check_layers(check, design):
    high = [name for name, layers in design["routed_layers"].items() if layers - set(SIGNAL_LAYER_NAMES)]
    check.expect(not high, "layers", "%d signal nets routed above met4" % len(high))


def trace_chains(check, design, settings):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    for name, pin in design["pins"].items():
        net_of[("PIN", name)] = pin["net"]

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in ("Q", "X", "Y", "GCLK"):
                return (instance, pin)
        return None

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            if CLOCK_GATE.search(master):
                net = net_of.get((source[0], "CLK"))
            elif BUFFER.search(master):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    def follow_buffers(net, index):
        scan_loads = []
        ports = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for instance, pin in nets.get(current, []):
                if instance == "PIN":
                    if pin == "scan_out[%d]" % index:
                        ports.append(pin)
                elif pin == "SCD":
                    scan_loads.append(instance)
                elif pin == "A" and BUFFER.search(components[instance]["master"]):
                    output = net_of.get((instance, "X")) or net_of.get((instance, "Y"))
                    if output:
                        frontier.append(output)
        return scan_loads, ports

    flops = {name for name, component in components.items() if SCAN_FLOP.search(component["master"])}
    chains_clk = int(settings.get("SCAN_CHAINS_CLK", 8))
    chains_pclk = int(settings.get("SCAN_CHAINS_PCLK", 1))
    sync_first = re.compile(settings.get("SYNC_FIRST_STAGE", r"(^|[./])first$"))
    seen = set()
    for index in range(chains_clk + chains_pclk):
        domain = "clk" if index < chains_clk else "pclk"
        net = design["pins"].get("scan_in[%d]" % index, {}).get("net")
        members = []
        ended = False
        for _ in range(len(flops) + 16):
            scan_loads, ports = follow_buffers(net, index)
            if ports:
                ended = True
                break
            if len(scan_loads) != 1:
                break
            members.append(scan_loads[0])
            net = net_of.get((scan_loads[0], "Q"))
        domains = {clock_of(member) for member in members}
        check.expect(ended and members, "chains", "chain %d reaches scan_out[%d] through %d flops" % (index, index, len(members)))
        check.expect(domains == {domain}, "chains", "chain %d clocked by %s (target %s)" % (index, " ".join(sorted(str(value) for value in domains)), domain))
        if members:
            check.expect(not sync_first.search(members[0].replace("\\", "")), "chains", "chain %d starts on %s, no synchronizer's first stage" % (index, members[0]))
            check.expect(not sync_first.search(members[-1].replace("\\", "")), "chains", "chain %d ends on %s, no synchronizer's first stage" % (index, members[-1]))
        repeated = seen.intersection(members)
        check.expect(not repeated, "chains", "chain %d shares no flop with another" % index)
        seen.update(members)
    check.expect(seen == flops, "chains", "%d of %d scan flops on a chain" % (len(seen & flops), len(flops)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--pins", default="flow/pins.order")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    check = Checker()
    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_file)
        order = expand_order(arguments.pins)
        check_settings(check, settings)
        core = check_outline(check, design, settings, sizes)
        check_macros(check, design, settings, sizes, core)
        check_pins(check, design, settings, order)
        check_layers(check, design)
        trace_chains(check, design, settings)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        check.failures.append("input: %s" % error)

    if arguments.verbose:
        for line in check.results:
            print("pass  " + line)
    for line in check.failures:
        print("FAIL  " + line)
    print("%d passed, %d failed" % (len(check.results), len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
