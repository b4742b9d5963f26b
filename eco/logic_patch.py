#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
FLOP = re.compile(r"^(s?)(df[xrs]tp)_(\d+)$")
BUFFER = re.compile(r"^(buf|clkbuf|dlygate\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^(inv|clkinv)_\d+$")


def read_netlist(path):
    text = open(path).read()
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+);", text, re.M))
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = clean(pin.group(2))
        cells[clean(name)] = (master.replace(CELL_PREFIX, ""), pins)
    return ports, cells


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


SYMMETRIC = re.compile(r"^(and|nand|or|nor|xor|xnor)[234]_\d+$")


def structure_key(master, output, inputs):
    """cell, output pin and input nets, with the inputs of symmetric gates unordered"""
    if SYMMETRIC.match(master):
        return (master, output, tuple(sorted(net for pin, net in inputs)))
    return (master, output, tuple(sorted(inputs)))


def register_key(name):
    # synthesis appends the flop's generic type, which a new reset value changes
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (master.startswith("sky130_sram") and pin.startswith("dout")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if FLOP.match(master):
                self.registers[register_key(name)] = name

    def is_register(self, name):
        return FLOP.match(self.cells[name][0]) is not None


def scan_twin(master):
    match = FLOP.match(master)
    return f"s{match.group(2)}_{match.group(3)}"


class Patch:
    def __init__(self, delivered, frozen, prefix):
        self.new = delivered
        self.old = frozen
        self.prefix = prefix
        self.count = 0
        self.insts = []        # name master
        self.connects = []     # inst pin net
        self.removes = []
        self.swaps = []        # inst master
        self.redrives = []     # old net, new net
        self.edited = set()
        self.realized = {}
        self.new_registers = {}
        self.structure = {}
        for name, (master, pins) in frozen.cells.items():
            outputs = [pin for pin in pins if pin in OUTPUT_PINS]
            if len(outputs) != 1 or FLOP.match(master) or master.startswith("sdlclkp"):
                continue
            inputs = [(pin, self.canon(net)) for pin, net in pins.items() if pin not in OUTPUT_PINS]
            self.structure.setdefault(structure_key(master, outputs[0], inputs), pins[outputs[0]])

    def canon(self, net):
        seen = 0
        while net in self.old.driver and seen < 64:
            name, pin = self.old.driver[net]
            master, pins = self.old.cells[name]
            if BUFFER.match(master) and "A" in pins:
                net = pins["A"]
            elif INVERTER.match(master) and pins["A"] in self.old.driver:
                first, _ = self.old.driver[pins["A"]]
                if not INVERTER.match(self.old.cells[first][0]):
                    break
                net = self.old.cells[first][1]["A"]
            else:
                break
            seen += 1
        return net

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def frozen_output(self, register, pin):
        old_name = self.old.registers.get(register_key(register))
        if old_name is None:
            return None
        net = self.old.cells[old_name][1].get(pin)
        if net is None:
            sys.exit(f"frozen register {old_name} has no {pin} net")
        return net

    def realize(self, net):
        """frozen-design net that carries the delivered netlist's net"""
        if net in self.realized:
            return self.realized[net]
        if re.sub(r"\[\d+\]$", "", net) in self.new.ports and net not in self.new.driver:
            result = self.port_net(net)
        elif net not in self.new.driver:
            sys.exit(f"delivered net {net} has no driver")
        else:
            name, pin = self.new.driver[net]
            master, pins = self.new.cells[name]
            if FLOP.match(master):
                key = register_key(name)
                if key in self.new_registers:
                    result = self.new_registers[key][1]
                else:
                    result = self.frozen_output(name, pin)
                    if result is None:
                        sys.exit(f"register {name} is neither frozen nor new")
            elif master.startswith("sky130_sram") or master.startswith("sdlclkp"):
                sys.exit(f"cone reaches {master} {name}")
            else:
                inputs, key = self.lookup(net)
                result = self.structure.get(key)
                if result is None:
                    result = self.create(master, pin, inputs, key)
        self.realized[net] = result
        return result

    def lookup(self, net):
        """realized inputs of a delivered cell and its structure key"""
        name, pin = self.new.driver[net]
        master, pins = self.new.cells[name]
        inputs = {p: self.realize(n) for p, n in pins.items() if p not in OUTPUT_PINS}
        return inputs, structure_key(master, pin, [(p, self.canon(n)) for p, n in inputs.items()])

    def create(self, master, pin, inputs, key):
        cell = self.fresh("cell")
        result = self.fresh("net")
        self.insts.append((cell, master))
        for p, n in sorted(inputs.items()):
            self.connects.append((cell, p, n))
        self.connects.append((cell, pin, result))
        self.structure[key] = result
        return result

    def sinks(self, net):
        """pins that a net reaches through buffers"""
        found = []
        for name, pin in self.old.loads.get(net, []):
            master, pins = self.old.cells[name]
            if BUFFER.match(master):
                found.extend(self.sinks(pins["X"]))
            else:
                found.append((name, pin))
        return found

    def endpoint(self, target, pin, net):
        """a frozen register pin takes the delivered function of its net, with least change"""
        old_net = self.old.cells[target][1][pin]
        logical = self.canon(old_net)
        driver = self.old.driver.get(logical)
        if net not in self.new.driver or FLOP.match(self.new.cells[self.new.driver[net][0]][0]) \
                or net in self.realized or driver is None:
            new_net = self.realize(net)
            if self.canon(new_net) != logical:
                self.connects.append((target, pin, new_net))
            return
        inputs, key = self.lookup(net)
        found = self.structure.get(key)
        if found is not None and self.canon(found) == logical:
            self.realized[net] = found
            return
        # the frozen driver keeps its place, its output's buffers and its unchanged inputs'
        # buffers where the delivered driver is the same cell, and only differing inputs move
        old_cell, old_pin = driver
        new_cell, new_pin = self.new.driver[net]
        old_master, old_pins = self.old.cells[old_cell]
        new_master = self.new.cells[new_cell][0]
        if (old_master == new_master and old_pin == new_pin and not FLOP.match(old_master)
                and old_cell not in self.edited and self.sinks(logical) == [(target, pin)]):
            self.edited.add(old_cell)
            pending = dict(inputs)
            free = {p: n for p, n in old_pins.items() if p not in OUTPUT_PINS}
            for input_pin in list(pending):
                wanted = self.canon(pending[input_pin])
                if self.canon(free.get(input_pin, "")) == wanted:
                    del pending[input_pin]
                    del free[input_pin]
                elif SYMMETRIC.match(old_master):
                    for other, other_net in list(free.items()):
                        if self.canon(other_net) == wanted and other not in pending:
                            continue
                        if self.canon(other_net) == wanted:
                            del pending[input_pin]
                            del free[other]
                            break
            for input_pin, realized in sorted(pending.items()):
                target_pin = input_pin if input_pin in free else sorted(free)[0]
                del free[target_pin]
                self.connects.append((old_cell, target_pin, realized))
            self.realized[net] = logical
            return
        new_net = self.create(new_master, new_pin, inputs, key)
        self.realized[net] = new_net
        self.connects.append((target, pin, new_net))

    def port_net(self, port):
        # loads take the port's input buffer where the frozen design has one
        loads = self.old.loads.get(port, [])
        if len(loads) == 1:
            name, pin = loads[0]
            master, pins = self.old.cells[name]
            if BUFFER.match(master):
                return pins["X"]
        return port


def chain_successor(frozen, patch, net):
    """the scan flop whose scan input is this net, seen through buffers"""
    found = [(name, pin) for name, (master, pins) in frozen.cells.items()
             for pin in ("SCD",) if pin in pins and patch.canon(pins[pin]) == net]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delivered", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="regular expressions of rederived registers")
    parser.add_argument("--redrive", nargs="*", default=[], help="INSTANCE/PIN whose frozen net is redriven")
    parser.add_argument("--sync-first", required=True, help="regular expression of synchronizer first stages")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    delivered = Netlist(args.delivered)
    frozen = Netlist(args.frozen)
    patch = Patch(delivered, frozen, args.prefix)
    patterns = [re.compile(pattern) for pattern in args.registers]
    sync_first = re.compile(args.sync_first)

    # new registers first, so that cones can read them
    for key, name in sorted(delivered.registers.items()):
        if key in frozen.registers:
            continue
        master, pins = delivered.cells[name]
        output = patch.fresh("q")
        patch.new_registers[key] = (name, output)
        patch.insts.append((name, scan_twin(master)))
        patch.connects.append((name, "Q", output))

    # removed registers
    removed = sorted(key for key in frozen.registers if key not in delivered.registers)

    # reset type changes
    for key, name in sorted(delivered.registers.items()):
        if key not in frozen.registers:
            continue
        old_name = frozen.registers[key]
        want = scan_twin(delivered.cells[name][0])
        have = frozen.cells[old_name][0]
        if FLOP.match(want).group(2) != FLOP.match(have).group(2):
            patch.swaps.append((old_name, f"s{FLOP.match(want).group(2)}_{FLOP.match(have).group(3)}"))

    # data and reset cones of rederived and new registers
    for key, name in sorted(delivered.registers.items()):
        is_new = key in patch.new_registers
        if not is_new and not any(pattern.search(key) for pattern in patterns):
            continue
        master, pins = delivered.cells[name]
        target = name if is_new else frozen.registers[key]
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            if is_new:
                patch.connects.append((target, pin, patch.realize(net)))
            else:
                patch.endpoint(target, pin, net)

    # redrives: every load of the frozen net, ahead of its buffers, moves to the delivered function.
    # the clock gates of rederived registers share their enables with their copies in this way.
    redrives = list(args.redrive)
    for name, (master, pins) in sorted(delivered.cells.items()):
        if master.startswith("sdlclkp") and any(pattern.search(name) for pattern in patterns):
            redrives.append(f"{name}/GATE")
    for item in redrives:
        inst, pin = item.rsplit("/", 1)
        if inst not in delivered.cells or inst not in frozen.cells:
            sys.exit(f"redrive {item}: instance missing in one of the netlists")
        old_net = patch.canon(frozen.cells[inst][1][pin])
        new_net = patch.realize(delivered.cells[inst][1][pin])
        if patch.canon(new_net) != old_net:
            patch.redrives.append((old_net, new_net))

    # scan chain links of the frozen design
    successor = {}
    predecessor = {}
    for name, (master, pins) in frozen.cells.items():
        if "SCD" not in pins or not FLOP.match(master):
            continue
        source = frozen.driver.get(patch.canon(pins["SCD"]))
        if source and source[1] == "Q" and frozen.is_register(source[0]):
            if source[0] in successor:
                sys.exit(f"scan chain forks after {source[0]}")
            successor[source[0]] = name
            predecessor[name] = source[0]
    # clocks and scan of new registers: beside a frozen register on the same delivered clock net
    inserted_after = defaultdict(list)
    for key, (name, output) in sorted(patch.new_registers.items()):
        clock = delivered.cells[name][1]["CLK"]
        siblings = sorted(register_key(n) for n, p in delivered.loads[clock] if p == "CLK" and delivered.is_register(n)
                          and register_key(n) in frozen.registers and frozen.registers[register_key(n)] in successor
                          and register_key(n) not in removed)
        if not siblings:
            sys.exit(f"new register {key} has no frozen register on its clock {clock}")
        siblings.sort(key=lambda s: (-len(os.path.commonprefix([s, key])), s))
        sibling = frozen.registers[siblings[0]]
        patch.connects.append((name, "CLK", frozen.cells[sibling][1]["CLK"]))
        patch.connects.append((name, "SCE", frozen.cells[sibling][1]["SCE"]))
        inserted_after[sibling].append(name)

    new_outputs = {name: output for name, output in patch.new_registers.values()}

    def q_net(name):
        if name in new_outputs:
            return new_outputs[name]
        return frozen.cells[name][1]["Q"]

    # scan chains as lists, with removed registers taken out and new ones after their siblings
    heads = [name for name, (master, pins) in frozen.cells.items()
             if "SCD" in pins and FLOP.match(master) and name not in predecessor]
    removed_names = {frozen.registers[key] for key in removed}
    placed = 0
    for head in sorted(heads):
        chain = [head]
        while chain[-1] in successor:
            chain.append(successor[chain[-1]])
        placed += len(chain)
        if chain[-1] in removed_names or chain[-1] in inserted_after:
            sys.exit(f"chain ending at {chain[-1]} would change its scan output")
        edited = []
        for name in chain:
            if name not in removed_names:
                edited.append(name)
            edited.extend(inserted_after.get(name, []))
        # a scan path from the chain's input into a synchronizer's first stage fails the crossing check
        leading = []
        while edited and sync_first.search(edited[0]):
            leading.append(edited.pop(0))
        edited = edited[:1] + leading + edited[1:]
        if edited != chain:
            print(f"scan chain from {head}: {len(chain)} flops, now {len(edited)}")
        for index, name in enumerate(edited):
            if name in new_outputs:
                patch.connects.append((name, "SCD", q_net(edited[index - 1])))
            elif index == 0:
                if name != head:
                    patch.connects.append((name, "SCD", frozen.cells[head][1]["SCD"]))
            elif predecessor.get(name) != edited[index - 1]:
                patch.connects.append((name, "SCD", q_net(edited[index - 1])))
    scan_flops = sum(1 for master, pins in frozen.cells.values() if "SCD" in pins and FLOP.match(master))
    if placed != scan_flops:
        sys.exit(f"scan chains hold {placed} of {scan_flops} scan flops")
    for name in sorted(removed_names):
        patch.removes.append(name)

    with open(args.out, "w") as out:
        out.write("# generated by eco/logic_patch.py from the delivered and frozen netlists\n")
        out.write("set eco_insts {\n" + "".join(f"  {{{n}}} {{{CELL_PREFIX}{m}}}\n" for n, m in patch.insts) + "}\n")
        out.write("set eco_connects {\n" + "".join(f"  {{{i}}} {{{p}}} {{{n}}}\n" for i, p, n in patch.connects) + "}\n")
        out.write("set eco_swaps {\n" + "".join(f"  {{{i}}} {{{CELL_PREFIX}{m}}}\n" for i, m in patch.swaps) + "}\n")
        out.write("set eco_redrives {\n" + "".join(f"  {{{o}}} {{{n}}}\n" for o, n in patch.redrives) + "}\n")
        out.write("set eco_removes {\n" + "".join(f"  {{{n}}}\n" for n in patch.removes) + "}\n")
    print(f"new cells {sum(1 for n, m in patch.insts if not FLOP.match(m))}, new registers {len(patch.new_registers)}, "
          f"removed registers {len(removed)}, type swaps {len(patch.swaps)}, redrives {len(patch.redrives)}, "
          f"connections {len(patch.connects)}")


if __name__ == "__main__":
    main()
