#!/usr/bin/env python3
import json
import sys


def main():
    source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
    design = json.load(open(source))
    module = design["modules"][top]
    cells = module["cells"]
    next_bit = 1 + max(bit for cell in cells.values() for connection in cell["connections"].values()
                       for bit in connection if isinstance(bit, int))
    next_bit = max(next_bit, 1 + max(bit for net in module["netnames"].values() for bit in net["bits"]
                                     if isinstance(bit, int)))

    drivers = {}
    for name, cell in cells.items():
        for port, connection in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in connection:
                    drivers[bit] = name

    # the gate model: a latch open while its clock is low, and an and of clock and latch
    # the front end leaves a mux on the clock before the latch, whose other input is undefined
    latches = {}
    muxes = set()
    for name, cell in cells.items():
        if cell["type"] == "$dlatch" and int(cell["parameters"]["EN_POLARITY"], 2) == 0:
            clock = cell["connections"]["EN"][0]
            enable = cell["connections"]["D"][0]
            mux = cells.get(drivers.get(enable))
            if mux is not None and mux["type"] == "$mux" and mux["connections"]["S"] == [clock] \
                    and mux["connections"]["B"] == ["x"]:
                muxes.add(drivers[enable])
                enable = mux["connections"]["A"][0]
            latches[cell["connections"]["Q"][0]] = (clock, enable, name)

    gated = {}
    gate_cells = set()
    for name, cell in cells.items():
        if cell["type"] != "$and" or len(cell["connections"]["Y"]) != 1:
            continue
        a = cell["connections"]["A"][0]
        b = cell["connections"]["B"][0]
        for clock, latch in ((a, b), (b, a)):
            if latch in latches and latches[latch][0] == clock:
                gated[cell["connections"]["Y"][0]] = (clock, latches[latch][1])
                gate_cells.add(name)
                gate_cells.add(latches[latch][2])

    # each register behind gates takes the root clock and the and of the gate enables
    added = {}
    converted = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in ("$dff", "$adff", "$aldff"):
            continue
        clock = cell["connections"]["CLK"][0]
        enables = []
        while clock in gated:
            clock, enable = gated[clock]
            enables.append(enable)
        if not enables:
            continue
        enable = enables[0]
        for other in enables[1:]:
            and_name = f"$gate_enable${converted}${len(added)}"
            output = next_bit
            next_bit += 1
            added[and_name] = {
                "hide_name": 1,
                "type": "$and",
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [enable], "B": [other], "Y": [output]},
            }
            enable = output
        cell["type"] = cell["type"] + "e"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = [enable]
        cell["connections"]["CLK"] = [clock]
        converted += 1

    # the gates go, and no clock may be left with a reader outside them
    for name in gate_cells | muxes:
        del cells[name]
    for name, cell in cells.items():
        for port, connection in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gated for bit in connection):
                sys.exit(f"gated clock read by {name} port {port}")
    cells.update(added)
    json.dump(design, open(target, "w"))
    print(f"clock gates {len(gated)}, registers moved to enables {converted}")


if __name__ == "__main__":
    main()
