#!/usr/bin/env python3
"""Copies of the RTL with one reset branch of a unit made late, one folder per case."""

import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = re.compile(r"\b[A-Za-z_][A-Za-z0-9_$]*\b")
KEYWORDS = {
    "always_ff", "always_comb", "assign", "begin", "end", "if", "else", "case", "endcase", "default",
    "posedge", "negedge", "or", "and", "not", "logic", "wire", "reg", "input", "output", "inout",
    "module", "endmodule", "for", "genvar", "generate", "endgenerate", "import", "unique", "priority",
}


class SkewError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def identifiers(text):
    return {name for name in IDENTIFIER.findall(text) if name not in KEYWORDS and not name[0].isdigit()}


def matching(text, start, opening, closing):
    """Index just past the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
    raise SkewError(f"unbalanced {opening}{closing}")


def statement_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
        elif text[index] == ";" and depth == 0:
            return index + 1
    raise SkewError("statement without ;")


class Block:
    """One always_ff block: its span in the module text, clock and clears, and its statements."""

    def __init__(self, text, start, end, sensitivity):
        self.start = start
        self.end = end
        self.text = text[start:end]
        self.clears = re.findall(r"negedge\s+(\w+)", sensitivity)
        self.statements = []
        for match in re.finditer(r"(?m)^[ \t]*(\w+)(?:\s*\[[^\]]*\])*\s*<=", self.text):
            stop = statement_end(self.text, match.start(1))
            self.statements.append((match.start(1), stop, match.group(1)))
        self.flops = sorted({name for _, _, name in self.statements})
        # the test of the reset branch, the first condition of a block with clears
        self.test = None
        if self.clears:
            match = re.search(r"\bif\s*\(", self.text)
            self.test = self.text[match.end() - 1:matching(self.text, match.end() - 1, "(", ")")]

    def body(self, flop):
        """The flop's statements and conditions, without the clears and the reset test."""
        text = self.keep({flop})
        if self.test:
            text = text.replace(self.test, "()")
        return re.sub(r"negedge\s+\w+", "", text)

    def keep(self, flops):
        """The block with the statements of every other flop made empty."""
        text = self.text
        for start, stop, name in reversed(self.statements):
            if name not in flops:
                text = text[:start] + ";" + text[stop:]
        return text


class Module:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.blocks = []
        for match in re.finditer(r"\balways_ff\s*@\s*\(", text):
            open_paren = match.end() - 1
            close_paren = matching(text, open_paren, "(", ")")
            sensitivity = text[open_paren:close_paren]
            begin = re.match(r"\s*begin\b", text[close_paren:])
            if not begin:
                raise SkewError(f"{name}: always_ff without begin")
            end = self.block_end(text, close_paren + begin.end())
            self.blocks.append(Block(text, match.start(), end, sensitivity))
        self.assigns = {}
        for match in re.finditer(r"\bassign\s+(\w+)\s*=", text):
            stop = statement_end(text, match.end())
            self.assigns[match.group(1)] = identifiers(text[match.end():stop - 1])
        self.instances = []
        header = text[:self.header_end()]
        port = r"\b{}\s+(?:logic\s+|wire\s+|reg\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)?(\w+)"
        self.inputs = set(re.findall(port.format("input"), header))
        self.outputs = set(re.findall(port.format("output"), header))
        self.clears = any(block.clears for block in self.blocks)

    @staticmethod
    def block_end(text, position):
        depth = 1
        for match in re.finditer(r"\b(begin|end)\b", text[position:]):
            depth += 1 if match.group(1) == "begin" else -1
            if depth == 0:
                return position + match.end()
        raise SkewError("always_ff without its end")

    def find_instances(self, known):
        self.instances = []
        for match in re.finditer(r"(?m)^[ \t]*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", self.text):
            if match.group(1) not in known:
                continue
            open_paren = match.end() - 1
            close_paren = matching(self.text, open_paren, "(", ")")
            ports = {}
            for port in re.finditer(r"\.(\w+)\s*\(", self.text[open_paren:close_paren]):
                port_open = open_paren + port.end() - 1
                ports[port.group(1)] = (port_open, matching(self.text, port_open, "(", ")"))
            self.instances.append({"module": match.group(1), "name": match.group(2),
                                   "type_span": match.span(1), "ports": ports})

    def header_end(self):
        """Index just past the ); that closes the port list."""
        depth = 0
        for index, char in enumerate(self.text):
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0 and re.match(r"\s*;", self.text[index + 1:]):
                    return index + 1 + self.text[index + 1:].index(";") + 1
        raise SkewError(f"{self.name}: no port list")

    def width(self, net):
        pattern = (r"\b(?:logic|wire|reg)\b\s*(?:signed\s*)?(\[[^\]]*\])?\s*"
                   r"(?:\w+\s*,\s*)*" + re.escape(net) + r"\b")
        match = re.search(pattern, self.text)
        if not match:
            raise SkewError(f"{self.name}: no declaration of {net}")
        return match.group(1) or ""

    def reset_nets(self):
        nets = {port for port in self.inputs if "rst" in port or "reset" in port}
        for block in self.blocks:
            nets.update(block.clears)
        for instance in self.instances:
            for port, (start, stop) in instance["ports"].items():
                if "rst" in port or "reset" in port:
                    nets.update(identifiers(self.text[start + 1:stop - 1]))
        pending = list(nets)
        while pending:
            net = pending.pop()
            for source in self.assigns.get(net, ()):
                if source not in nets:
                    nets.add(source)
                    pending.append(source)
        return nets

    def supplies(self, net):
        """The net and every net that it is assigned from."""
        found = {net}
        pending = [net]
        while pending:
            for source in self.assigns.get(pending.pop(), ()):
                if source not in found:
                    found.add(source)
                    pending.append(source)
        return found

    def cone(self, net):
        """Nets assigned from net, directly or through other assigns."""
        found = set()
        changed = True
        while changed:
            changed = False
            for target, sources in self.assigns.items():
                if target not in found and (net in sources or sources & found):
                    found.add(target)
                    changed = True
        return found


class Design:
    """The modules of the design files, each parsed when first asked for."""

    def __init__(self, files):
        self.sources = {}
        for path in files:
            text = strip_comments(Path(path).read_text())
            for match in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule\b", text, flags=re.S):
                self.sources[match.group(1)] = (path, match.group(0))
        self.parsed = {}

    def __getitem__(self, name):
        if name not in self.parsed:
            path, text = self.sources[name]
            module = Module(name, text)
            module.path = path
            module.find_instances(set(self.sources))
            self.parsed[name] = module
        return self.parsed[name]

    def in_file(self, path):
        return next((self[name] for name, (source, _) in self.sources.items() if source == path), None)


def late_nets(module, nets):
    return ["  " + " ".join(filter(None, ["logic", module.width(net), f"{net}_skew;"])) for net in nets]


def add_nets(module_text, module, declarations, assigns):
    """Declarations after the port list, assigns at the end, so that every name they read is declared."""
    position = module.header_end()
    head = "\n  timeunit 1ns;\n  timeprecision 1ps;\n" + "\n".join(declarations) + "\n"
    text = module_text[:position] + head + module_text[position:]
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(assigns) + "\n\n" + text[end:]


def clear_late(module, block, flop, delay, new_name=None):
    """Module text with one flop's clear delayed, the flop in a block of its own."""
    if len(block.clears) != 1:
        raise SkewError(f"{module.name}: block of {flop} has {len(block.clears)} clears")
    clear = block.clears[0]
    late = f"{clear}_skew"
    alone = re.sub(rf"\b{re.escape(clear)}\b", late, block.keep({flop}))
    rest = block.keep(set(block.flops) - {flop}) if len(block.flops) > 1 else ""
    text = module.text[:block.start] + rest + "\n\n  " + alone + module.text[block.end:]
    text = add_nets(text, Module(module.name, text), late_nets(module, [clear]),
                    [f"  assign #{delay} {late} = {clear};"])
    if new_name:
        text = re.sub(rf"\bmodule\s+{re.escape(module.name)}\b", f"module {new_name}", text, count=1)
    return text


def data_late(module, reader, net, delay):
    """Module text in which one flop, or one instance input, reads net and its cone late."""
    cone = module.cone(net)
    late = sorted(cone | {net})

    def swap(text):
        return re.sub(r"\b(" + "|".join(map(re.escape, late)) + r")\b",
                      lambda match: match.group(1) + "_skew", text)

    assigns = [f"  assign #{delay} {net}_skew = {net};"]
    for target in sorted(cone):
        match = re.search(rf"\bassign\s+{re.escape(target)}\s*=", module.text)
        stop = statement_end(module.text, match.end())
        assigns.append(f"  assign {target}_skew = {swap(module.text[match.end():stop - 1]).strip()};")

    if "." in reader:
        instance_name, port = reader.split(".")
        instance = next(item for item in module.instances if item["name"] == instance_name)
        start, stop = instance["ports"][port]
        text = module.text[:start] + swap(module.text[start:stop]) + module.text[stop:]
    else:
        block = next(item for item in module.blocks if reader in item.flops)
        alone = block.keep({reader})
        # the clear itself and the reset branch's test stay on time
        on_time = alone.index(block.test) + len(block.test) if block.test else alone.index("begin")
        alone = alone[:on_time] + swap(alone[on_time:])
        rest = block.keep(set(block.flops) - {reader}) if len(block.flops) > 1 else ""
        text = module.text[:block.start] + rest + "\n\n  " + alone + module.text[block.end:]
    return add_nets(text, Module(module.name, text), late_nets(module, late), assigns)


def clear_cases(unit, modules, delay):
    cases = {}
    for block in unit.blocks:
        for flop in block.flops if block.clears else []:
            cases[f"clear.{flop}"] = lambda block=block, flop=flop: clear_late(unit, block, flop, delay)
    for instance in unit.instances:
        inner = modules[instance["module"]]
        for block in inner.blocks:
            for flop in block.flops if block.clears else []:
                name = f"clear.{instance['name']}.{flop}"
                new_name = f"{instance['module']}_skew"

                def make(block=block, flop=flop, instance=instance, inner=inner, new_name=new_name):
                    start, stop = instance["type_span"]
                    text = unit.text[:start] + new_name + unit.text[stop:]
                    return text + "\n\n" + clear_late(inner, block, flop, delay, new_name)
                cases[name] = make
    return cases


def data_cases(unit, modules, delay):
    """Nets that change at a reset edge: the reset nets, and the outputs of flops with clears."""
    sources = {net: net for net in unit.reset_nets()}
    for block in unit.blocks:
        for flop in block.flops if block.clears else []:
            sources[flop] = block.clears[0]
    for instance in unit.instances:
        inner = modules[instance["module"]]
        clears = [net for port, (start, stop) in instance["ports"].items() if "rst" in port or "reset" in port
                  for net in identifiers(unit.text[start + 1:stop - 1])]
        for port, (start, stop) in instance["ports"].items():
            if inner.clears and clears and port in inner.outputs:
                for net in identifiers(unit.text[start + 1:stop - 1]):
                    sources[net] = clears[0]

    # Readers are the flops and the inputs of instances without clears (clock gates). A reader held
    # in reset by the same clear is left out, and so are synchronizers, whose input is asynchronous.
    readers = {}
    for block in unit.blocks:
        for flop in block.flops:
            readers[flop] = (identifiers(block.body(flop)), block.clears[0] if block.clears else None)
    for instance in unit.instances:
        inner = modules[instance["module"]]
        for port, (start, stop) in instance["ports"].items():
            if not inner.clears and port in inner.inputs:
                readers[f"{instance['name']}.{port}"] = (identifiers(unit.text[start + 1:stop - 1]), None)

    cases = {}
    for net, clear in sorted(sources.items()):
        cone = unit.cone(net) | {net}
        for reader, (names, reader_clear) in sorted(readers.items()):
            if reader == net or not names & cone:
                continue
            if reader_clear and clear in unit.supplies(reader_clear):
                continue
            cases[f"data.{reader}.{net}"] = lambda reader=reader, net=net: data_late(unit, reader, net, delay)
    return cases


def expand(row, unit, modules):
    if row["kind"] == "none":
        return {row["name"]: None}
    kind, delay, target = row["kind"], row["delay"], row["target"]
    found = clear_cases(unit, modules, delay) if kind == "clear" else data_cases(unit, modules, delay)
    if target in ("*", "*?"):
        return found
    name = f"{kind}.{target}"
    return {row["name"]: found[name]} if name in found else {}


def read_table(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) < 4 or (fields[3] != "none" and len(fields) != 7):
            raise SkewError(f"{path}:{number}: expected name, rtl, resets, kind, delay, unit and target")
        name, rtl, resets, kind = fields[:4]
        if rtl not in ("both", "fixed", "old") or kind not in ("none", "clear", "data"):
            raise SkewError(f"{path}:{number}: unknown rtl or kind")
        row = {"name": name, "rtl": rtl, "resets": resets.split(","), "kind": kind, "line": number}
        if kind != "none":
            row.update({"delay": fields[4], "unit": fields[5], "target": fields[6]})
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--rtl", required=True, help="folder that holds the files named rtl/...")
    parser.add_argument("--version", required=True, choices=("fixed", "old"),
                        help="fixed runs the rows for both versions and the fixed one; old runs the rows marked old")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="design files in compile order")
    args = parser.parse_args()

    files = [str(Path(args.rtl, Path(name).relative_to("rtl")).resolve()) if name.startswith("rtl/") else name
             for name in args.files]
    modules = Design(files)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = []
    missing = []
    wanted = ("old",) if args.version == "old" else ("both", "fixed")

    for row in read_table(args.table):
        if row["rtl"] not in wanted:
            print(f"{row['name']}: not selected, a row for the {row['rtl']} RTL")
            continue
        unit = None
        if row["kind"] != "none":
            unit_path = next((path for path in files if Path(path).name == row["unit"]), None)
            unit = modules.in_file(unit_path) if unit_path else None
            if unit is None:
                missing.append(f"{row['name']}: no module in a file {row['unit']}")
                continue
        cases = expand(row, unit, modules)
        if not cases and row.get("target") != "*?":
            missing.append(f"{row['name']} (table line {row['line']}): {row['kind']} {row.get('target')} "
                           f"not found in {row.get('unit')}")
            continue
        if not cases:
            print(f"{row['name']}: no {row['kind']} branch found in {row['unit']}, nothing to run")
        for name, make in cases.items():
            folder = out / name
            folder.mkdir(parents=True, exist_ok=True)
            case_files = list(files)
            if make is not None:
                changed = folder / Path(unit.path).name
                changed.write_text(make())
                case_files[case_files.index(unit.path)] = str(changed.resolve())
            (folder / "files.f").write_text("\n".join(case_files) + "\n")
            for reset in row["resets"]:
                runs.append(f"{name}/{reset}")
            print(f"{name}: {', '.join(row['resets'])}" + (f", {row['delay']} ns late" if make else ""))

    (out / "runs.txt").write_text("\n".join(runs) + "\n")
    if missing:
        for line in missing:
            print(f"case does not apply: {line}", file=sys.stderr)
        sys.exit(1)
    print(f"{len(runs)} runs in {out / 'runs.txt'}")


if __name__ == "__main__":
    try:
        main()
    except SkewError as error:
        print(f"reset skew: {error}", file=sys.stderr)
        sys.exit(1)
