#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_patch.py  Functional patch between two synthesized netlists
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WORDS = 64
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


class PatchError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            body = block(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            # Registers, clock gates and macros are opaque: their outputs are
            # leaves of the comparison and their inputs are compared
            opaque = bool(re.search(r'\b(ff|latch|clock_gating_integrated_cell|memory|bus)\b', body))
            opaque |= any(direction == "output" and function is None for direction, function in pins.values())
            cells[match.group(1)] = {"pins": pins, "sequential": opaque}
    return cells


def block(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise PatchError("unbalanced braces in a Liberty file")


def compile_function(function):
    expression = function.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if not names:
        value = MASK if function.strip() == "1" else 0
        return [], lambda values: value
    code = compile(expression, "<liberty>", "eval")

    def evaluate(values):
        return eval(code, {"__builtins__": {}}, values) & MASK
    return names, evaluate


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_netlist(netlist, liberties, work):
    output = Path(work) / (Path(netlist).stem + ".json")
    script = "".join(f"read_liberty -lib {path}; " for path in liberties)
    script += f"read_verilog {netlist}; hierarchy -top bru; write_json {output}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise PatchError(f"yosys could not read {netlist}:\n{result.stderr[-2000:]}")
    return json.loads(output.read_text())


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Flat:
    """The netlist flattened as OpenROAD names it: path parts joined by '/',
    brackets escaped."""

    def __init__(self, design, top="bru"):
        self.modules = design["modules"]
        self.parent = {}
        self.cells = {}
        self.ports = {}
        self._flatten(top, "", None)
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, (direction, net) in cell["pins"].items():
                net = self.find(net)
                cell["pins"][pin] = (direction, net)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, net) in list(self.ports.items()):
            net = self.find(net)
            self.ports[port] = (direction, net)
            if direction == "input":
                self.drivers[net] = ("", port)

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, one, two):
        one, two = self.find(one), self.find(two)
        if one == two:
            return
        if isinstance(one, str) and one.startswith("const"):
            one, two = two, one
        self.parent[one] = two

    def _bit(self, prefix, bit):
        if isinstance(bit, str):
            return "const" + bit
        return (prefix, bit)

    def _flatten(self, module_name, prefix, binding):
        module = self.modules[module_name]
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                local = self._bit(prefix, bit)
                if binding is None:
                    label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
                    self.ports[label] = (info["direction"], local)
                else:
                    self.join(local, binding[port][index])
        for cell_name, cell in module["cells"].items():
            path = prefix + escape(cell_name)
            connections = {port: [self._bit(prefix, bit) for bit in bits]
                           for port, bits in cell["connections"].items()}
            if cell["type"] in self.modules and "blackbox" not in self.modules[cell["type"]].get("attributes", {}):
                self._flatten(cell["type"], path + "/", connections)
                continue
            pins = {}
            for port, bits in connections.items():
                direction = cell.get("port_directions", {}).get(port)
                for index, bit in enumerate(bits):
                    label = port if len(bits) == 1 else f"{port}[{index}]"
                    pins[label] = (direction, bit)
            self.cells[path] = {"type": cell["type"], "pins": pins}


# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------

def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


class Simulation:
    """Bit-parallel values of every net, with registers, macros, clock gates
    and input ports as free leaves named the same in both netlists."""

    def __init__(self, flat, library):
        self.flat = flat
        self.library = library
        self.functions = {}
        self.values = {}

    def leaf_key(self, net):
        cell_name, pin = self.flat.drivers.get(net, (None, None))
        if cell_name is None:
            raise PatchError(f"net {net} has no driver")
        if cell_name == "":
            return f"port:{pin}"
        cell_type = self.flat.cells[cell_name]["type"]
        info = self.library.get(cell_type)
        if info is None or info["sequential"]:
            return f"{cell_name}/{pin}"
        return None

    def value(self, net):
        if isinstance(net, str):
            return MASK if net == "const1" else 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if isinstance(current, str):
                self.values[current] = MASK if current == "const1" else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = random_word(key)
                stack.pop()
                continue
            cell_name, pin = self.flat.drivers[current]
            cell = self.flat.cells[cell_name]
            inputs = {name: bit for name, (direction, bit) in cell["pins"].items() if direction == "input"}
            missing = [bit for bit in inputs.values() if bit not in self.values]
            if missing:
                stack.extend(missing)
                continue
            names, evaluate = self.function(cell["type"], pin)
            self.values[current] = evaluate({name: self.values[inputs[name]] for name in names})
            stack.pop()
        return self.values[net]

    def function(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.functions:
            direction, function = self.library[cell_type]["pins"][pin]
            if function is None:
                raise PatchError(f"{cell_type}/{pin} has no function")
            self.functions[key] = compile_function(function)
        return self.functions[key]


def sinks(flat, library):
    """Register, clock gate and macro inputs, and output ports, by name."""
    found = {}
    for cell_name, cell in flat.cells.items():
        info = library.get(cell["type"])
        if info is not None and not info["sequential"]:
            continue
        for pin, (direction, net) in cell["pins"].items():
            if direction == "input":
                found[f"{cell_name}/{pin}"] = net
    for port, (direction, net) in flat.ports.items():
        if direction == "output":
            found[f"port:{port}"] = net
    return found


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

def build_patch(old, new, library, placed):
    old_simulation = Simulation(old, library)
    new_simulation = Simulation(new, library)
    old_sinks = sinks(old, library)
    new_sinks = sinks(new, library)

    changed = []
    for name, net in sorted(new_sinks.items()):
        cell_name = "" if name.startswith("port:") else name.rsplit("/", 1)[0]
        if name.endswith("/CLK") and cell_name:
            if name not in old_sinks or new.drivers.get(net) != old.drivers.get(old_sinks[name]):
                changed.append(name)
            continue
        if name not in old_sinks or new_simulation.value(net) != old_simulation.value(old_sinks[name]):
            changed.append(name)
        elif cell_name and cell_name not in old.cells:
            changed.append(name)
    removed_sinks = sorted(set(old_sinks) - set(new_sinks))

    # Existing nets by value, driven by a cell that the layout still holds
    existing = {}
    for net, (cell_name, pin) in old.drivers.items():
        if cell_name and cell_name not in placed:
            continue
        value = old_simulation.value(net)
        reference = {"port": pin} if cell_name == "" else {"inst": cell_name, "pin": pin}
        if value not in existing or "inst" in existing[value] and cell_name in old.cells \
                and library.get(old.cells[cell_name]["type"], {}).get("sequential"):
            existing[value] = reference
    constants = {0: {"constant": 0}, MASK: {"constant": 1}}

    new_cells = {}
    new_registers = []
    copied = {}

    def resolve(net):
        if isinstance(net, str):
            return {"constant": 1 if net == "const1" else 0}
        value = new_simulation.value(net)
        if value in constants:
            return constants[value]
        cell_name, pin = new.drivers[net]
        if cell_name and cell_name not in old.cells:
            if library.get(new.cells[cell_name]["type"], {}).get("sequential"):
                return {"inst": cell_name, "pin": pin, "new": True}
        elif value in existing:
            return existing[value]
        if net in copied:
            return {"net": copied[net]}
        if cell_name == "":
            raise PatchError(f"input port {pin} has no net in the layout")
        cell = new.cells[cell_name]
        if library.get(cell["type"], {}).get("sequential", True):
            raise PatchError(f"{cell_name} ({cell['type']}) is a register, macro or clock gate "
                             "that the layout lacks")
        instance = f"eco_{len(new_cells)}"
        net_name = f"eco_net_{len(new_cells)}"
        copied[net] = net_name
        connections = {}
        for cell_pin, (direction, bit) in cell["pins"].items():
            connections[cell_pin] = {"net": net_name} if direction == "output" else None
        new_cells[instance] = {"master": cell["type"], "source": cell_name, "connections": connections}
        for cell_pin, (direction, bit) in cell["pins"].items():
            if direction != "output":
                connections[cell_pin] = resolve(bit)
        return {"net": net_name}

    # A new register is clocked like the old registers of the same cell type
    # and clock source
    rewire = []
    for name in changed:
        cell_name, pin = name.rsplit("/", 1) if not name.startswith("port:") else ("", name[5:])
        if cell_name and cell_name not in old.cells:
            if cell_name not in [register["inst"] for register in new_registers]:
                cell = new.cells[cell_name]
                clock_net = cell["pins"].get("CLK", (None, None))[1]
                clock_driver = new.drivers.get(clock_net, ("", ""))[0]
                peers = [other for other, other_cell in old.cells.items()
                         if other_cell["type"] == cell["type"]
                         and old.drivers.get(other_cell["pins"].get("CLK", (None, None))[1], ("",))[0] == clock_driver]
                new_registers.append({"inst": cell_name, "master": cell["type"], "clock_driver": clock_driver,
                                      "clock_peers": sorted(peers), "connections": {}})
            register = next(item for item in new_registers if item["inst"] == cell_name)
            if pin != "CLK":
                register["connections"][pin] = resolve(new_sinks[name])
            continue
        if pin == "CLK":
            raise PatchError(f"{name} is clocked from another source, which the patch does not handle")
        rewire.append({"sink": name, "driver": resolve(new_sinks[name])})

    return {
        "changed_sinks": changed,
        "removed_sinks": removed_sinks,
        "new_registers": new_registers,
        "new_cells": new_cells,
        "rewire": rewire,
    }


def layout_instances(path):
    names = set()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    if not names:
        raise PatchError(f"{path} lists no components")
    return names


# -----------------------------------------------------------------------------
# Tcl
# -----------------------------------------------------------------------------

def tcl_net(reference):
    if "constant" in reference:
        return f"[constant_net {reference['constant']}]"
    if "port" in reference:
        return f"[port_net {{{reference['port']}}}]"
    if "net" in reference:
        return f"[patch_net {reference['net']}]"
    return f"[pin_net {{{reference['inst']}}} {reference['pin']}]"


def write_tcl(patch, path, sources):
    lines = [f"# Generated by scripts/eco_patch.py from {sources[0]} and {sources[1]}", ""]
    for register in patch["new_registers"]:
        peers = " ".join(f"{{{peer}}}" for peer in register["clock_peers"])
        lines.append(f"patch_register {{{register['inst']}}} {{{peers}}}")
    for name, cell in patch["new_cells"].items():
        lines.append(f"patch_gate {name} {cell['master']}")
    for name, cell in patch["new_cells"].items():
        for pin, reference in cell["connections"].items():
            lines.append(f"patch_connect {name} {pin} {tcl_net(reference)}")
    for register in patch["new_registers"]:
        for pin, reference in register["connections"].items():
            lines.append(f"patch_connect {{{register['inst']}}} {pin} {tcl_net(reference)}")
    for item in patch["rewire"]:
        inst, pin = item["sink"].rsplit("/", 1)
        lines.append(f"patch_rewire {{{inst}}} {pin} {tcl_net(item['driver'])}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Find the register, clock gate, macro and port inputs whose "
                                                 "function differs between two netlists, and write the gates "
                                                 "that the layout of the first needs to compute the second.")
    parser.add_argument("old", help="netlist synthesized from the layout's RTL")
    parser.add_argument("new", help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the layout to patch")
    parser.add_argument("--output", required=True, help="patch as JSON")
    parser.add_argument("--tcl", required=True, help="patch as OpenROAD commands")
    arguments = parser.parse_args()

    try:
        library = liberty_cells(arguments.liberty)
        placed = layout_instances(arguments.layout)
        with tempfile.TemporaryDirectory() as work:
            for side in ("old", "new"):
                (Path(work) / side).mkdir()
            old = Flat(read_netlist(arguments.old, arguments.liberty, Path(work) / "old"))
            new = Flat(read_netlist(arguments.new, arguments.liberty, Path(work) / "new"))
        patch = build_patch(old, new, library, placed)
    except PatchError as error:
        sys.exit(f"eco_patch: {error}")
    Path(arguments.output).write_text(json.dumps(patch, indent=2) + "\n")
    write_tcl(patch, arguments.tcl, [arguments.old, arguments.new])
    print(f"eco_patch: {len(patch['changed_sinks'])} changed inputs, {len(patch['new_registers'])} new registers, "
          f"{len(patch['new_cells'])} new gates, {len(patch['rewire'])} inputs rewired")
    for name in patch["changed_sinks"]:
        print(f"  changed {name}")
    for name in patch["removed_sinks"]:
        print(f"  removed {name}")


if __name__ == "__main__":
    main()
