#!/usr/bin/env python3
"""Prove that an ECO netlist of arauca_gv differs from its reference only as an expectation module says."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PHYSICAL = re.compile(r"(TAPCELL|FILLER|FILLCELL|FILL|DECAP)", re.IGNORECASE)
SPARE = "spare_"
CORNER_TAGS = ("_TT_", "_SS_", "_FF_")


class ProofError(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.functions = {}
        self.sequential = None
        self.macro = False
        self.state_vars = ()
        self.next_state = None

    @property
    def cut(self):
        return self.sequential is not None or self.macro

    def signature(self):
        return (sorted(self.inputs.items()), sorted(self.outputs.items()),
                sorted(self.functions.items()), self.sequential, self.macro, self.next_state)


LIB_ITEM = re.compile(
    r'([A-Za-z_]\w*)\s*\(\s*"?([^()"]*?)"?\s*(?:,[^()]*)?\)\s*\{'
    r'|(\})'
    r'|([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n{}]*?)\s*;')
CELL_HEAD = re.compile(r'^\s*cell\s*\(\s*"?([\w.$]+)"?\s*\)\s*\{', re.MULTILINE)


def liberty_files(directory, corner):
    files = sorted(p for p in Path(directory).iterdir()
                   if p.name.endswith(".lib") or p.name.endswith(".lib.gz"))
    chosen = [p for p in files if f"_{corner}_" in p.name or not any(t in p.name for t in CORNER_TAGS)]
    if not chosen:
        raise ProofError(f"no Liberty file of corner {corner} in {directory}")
    return chosen


def read_text(path):
    if path.name.endswith(".gz"):
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return path.read_text(errors="replace")


def strip_quotes(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.replace("\\\n", " ").strip()


def parse_cell(name, text, types):
    cell = Cell(name)
    stack = []
    pin = None
    pin_kind = None
    pin_attrs = {}
    for match in LIB_ITEM.finditer(text):
        group, argument, close, key, value = match.groups()
        if group:
            stack.append(group)
            depth = len(stack)
            if depth == 2 and group in ("pin", "bus"):
                pin, pin_kind, pin_attrs = argument.strip(), group, {}
            elif depth == 2 and group in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                if cell.sequential != "clock_gate":
                    cell.sequential = group
                if group in ("ff", "latch"):
                    cell.state_vars = tuple(v.strip() for v in match.group(0).split("(", 1)[1].split(")")[0]
                                            .replace('"', "").split(","))
            elif depth == 2 and group == "memory":
                cell.macro = True
            elif depth == 2 and group == "type":
                types.setdefault(argument.strip(), {})
                pin = argument.strip()
                pin_kind = "type"
                pin_attrs = types[pin]
        elif close:
            if not stack:
                break
            if len(stack) == 2 and pin_kind in ("pin", "bus"):
                add_pin(cell, pin, pin_kind, pin_attrs, types)
            if len(stack) == 2:
                pin = pin_kind = None
            stack.pop()
            if not stack:
                break
        elif key:
            depth = len(stack)
            if depth == 1 and key == "clock_gating_integrated_cell" and strip_quotes(value):
                cell.sequential = "clock_gate"
            elif depth == 2 and pin_kind:
                pin_attrs[key] = strip_quotes(value)
            elif depth == 2 and cell.sequential in ("ff", "latch") and key in ("next_state", "data_in"):
                cell.next_state = strip_quotes(value)
    return cell


def add_pin(cell, pin, kind, attrs, types):
    direction = attrs.get("direction")
    if direction == "internal":
        return
    width = 1
    if kind == "bus":
        bus_type = types.get(attrs.get("bus_type", ""))
        if not bus_type or "bit_width" not in bus_type:
            raise ProofError(f"Liberty cell {cell.name}: bus {pin} has no known width")
        width = int(bus_type["bit_width"])
    if direction == "input":
        cell.inputs[pin] = width
    elif direction == "output":
        cell.outputs[pin] = width
        if "three_state" in attrs:
            raise ProofError(f"Liberty cell {cell.name}: three-state output {pin} is not handled")
        if "function" in attrs:
            cell.functions[pin] = attrs["function"]
    elif direction == "inout":
        raise ProofError(f"Liberty cell {cell.name}: inout pin {pin} is not handled")


def load_liberty(directory, corner, wanted):
    cells = {}
    types = {}
    for path in liberty_files(directory, corner):
        text = read_text(path)
        heads = list(CELL_HEAD.finditer(text))
        # library-level bus types sit ahead of the first cell
        prologue = text[:heads[0].start()] if heads else text
        for type_match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', prologue):
            types[type_match.group(1)] = dict(
                (k, strip_quotes(v)) for k, v in re.findall(r'(\w+)\s*:\s*([^;\n]+?)\s*;', type_match.group(2)))
        for index, head in enumerate(heads):
            name = head.group(1)
            if name not in wanted:
                continue
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            cell = parse_cell(name, text[head.start():end], types)
            if cell.sequential is None and (any(pin not in cell.functions for pin in cell.outputs)
                                            or any(w > 1 for w in [*cell.inputs.values(), *cell.outputs.values()])):
                cell.macro = True
            if name in cells and cells[name].signature() != cell.signature():
                raise ProofError(f"Liberty cell {name} differs between files of corner {corner}")
            cells[name] = cell
    return cells


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def function_to_verilog(text, pins):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ProofError(f"unreadable Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def operand_starts(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def unary():
        token = take()
        if token == "!":
            result = f"~{unary()}"
        elif token == "(":
            result = or_expression()
            if take() != ")":
                raise ProofError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in pins:
                raise ProofError(f"Liberty function '{text}' names unknown pin {token}")
            result = "{" + token + "}"
        else:
            raise ProofError(f"unreadable Liberty function '{text}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return f"({result})"

    def xor_expression():
        result = unary()
        while peek() == "^":
            take()
            result = f"({result} ^ {unary()})"
        return result

    def and_expression():
        result = xor_expression()
        while peek() in ("*", "&") or operand_starts(peek()):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor_expression()})"
        return result

    def or_expression():
        result = and_expression()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {and_expression()})"
        return result

    result = or_expression()
    if peek() is not None:
        raise ProofError(f"unreadable Liberty function '{text}'")
    return result


LITERAL = re.compile(r"\s*(!?)\s*\(?\s*([A-Za-z_]\w*)\s*\)?\s*('?)\s*")


def data_pin(cell):
    """Data pin of a flop or latch whose next state is that pin alone, with its inversion."""
    if cell.sequential not in ("ff", "latch") or not cell.next_state:
        return None
    match = LITERAL.fullmatch(cell.next_state)
    if not match or match.group(2) not in cell.inputs:
        return None
    return match.group(2), bool(match.group(1)) != bool(match.group(3))


def stored_value(cell):
    """Output pin that gives the value last taken from the data pin, and whether it is inverted."""
    data = data_pin(cell)
    if data is None:
        return None
    for pin, function in sorted(cell.functions.items()):
        match = LITERAL.fullmatch(function)
        if not match or match.group(2) not in cell.state_vars[:2]:
            continue
        invert = data[1] != (bool(match.group(1)) != bool(match.group(3)))
        if match.group(2) != cell.state_vars[0]:
            invert = not invert
        return pin, invert
    return None


# netlist

NETLIST_TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)|([()\[\]{}:,.=#]))")


class Instance:
    __slots__ = ("name", "cell", "pins", "line")

    def __init__(self, name, cell, pins, line):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.line = line


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.parse(Path(path).read_text(errors="replace"))

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", "", text)
        line = 1
        ended = False
        for statement in text.split(";"):
            tokens = self.tokenize(statement, line)
            start_line = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
            line += statement.count("\n")
            if not tokens:
                continue
            if ended:
                raise ProofError(f"{self.path}:{start_line}: text after endmodule")
            if tokens[-1] == ("word", "endmodule"):
                tokens = tokens[:-1]
                ended = True
                if not tokens:
                    continue
            try:
                self.statement(tokens, start_line)
            except (IndexError, ValueError):
                raise ProofError(f"{self.path}:{start_line}: unparsed statement") from None
        if not ended or self.module is None:
            raise ProofError(f"{self.path}: no complete module")

    def tokenize(self, statement, line):
        tokens = []
        position = 0
        length = len(statement.rstrip())
        while position < length:
            match = NETLIST_TOKEN.match(statement, position)
            if not match:
                rest = statement[position:]
                bad = line + statement[:position + len(rest) - len(rest.lstrip())].count("\n")
                raise ProofError(f"{self.path}:{bad}: unparsed text {rest.strip()[:40]!r}")
            escaped, word, number, symbol = match.groups()
            if escaped:
                tokens.append(("name", escaped[1:]))
            elif word:
                tokens.append(("word", word))
            elif number:
                tokens.append(("number", number))
            else:
                tokens.append(("symbol", symbol))
            position = match.end()
        return tokens

    def statement(self, tokens, line):
        kind, word = tokens[0]
        if self.module is None:
            if word != "module" or len(tokens) < 2:
                raise ProofError(f"{self.path}:{line}: expected a module")
            self.module = tokens[1][1]
            return
        if kind == "word" and word == "module":
            raise ProofError(f"{self.path}:{line}: more than one module, the netlist must be flat")
        if kind == "word" and word in ("input", "output", "wire", "inout"):
            self.declaration(word, tokens[1:], line)
            return
        if kind == "word" and word == "assign":
            self.assignment(tokens[1:], line)
            return
        if kind == "word" and len(tokens) >= 3 and tokens[1][0] in ("word", "name") and tokens[2] == ("symbol", "("):
            self.instance(word, tokens[1][1], tokens[3:], line)
            return
        raise ProofError(f"{self.path}:{line}: unparsed statement starting '{word}'")

    def declaration(self, word, tokens, line):
        if word == "inout":
            raise ProofError(f"{self.path}:{line}: inout ports are not handled")
        bounds = None
        if tokens and tokens[0] == ("symbol", "["):
            if tokens[2] != ("symbol", ":") or tokens[4] != ("symbol", "]"):
                raise ProofError(f"{self.path}:{line}: unparsed range")
            bounds = (int(tokens[1][1]), int(tokens[3][1]))
            tokens = tokens[5:]
        names = [("\\" if t[0] == "name" else "") + t[1] for t in tokens if t[0] in ("word", "name")]
        if len(names) * 2 - 1 != len(tokens) or any(t != ("symbol", ",") for t in tokens[1::2]):
            raise ProofError(f"{self.path}:{line}: unparsed declaration")
        for name in names:
            if bounds is not None:
                if self.ranges.get(name, bounds) != bounds:
                    raise ProofError(f"{self.path}:{line}: {name} declared with two ranges")
                self.ranges[name] = bounds
            bits = self.bits_of(name, line) if bounds is not None else [name]
            if word == "input":
                self.inputs.extend(bits)
            elif word == "output":
                self.outputs.extend(bits)

    def bits_of(self, name, line):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expression(self, tokens, position, line):
        """Bits of a connection, most significant first, and the next position."""
        kind, value = tokens[position]
        if (kind, value) == ("symbol", "{"):
            bits = []
            position += 1
            while True:
                part, position = self.expression(tokens, position, line)
                bits.extend(part)
                if tokens[position] == ("symbol", ","):
                    position += 1
                elif tokens[position] == ("symbol", "}"):
                    return bits, position + 1
                else:
                    raise ProofError(f"{self.path}:{line}: unparsed concatenation")
        if kind == "number":
            return self.constant(value, line), position + 1
        if kind in ("word", "name"):
            if position + 1 < len(tokens) and tokens[position + 1] == ("symbol", "["):
                high = int(tokens[position + 2][1])
                if tokens[position + 3] == ("symbol", "]"):
                    return [f"{value}[{high}]"], position + 4
                if tokens[position + 3] == ("symbol", ":") and tokens[position + 5] == ("symbol", "]"):
                    low = int(tokens[position + 4][1])
                    step = -1 if high >= low else 1
                    return [f"{value}[{i}]" for i in range(high, low + step, step)], position + 6
                raise ProofError(f"{self.path}:{line}: unparsed select of {value}")
            return self.bits_of(("\\" if kind == "name" else "") + value, line), position + 1
        raise ProofError(f"{self.path}:{line}: unparsed connection")

    def constant(self, text, line):
        match = re.fullmatch(r"(\d+)'[bB]([01_]+)", text)
        if not match:
            raise ProofError(f"{self.path}:{line}: constant {text} is not a plain binary constant")
        digits = match.group(2).replace("_", "")
        width = int(match.group(1))
        digits = digits.rjust(width, "0")[-width:]
        return ["1'b" + d for d in digits]

    def assignment(self, tokens, line):
        left, position = self.expression(tokens, 0, line)
        if tokens[position] != ("symbol", "="):
            raise ProofError(f"{self.path}:{line}: unparsed assign")
        right, position = self.expression(tokens, position + 1, line)
        if position != len(tokens) or len(left) != len(right):
            raise ProofError(f"{self.path}:{line}: unparsed assign")
        self.aliases.extend(zip(left, right))

    def instance(self, cell, name, tokens, line):
        if tokens[-1] != ("symbol", ")"):
            raise ProofError(f"{self.path}:{line}: unparsed instance {name}")
        pins = {}
        position = 0
        end = len(tokens) - 1
        while position < end:
            if tokens[position] != ("symbol", ".") or tokens[position + 2] != ("symbol", "("):
                raise ProofError(f"{self.path}:{line}: instance {name} has a connection not by name")
            pin = tokens[position + 1][1]
            if tokens[position + 3] == ("symbol", ")"):
                bits, position = [], position + 4
            else:
                bits, position = self.expression(tokens, position + 3, line)
                if tokens[position] != ("symbol", ")"):
                    raise ProofError(f"{self.path}:{line}: unparsed pin {pin} of {name}")
                position += 1
            if pin in pins:
                raise ProofError(f"{self.path}:{line}: pin {pin} of {name} connected twice")
            pins[pin] = bits
            if position < end:
                if tokens[position] != ("symbol", ","):
                    raise ProofError(f"{self.path}:{line}: unparsed instance {name}")
                position += 1
        if name in self.instances:
            raise ProofError(f"{self.path}:{line}: instance {name} appears twice")
        self.instances[name] = Instance(name, cell, pins, line)


# one side of the miter

class Side:
    def __init__(self, label, netlist, cells, shared):
        self.label = label
        self.netlist = netlist
        self.cells = cells
        self.shared = shared
        self.wires = {}
        self.drivers = {}
        self.physical = 0
        self.logic = 0
        self.cut = {}
        self.open_pins = 0
        self.undriven = 0
        self.build()

    def wire(self, net):
        if net.startswith("1'b"):
            return net
        if net not in self.wires:
            self.wires[net] = f"{self.label}{len(self.wires)}"
        return self.wires[net]

    def drive(self, net, source, where):
        if net.startswith("1'b"):
            raise ProofError(f"{self.netlist.path}: {where} drives a constant")
        if net in self.drivers:
            raise ProofError(f"{self.netlist.path}: net {net} has two drivers "
                             f"({self.drivers[net][1]} and {where})")
        self.drivers[net] = (source, where)

    def build(self):
        for bit in self.netlist.inputs:
            self.drive(bit, self.shared.input("port", bit), f"input {bit}")
        for left, right in self.netlist.aliases:
            self.drive(left, self.wire(right), f"assign {left}")

        for instance in self.netlist.instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None:
                if PHYSICAL.match(instance.cell):
                    self.physical += 1
                    continue
                raise ProofError(f"{self.netlist.path}:{instance.line}: cell {instance.cell} of "
                                 f"{instance.name} is in no Liberty file")
            for pin, bits in instance.pins.items():
                width = cell.inputs.get(pin, cell.outputs.get(pin))
                if width is None:
                    raise ProofError(f"{self.netlist.path}:{instance.line}: {instance.name} has no pin {pin}")
                if bits and len(bits) != width:
                    raise ProofError(f"{self.netlist.path}:{instance.line}: pin {pin} of {instance.name} "
                                     f"has {len(bits)} bits, not {width}")
            if not cell.inputs and not cell.outputs:
                self.physical += 1
                continue
            if cell.cut:
                self.cut[instance.name] = instance
                for pin, width in cell.outputs.items():
                    for bit, net in zip(pin_bits(pin, width), instance.pins.get(pin, [])):
                        self.drive(net, self.shared.input("register", f"{instance.name}/{bit}"),
                                   f"{instance.name}/{bit}")
                continue
            self.logic += 1
            values = None
            for pin, template in cell.functions.items():
                net = (instance.pins.get(pin) or [None])[0]
                if net is None:
                    continue
                if values is None:
                    values = {p: self.input_value(instance, p) for p in cell.inputs}
                self.drive(net, template.format(**values), f"{instance.name}/{pin}")

    def input_value(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            self.open_pins += 1
            return self.shared.input("open", f"{self.label} {instance.name}/{pin}")
        return self.wire(bits[0])

    # An open pin of a cut instance is one free input for both netlists, as the
    # instance is the same, while an open pin of a logic cell is free on its own side.
    def pin_value(self, name, pin, position):
        bits = self.cut[name].pins.get(pin)
        if not bits:
            return self.shared.input("open", f"{name}/{pin}")
        return self.wire(bits[position])

    def lines(self):
        lines = []
        for net, wire in self.wires.items():
            if net in self.drivers:
                lines.append(f"  assign {wire} = {self.drivers[net][0]};")
            else:
                # one free input a net name, shared with the other netlist
                self.undriven += 1
                lines.append(f"  assign {wire} = {self.shared.input('undriven', net)};")
        return lines


def pin_bits(pin, width):
    if width == 1:
        return [pin]
    return [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]


class Shared:
    def __init__(self):
        self.names = {}
        self.kinds = {}

    def input(self, kind, key):
        if (kind, key) not in self.names:
            self.names[(kind, key)] = f"i{len(self.names)}"
            self.kinds[kind] = self.kinds.get(kind, 0) + 1
        return self.names[(kind, key)]


# expectation

def read_expectation(path, work):
    json_path = work / "expect.json"
    run(["yosys", "-q", "-p", f"read_verilog -sv {path}; hierarchy -auto-top; proc; write_json {json_path}"],
        work / "expect.log", 120)
    design = json.loads(json_path.read_text())
    modules = {name: body for name, body in design["modules"].items()
               if not body.get("attributes", {}).get("blackbox")}
    if len(modules) != 1:
        raise ProofError(f"{path} must hold exactly one module")
    name, body = next(iter(modules.items()))
    ports = []
    for port, info in body["ports"].items():
        attributes = body["netnames"][port].get("attributes", {})
        roles = [r for r in ("register", "reference", "expect") if r in attributes]
        if len(roles) != 1:
            raise ProofError(f"{path}: port {port} needs exactly one of the attributes register, reference, expect")
        role = roles[0]
        if (role == "expect") != (info["direction"] == "output"):
            raise ProofError(f"{path}: port {port} has the wrong direction for '{role}'")
        if body["netnames"][port].get("upto"):
            raise ProofError(f"{path}: port {port} must be declared [high:low]")
        offset = body["netnames"][port].get("offset", 0)
        indices = [offset + k for k in range(len(info["bits"]))]
        ports.append((port, role, decode_attribute(attributes[role]), indices))
    return name, ports


def decode_attribute(value):
    if re.fullmatch(r"[01]+", value) and len(value) % 8 == 0:
        return bytes(int(value[i:i + 8], 2) for i in range(0, len(value), 8)).decode().lstrip("\0")
    return value


def register_instance(instances, prefix, index):
    base = prefix if index is None else f"{prefix}[{index}]"
    found = [n for n in instances if n == base or n.startswith(base + "$")]
    if len(found) != 1:
        raise ProofError(f"expectation register {base} matches {len(found)} sequential instances")
    return found[0]


# tools

def run(command, log, seconds):
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=seconds, cwd=log.parent)
    except subprocess.TimeoutExpired:
        raise ProofError(f"{command[0]} timed out after {seconds} s (log {log})") from None
    except OSError as error:
        raise ProofError(f"{command[0]} did not start: {error}") from None
    if result.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-5:]
        raise ProofError(f"{command[0]} failed with exit code {result.returncode} (log {log}): " + " | ".join(tail))
    return log.read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="routed reference netlist")
    parser.add_argument("--eco", required=True, help="ECO netlist")
    parser.add_argument("--liberty-dir", required=True, help="folder of the kit's and macros' Liberty files")
    parser.add_argument("--corner", default="TT", help="corner whose Liberty files give the cell functions")
    parser.add_argument("--expect", default=str(Path(__file__).resolve().parent.parent / "formal" / "tap_idcode_eco.v"),
                        help="Verilog module of the changed register inputs")
    parser.add_argument("--work", required=True, help="folder for the miter, logs and ABC's answer")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed to ABC")
    args = parser.parse_args()
    started = time.monotonic()
    try:
        verdict = prove(args)
    except ProofError as error:
        print(f"eco_delta_proof: ERROR {error}")
        print("verdict: NO PROOF")
        return 2
    print(f"run time {time.monotonic() - started:.0f} s")
    return verdict


def prove(args):
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            raise ProofError(f"{tool} not found on PATH")
    for path in (args.reference, args.eco, args.expect):
        if not Path(path).is_file():
            raise ProofError(f"no file {path}")
    if not Path(args.liberty_dir).is_dir():
        raise ProofError(f"no folder {args.liberty_dir}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    reference = Netlist(args.reference)
    eco = Netlist(args.eco)
    if reference.module != eco.module:
        raise ProofError(f"module {reference.module} against {eco.module}")
    wanted = {i.cell for n in (reference, eco) for i in n.instances.values()}
    cells = load_liberty(args.liberty_dir, args.corner, wanted)
    for name, cell in cells.items():
        for pin, function in cell.functions.items():
            if not cell.cut:
                cell.functions[pin] = function_to_verilog(function, cell.inputs)

    # ports
    for label, mine, theirs in (("input", reference.inputs, eco.inputs), ("output", reference.outputs, eco.outputs)):
        if set(mine) != set(theirs):
            only = sorted(set(mine) ^ set(theirs))
            raise ProofError(f"{label} ports differ between the netlists, such as {only[0]}")

    shared = Shared()
    gold = Side("r", reference, cells, shared)
    gate = Side("e", eco, cells, shared)

    # registers by name
    for name in sorted(set(gold.cut) ^ set(gate.cut)):
        if not name.startswith(SPARE):
            side = "reference" if name in gold.cut else "ECO"
            raise ProofError(f"sequential instance {name} is in the {side} netlist only")
    matched = sorted(set(gold.cut) & set(gate.cut))
    for name in matched:
        if gold.cut[name].cell != gate.cut[name].cell:
            raise ProofError(f"{name} is {gold.cut[name].cell} in the reference and {gate.cut[name].cell} in the ECO")

    # expectation ports
    module, ports = read_expectation(Path(args.expect).resolve(), work)
    connections = []
    changed = {}
    for port, role, prefix, indices in ports:
        wires = []
        for index in reversed(indices):
            scalar = len(indices) == 1 and indices[0] == 0
            name = register_instance(gold.cut, prefix, None if scalar else index)
            if name not in gate.cut:
                raise ProofError(f"expectation register {name} is not in the ECO netlist")
            cell = cells[gold.cut[name].cell]
            if role == "register":
                stored = stored_value(cell)
                if stored is None or not gold.cut[name].pins.get(stored[0]):
                    raise ProofError(f"{name}: no output gives its stored value")
                pin, invert = stored
                wires.append(("~" if invert else "") + shared.input("register", f"{name}/{pin}"))
                continue
            data = data_pin(cell)
            if data is None:
                raise ProofError(f"{name}: its next state is not a single data pin")
            if role == "reference":
                wires.append(gold.pin_value(name, data[0], 0))
            else:
                wire = f"x{len(changed)}"
                changed[(name, data[0])] = wire
                wires.append(wire)
        connections.append(f".{port}({{{', '.join(wires)}}})")

    # compared points
    points = []
    for name in matched:
        cell = cells[gold.cut[name].cell]
        for pin, width in cell.inputs.items():
            for position, bit in enumerate(pin_bits(pin, width)):
                left = changed.get((name, pin)) or gold.pin_value(name, pin, position)
                right = gate.pin_value(name, pin, position)
                points.append((f"{name}/{bit}", left, right))
    for bit in reference.outputs:
        points.append((f"output {bit}", gold.wire(bit), gate.wire(bit)))
    # The expectation must move every changed pin of the reference somewhere,
    # else a reference that holds the change already would pass.
    effects = [(f"{name}/{pin}", gold.pin_value(name, pin, 0), wire) for (name, pin), wire in changed.items()]
    gold_lines = gold.lines()
    gate_lines = gate.lines()

    miter = work / "miter.v"
    inputs = sorted(shared.names.values(), key=lambda n: int(n[1:]))
    with open(miter, "w") as handle:
        handle.write("module delta_miter (\n")
        handle.write(",\n".join([f"  input {n}" for n in inputs] +
                                [f"  output m{k}" for k in range(len(points) + len(effects))]))
        handle.write("\n);\n")
        for wire in [*gold.wires.values(), *gate.wires.values(), *changed.values()]:
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(gold_lines + gate_lines) + "\n")
        handle.write(f"  {module} expectation ({', '.join(connections)});\n")
        for k, (_, left, right) in enumerate(points + effects):
            handle.write(f"  assign m{k} = {left} ^ {right};\n")
        handle.write("endmodule\n")
    with open(work / "points.tsv", "w") as handle:
        for k, (name, _, _) in enumerate(points):
            handle.write(f"m{k}\t{name}\n")

    # summary
    kinds = {}
    for name in matched:
        cell = cells[gold.cut[name].cell]
        kind = "macros" if cell.macro else {"ff": "flops", "latch": "latches", "clock_gate": "clock gates"}.get(
            cell.sequential, "other sequential cells")
        kinds[kind] = kinds.get(kind, 0) + 1
    for label, side in (("reference", gold), ("eco", gate)):
        netlist = side.netlist
        print(f"{label:10s} {netlist.path}: {len(netlist.instances)} cells, {len(side.cut)} sequential or macro, "
              f"{side.logic} combinational, {side.physical} physical only")
        if side.open_pins or side.undriven:
            print(f"{'':10s} {side.open_pins} open input pins and {side.undriven} undriven nets taken as free inputs")
    print("cut: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print(f"free inputs: {len(inputs)} ({shared.kinds.get('register', 0)} register and macro outputs, "
          f"{shared.kinds.get('port', 0)} ports, {shared.kinds.get('open', 0) + shared.kinds.get('undriven', 0)} "
          "open pins and undriven nets)")
    print(f"compared outputs: {len(points)} ({len(points) - len(reference.outputs)} register and macro pins, "
          f"{len(reference.outputs)} ports)")
    print(f"changed pins against {Path(args.expect).name} ({module}): {len(changed)}")
    for name, pin in sorted(changed):
        print(f"  {name}/{pin}")

    # proof
    aiger = work / "miter.aig"
    for stale in (aiger, work / "miter.map", work / "abc.log", work / "abc_effect.log"):
        stale.unlink(missing_ok=True)
    script = work / "miter.ys"
    script.write_text(
        f"read_verilog -noautowire {miter}\n"
        f"read_verilog -sv {Path(args.expect).resolve()}\n"
        "hierarchy -check -top delta_miter\n"
        f"proc {module}\n"
        "flatten\n"
        "check -assert\n"
        "aigmap\n"
        f"write_aiger -map {work / 'miter.map'} {aiger}\n")
    run(["yosys", "-q", "-s", str(script)], work / "yosys.log", 1800)
    check_output_order(work / "miter.map", len(points) + len(effects))

    # iprove decides every output of the miter, where &cec -m looks at the first output only.
    answer = run(["yosys-abc", "-c", f"read_aiger {aiger}; cone -a -O 0 -R {len(points)}; print_stats; iprove"],
                 work / "abc.log", args.timeout)
    sizes = re.search(r"i/o\s*=\s*(\d+)\s*/\s*(\d+)", answer)
    if not sizes or (int(sizes.group(1)), int(sizes.group(2))) != (len(inputs), len(points)):
        raise ProofError(f"ABC read {sizes.group(0) if sizes else 'no miter'}, not {len(inputs)}/{len(points)}")
    verdict = abc_verdicts(answer, work / "abc.log")[0]
    if verdict != "UNSATISFIABLE":
        print(f"verdict: FAILED, a difference reaches {points[int(verdict.split()[-1])][0]}")
        return 1

    commands = "; ".join(f"read_aiger {aiger}; cone -O {len(points) + k}; iprove" for k in range(len(effects)))
    answer = run(["yosys-abc", "-c", commands], work / "abc_effect.log", args.timeout)
    verdicts = abc_verdicts(answer, work / "abc_effect.log")
    if len(verdicts) != len(effects):
        raise ProofError(f"ABC answered {len(verdicts)} of {len(effects)} effect checks (log {work / 'abc_effect.log'})")
    unchanged = [name for (name, _, _), verdict in zip(effects, verdicts) if verdict == "UNSATISFIABLE"]
    if unchanged:
        print(f"verdict: FAILED, the expectation leaves {unchanged[0]} of the reference as it is, "
              "so the reference holds the change already")
        return 1
    print("verdict: PROVED, the ECO netlist equals the reference except for the expected change")
    return 0


def abc_verdicts(answer, log):
    verdicts = []
    for line in answer.splitlines():
        if line.startswith("UNSATISFIABLE"):
            verdicts.append("UNSATISFIABLE")
        elif re.match(r"SATISFIABLE \(output = \d+\)", line):
            verdicts.append("SATISFIABLE " + re.search(r"= (\d+)", line).group(1))
        elif line.startswith(("UNDECIDED", "SATISFIABLE")):
            raise ProofError(f"ABC gave no verdict: {line.strip()} (log {log})")
    if not verdicts:
        last = re.sub(r"\x1b\[[0-9;]*m", "", answer).strip().splitlines()[-1:]
        raise ProofError(f"ABC gave no verdict: {' '.join(last)} (log {log})")
    return verdicts


def check_output_order(map_path, count):
    positions = {}
    for line in map_path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "output":
            positions[int(fields[1])] = fields[3]
    if [positions.get(k) for k in range(count)] != [f"m{k}" for k in range(count)]:
        raise ProofError(f"the AIGER outputs are not in the order of the miter's ports ({map_path})")


if __name__ == "__main__":
    sys.exit(main())
