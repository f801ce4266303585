#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ungated_flops.py  Flip-flops clocked without a clock gate
# -----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import defaultdict


DESIGN_TOP = "bru"


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|\\\n|[(){};:,]|[^\s(){};:,"]+', re.S)


def parse_liberty_groups(text):
    root = {"type": "library", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    pending = []
    for token in LIBERTY_TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        if token == "{":
            name, _, args = parse_head(pending)
            group = {"type": name, "args": args, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            if len(stack) == 1:
                raise CheckError("unbalanced braces in Liberty")
            stack.pop()
            pending = []
        elif token == ";":
            name, sep, value = parse_head(pending)
            if name and sep == ":":
                stack[-1]["attrs"][name] = value
            pending = []
        else:
            pending.append(token)
    if len(stack) != 1:
        raise CheckError("Liberty ends inside a group")
    return root


def parse_head(tokens):
    if not tokens:
        return "", "", ""
    if len(tokens) > 1 and tokens[1] == ":":
        return tokens[0], ":", " ".join(token.strip('"') for token in tokens[2:])
    if len(tokens) > 1 and tokens[1] == "(":
        inner = tokens[2:-1] if tokens[-1] == ")" else tokens[2:]
        return tokens[0], "(", "".join(token.strip('"') for token in inner)
    return tokens[0], "", ""


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            library = parse_liberty_groups(stream.read())
        for library_group in library["groups"]:
            for group in library_group["groups"]:
                if group["type"] == "cell":
                    cells[group["args"]] = describe_cell(group)
    if not cells:
        raise CheckError("no cell found in the Liberty files")
    return cells


def describe_cell(group):
    cell = {"inputs": set(), "outputs": set(), "function": {}, "clock": None,
            "gate": "clock_gating_integrated_cell" in group["attrs"], "enables": set()}
    for child in group["groups"]:
        if child["type"] in ("pin", "bus"):
            direction = child["attrs"].get("direction", "")
            if direction == "input":
                cell["inputs"].add(child["args"])
            elif direction == "output":
                cell["outputs"].add(child["args"])
            if "function" in child["attrs"]:
                cell["function"][child["args"]] = child["attrs"]["function"].replace(" ", "")
            if child["attrs"].get("clock_gate_enable_pin") == "true":
                cell["enables"].add(child["args"])
            if child["attrs"].get("clock_gate_test_pin") == "true":
                cell["enables"].add(child["args"])
        elif child["type"] == "ff":
            cell["clock"] = child["attrs"].get("clocked_on", "").strip("()!")
    return cell


def single_input_kind(cell):
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    source = next(iter(cell["inputs"]))
    function = re.sub(r"[()\s]", "", cell["function"].get(next(iter(cell["outputs"])), ""))
    if function == source:
        return "buffer"
    if function in (f"!{source}", f"{source}'"):
        return "inverter"
    return None


# -----------------------------------------------------------------------------
# Gate-level Verilog
# -----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Tokens:
    def __init__(self, text):
        self.items = []
        line = 1
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "other":
                raise CheckError(f"line {line}: unexpected character {value!r}")
            if kind != "skip":
                if kind == "escaped":
                    value = value[1:]
                    kind = "word"
                self.items.append((kind, value, line))
            line += value.count("\n")
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][2]

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise CheckError("netlist ends early")
        kind, value, line = self.items[self.position]
        if expected is not None and value != expected:
            raise CheckError(f"line {line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def take_word(self):
        kind, value, line = self.items[self.position]
        if kind != "word":
            raise CheckError(f"line {line}: expected a name, found {value!r}")
        self.position += 1
        return value


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [("const", bit) for bit in format(int(text), "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    bits = bits.replace("?", "z")
    pad = bits[0] if bits[0] in "xz" else "0"
    bits = (pad * width + bits)[-width:]
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.aliases = []
        self.instances = []

    def net_bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        high, low = span
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


def parse_range(tokens):
    tokens.take("[")
    high = int(tokens.take())
    low = high
    if tokens.peek() == ":":
        tokens.take(":")
        low = int(tokens.take())
    tokens.take("]")
    return high, low


def parse_expression(tokens, module):
    value = tokens.peek()
    if value == "{":
        tokens.take("{")
        if tokens.items[tokens.position][0] == "number" and tokens.items[tokens.position + 1][1] == "{":
            count = int(tokens.take())
            inner = parse_expression(tokens, module)
            tokens.take("}")
            return inner * count
        bits = []
        while True:
            bits.extend(parse_expression(tokens, module))
            if tokens.peek() == ",":
                tokens.take(",")
                continue
            tokens.take("}")
            return bits
    kind = tokens.items[tokens.position][0]
    if kind == "number":
        return constant_bits(tokens.take())
    name = tokens.take_word()
    if tokens.peek() != "[":
        return module.net_bits(name)
    high, low = parse_range(tokens)
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def parse_module(tokens):
    module = Module(tokens.take_word())
    if tokens.peek() == "#":
        raise CheckError(f"line {tokens.line()}: module {module.name} has parameters")
    if tokens.peek() == "(":
        tokens.take("(")
        while tokens.peek() != ")":
            word = tokens.take_word()
            if word in DECLARATIONS:
                raise CheckError(f"line {tokens.line()}: ANSI port list in {module.name}")
            module.ports.append(word)
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
    tokens.take(";")

    while True:
        word = tokens.take()
        if word == "endmodule":
            return module
        if word in DECLARATIONS:
            parse_declaration(tokens, module, word)
        elif word == "assign":
            parse_assign(tokens, module)
        elif re.fullmatch(r"[A-Za-z_].*", word) and word not in ("always", "initial", "function", "task", "generate"):
            parse_instance(tokens, module, word)
        else:
            raise CheckError(f"line {tokens.line()}: cannot read statement starting with {word!r}")


def parse_declaration(tokens, module, keyword):
    if tokens.peek() == "signed":
        tokens.take()
    span = parse_range(tokens) if tokens.peek() == "[" else None
    while True:
        name = tokens.take_word()
        if span is not None:
            module.ranges[name] = span
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword
        if keyword in ("supply0", "supply1"):
            module.aliases.append((module.net_bits(name), [("const", keyword[-1])]))
        if tokens.peek() == "=":
            tokens.take("=")
            module.aliases.append((module.net_bits(name), parse_expression(tokens, module)))
        if tokens.peek() == ",":
            tokens.take(",")
            continue
        tokens.take(";")
        return


def parse_assign(tokens, module):
    while True:
        left = parse_expression(tokens, module)
        tokens.take("=")
        right = parse_expression(tokens, module)
        if tokens.peek() not in (",", ";"):
            raise CheckError(f"line {tokens.line()}: assignment is not a plain connection")
        module.aliases.append((left, right))
        if tokens.take() == ";":
            return


def parse_instance(tokens, module, cell_type):
    if tokens.peek() == "#":
        tokens.take("#")
        depth = 0
        while True:
            token = tokens.take()
            depth += {"(": 1, ")": -1}.get(token, 0)
            if depth == 0:
                break
    name = tokens.take_word()
    if tokens.peek() == "[":
        raise CheckError(f"line {tokens.line()}: instance array {name}")
    tokens.take("(")
    pins = {}
    while tokens.peek() != ")":
        if tokens.peek() != ".":
            raise CheckError(f"line {tokens.line()}: {name} is connected by position")
        tokens.take(".")
        pin = tokens.take_word()
        tokens.take("(")
        pins[pin] = [] if tokens.peek() == ")" else parse_expression(tokens, module)
        tokens.take(")")
        if tokens.peek() == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    module.instances.append((cell_type, name, pins))


def read_netlist(path):
    with open(path) as stream:
        tokens = Tokens(stream.read())
    modules = {}
    while tokens.peek() is not None:
        word = tokens.take()
        if word != "module":
            raise CheckError(f"line {tokens.line()}: expected 'module', found {word!r}")
        module = parse_module(tokens)
        modules[module.name] = module
    if not modules:
        raise CheckError("no module in the netlist")
    return modules


# -----------------------------------------------------------------------------
# Flattened connectivity
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, top, cells):
        self.parent = {}
        self.leaves = []
        self.port_bits = {}
        self.cells = cells
        self.modules = modules
        top_module = modules[top]
        for port in top_module.ports:
            for bit in top_module.net_bits(port):
                self.port_bits[self.find(("", bit))] = (port, bit[1], top_module.directions.get(port))
        self.expand(top_module, "")
        self.port_bits = {self.find(key): value for key, value in self.port_bits.items()}
        self.drivers = {}
        for leaf in self.leaves:
            cell_type, name, pins = leaf
            for pin in self.cells[cell_type]["outputs"]:
                for bit in pins.get(pin, []):
                    self.drivers.setdefault(self.find(bit), (leaf, pin))

    def find(self, key):
        if key[0] == "const" or key[1][0] == "const":
            return ("const", key[1] if key[0] == "const" else key[1][1])
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first[0] == "const":
            first, second = second, first
        if first[0] != "const":
            self.parent[first] = second

    def expand(self, module, path):
        for left, right in module.aliases:
            if len(left) != len(right):
                right = ([("const", "0")] * len(left) + right)[-len(left):]
            for left_bit, right_bit in zip(left, right):
                self.join((path, left_bit), (path, right_bit))
        for cell_type, name, pins in module.instances:
            full_name = f"{path}{name}"
            if cell_type in self.modules:
                child = self.modules[cell_type]
                for pin, bits in pins.items():
                    child_bits = child.net_bits(pin)
                    if len(bits) != len(child_bits):
                        bits = ([("const", "z")] * len(child_bits) + bits)[-len(child_bits):]
                    for child_bit, bit in zip(child_bits, bits):
                        self.join((full_name + ".", child_bit), (path, bit))
                self.expand(child, full_name + ".")
            elif cell_type in self.cells:
                self.leaves.append((cell_type, full_name, {pin: [(path, bit) for bit in bits]
                                                            for pin, bits in pins.items()}))
            else:
                raise CheckError(f"cell {cell_type} ({full_name}) is neither a module nor in Liberty")


def pin_root(design, leaf, pin):
    bits = leaf[2].get(pin, [])
    if len(bits) != 1:
        raise CheckError(f"{leaf[1]}: pin {pin} has {len(bits)} connections")
    return design.find(bits[0])


def trace_clock(design, root):
    seen = set()
    while root not in seen:
        seen.add(root)
        if root[0] == "const":
            return ("constant", root[1], None)
        if root not in design.drivers and design.port_bits.get(root, ("", None, ""))[2] == "input":
            return ("port", design.port_bits[root][0], None)
        if root not in design.drivers:
            return ("undriven", None, None)
        leaf, pin = design.drivers[root]
        cell = design.cells[leaf[0]]
        if cell["gate"]:
            return ("gate", leaf[1], leaf)
        if single_input_kind(cell) is None:
            return ("logic", leaf[1], leaf)
        root = pin_root(design, leaf, next(iter(cell["inputs"])))
    return ("loop", None, None)


def gate_held_open(design, leaf):
    cell = design.cells[leaf[0]]
    return any(pin_root(design, leaf, pin) == ("const", "1") for pin in cell["enables"] if leaf[2].get(pin))


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def unit_of(name, depth):
    parts = re.split(r"[./]", name)
    if len(parts) <= depth:
        return "(top)" if len(parts) == 1 else ".".join(parts[:-1])
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description="Count the flip-flops whose clock comes from the clock pin "
                                                 "through buffers and inverters only.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, required=True, help="most ungated flip-flops allowed")
    parser.add_argument("--clock", default="clk_i")
    parser.add_argument("--top")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file (repeatable); default: the kit's typical standard cells and SRAMs")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels in a unit name")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "")
    liberty = args.liberty or (
        glob.glob(f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
        + sorted(glob.glob(f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib")))

    try:
        if not liberty:
            raise CheckError("no Liberty file (is PDK_ROOT set?)")
        cells = read_liberty(liberty)
        modules = read_netlist(args.netlist)
        instantiated = {cell_type for module in modules.values() for cell_type, _, _ in module.instances}
        tops = [args.top] if args.top else [name for name in modules if name not in instantiated]
        if len(tops) > 1 and DESIGN_TOP in tops:
            tops = [DESIGN_TOP]
        if len(tops) != 1 or tops[0] not in modules:
            raise CheckError(f"cannot tell the top module (candidates: {', '.join(tops) or 'none'})")
        design = Design(modules, tops[0], cells)

        flops = [leaf for leaf in design.leaves if cells[leaf[0]]["clock"]]
        if not flops:
            raise CheckError("the netlist has no flip-flop")
        ungated = []
        gated = 0
        strange = []
        for leaf in flops:
            kind, source, gate = trace_clock(design, pin_root(design, leaf, cells[leaf[0]]["clock"]))
            if kind == "gate" and not gate_held_open(design, gate):
                gated += 1
            elif kind == "gate":
                ungated.append((leaf[1], f"gate {source} held open"))
            elif kind == "port" and source == args.clock:
                ungated.append((leaf[1], ""))
            else:
                strange.append(f"{leaf[1]} ({kind} {source or ''})".replace(" )", ")"))
    except (CheckError, OSError) as error:
        print(f"ungated_flops: cannot run: {error}", file=sys.stderr)
        return 2

    print(f"Netlist           {args.netlist} (top {tops[0]})")
    print(f"Flip-flops        {len(flops):6d}")
    print(f"Behind a gate     {gated:6d}")
    print(f"Ungated           {len(ungated):6d}   limit {args.limit}")

    groups = defaultdict(list)
    for name, note in ungated:
        groups[unit_of(name, args.depth)].append(name + (f" ({note})" if note else ""))
    for unit in sorted(groups):
        print(f"\n{unit}  {len(groups[unit])}")
        for name in sorted(groups[unit]):
            print(f"    {name}")

    if strange:
        print(f"\nungated_flops: FAIL: {len(strange)} flip-flops have a clock that is neither "
              f"{args.clock} nor a clock gate, first: {', '.join(strange[:5])}")
        return 1
    if len(ungated) > args.limit:
        print(f"\nungated_flops: FAIL: {len(ungated)} ungated flip-flops, limit {args.limit}")
        return 1
    print(f"\nungated_flops: PASS: {len(ungated)} ungated flip-flops, limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
