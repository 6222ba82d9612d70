#!/usr/bin/env python3
"""Netlist patch of the clip ECO.

Compares the synthesized netlist of the patched copy with the frozen one and
writes, as Tcl lists for eco/clip.tcl, the cells that the database needs:
the new registers with their fan-in cones, traced back to registers that the
database already has, and the bodies of the new kept modules (the lane clips)
with the cut where each takes over a register's loads.

    netlist_patch.py FROZEN.v PATCHED.v LIBERTY[:LIBERTY...] OUT.tcl [MODULES.v]

MODULES.v, if given, holds bodies mapped on their own for some of the new
kept modules, under the module's plain name (search_lane_clip for
search_lane_clip$...): each replaces the patched netlist's body, with the
same ports.
"""

import re
import sys

TOP = "malambo_chip"
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dll|dlh|slgcp|lgcp)")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}


def read_directions(liberty):
    """Output pins of each cell of the Liberty file."""
    outputs = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            outputs[cell] = set()
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if match and cell and pin and match.group(1) == "output":
            outputs[cell].add(pin)
    return outputs


def split_bits(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [bit.strip() for bit in re.findall(r"\\\S+\s*(?:\[\d+\])?|[^,\s]+", inner) if bit.strip() not in ("", ",")]
    return [expression]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    """Modules of a Yosys netlist: ports, cells and assignments."""
    modules = {}
    module = None
    cell = None
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = re.split(r";\s*\n", text)
    for statement in statements:
        statement = re.sub(r"\(\*.*?\*\)", "", statement).strip()
        if not statement:
            continue
        match = re.match(r"module\s+(\\\S+|\w+)\s*\(", statement)
        if match:
            module = {"name": clean(match.group(1)), "ports": {}, "cells": {}, "assigns": []}
            modules[module["name"]] = module
            continue
        if statement.startswith("endmodule"):
            rest = statement[len("endmodule"):].strip()
            module = None
            if rest:
                match = re.match(r"module\s+(\\\S+|\w+)\s*\(", rest)
                if match:
                    module = {"name": clean(match.group(1)), "ports": {}, "cells": {}, "assigns": []}
                    modules[module["name"]] = module
            continue
        if module is None:
            continue
        match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$", statement)
        if match:
            direction, high, low, name = match.groups()
            width = int(high) - int(low) + 1 if high else 1
            module["ports"][clean(name)] = (direction, width)
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            lhs = split_bits(match.group(1))
            rhs = split_bits(match.group(2))
            if len(lhs) == len(rhs):
                module["assigns"].extend(zip(map(clean, lhs), map(clean, rhs)))
            elif len(lhs) == 1 and re.match(r"\d+'[hbd]", rhs[0]):
                module["assigns"].append((clean(lhs[0]), clean(rhs[0])))
            else:
                raise SystemExit(f"netlist_patch: can't read assignment {statement[:80]}")
            continue
        match = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if match and not statement.startswith(("wire", "reg")):
            kind, name, body = match.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin] = [clean(bit) for bit in split_bits(expression)] if expression.strip() else []
            module["cells"][clean(name)] = (clean(kind), pins)
    return modules


def constant(bit):
    match = re.match(r"1'([hb])([01])$", bit)
    return int(match.group(2)) if match else None


class Top:
    """Drivers and loads of the flat top module's nets."""

    def __init__(self, module, outputs, kept):
        self.cells = module["cells"]
        self.alias = {}
        for lhs, rhs in module["assigns"]:
            self.alias[lhs] = rhs
        self.driver = {}
        self.loads = {}
        for name, (kind, pins) in self.cells.items():
            for pin, bits in pins.items():
                if kind in kept:
                    direction, width = kept[kind]["ports"][pin]
                    for index, bit in enumerate(bits):
                        entry = (name, f"{pin}[{width - 1 - index}]")
                        self.add(direction == "output", self.resolve(bit), entry)
                else:
                    self.add(pin in outputs.get(kind, ()), self.resolve(bits[0]) if bits else None, (name, pin))
        self.ports = {name for name, (direction, width) in module["ports"].items()}

    def add(self, is_output, net, entry):
        if net is None:
            return
        if is_output:
            self.driver[net] = entry
        else:
            self.loads.setdefault(net, []).append(entry)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def main(frozen_path, patched_path, liberty, out_path, modules_path=None):
    outputs = {}
    for path in liberty.split(":"):
        outputs.update(read_directions(path))
    frozen = read_netlist(frozen_path)
    patched = read_netlist(patched_path)
    kept = {name: module for name, module in patched.items() if name != TOP}
    new_modules = [name for name in kept if name not in frozen]
    if modules_path:
        bodies = read_netlist(modules_path)
        replaced = 0
        for name in new_modules:
            body = bodies.get(name.split("$")[0])
            if body is None:
                continue
            if body["ports"] != kept[name]["ports"]:
                raise SystemExit(f"netlist_patch: {modules_path} gives {name} other ports")
            before = len(kept[name]["cells"])
            kept[name]["cells"] = body["cells"]
            kept[name]["assigns"] = body["assigns"]
            replaced += 1
            print(f"netlist_patch: {name}: {len(body['cells'])} gates from {modules_path}, for {before}")
        if not replaced:
            raise SystemExit(f"netlist_patch: {modules_path} matches no new kept module")
    top = Top(patched[TOP], outputs, kept)
    frozen_registers = {name for name, (kind, _) in frozen[TOP]["cells"].items() if SEQUENTIAL.match(kind)}
    registers = {name for name, (kind, _) in patched[TOP]["cells"].items() if SEQUENTIAL.match(kind)}
    new_registers = sorted(registers - frozen_registers)
    print(f"netlist_patch: {len(registers)} registers, {len(new_registers)} new: {new_registers}")
    print(f"netlist_patch: {len(new_modules)} new kept modules")
    if registers - set(new_registers) != frozen_registers & registers:
        raise SystemExit("netlist_patch: register sets disagree")
    removed = sorted(frozen_registers - registers)
    if removed:
        raise SystemExit(f"netlist_patch: registers removed by the patch, not handled: {removed[:5]}")

    gates = {}

    def reference(net):
        """Where a net of the patched top comes from, as the database sees it."""
        value = constant(net)
        if value is not None:
            return ["const", value]
        if net in top.ports and net not in top.driver:
            return ["port", net]
        if net not in top.driver:
            raise SystemExit(f"netlist_patch: net {net} has no driver")
        cell, pin = top.driver[net]
        kind = top.cells[cell][0]
        if kind in kept:
            return ["new", f"{cell}.{pin}"]
        if kind in TIE:
            return ["const", TIE[kind]]
        if SEQUENTIAL.match(kind):
            return ["new", f"{cell}/{pin}"] if cell in new_registers else ["cell", cell, pin]
        # A named cell of the frozen netlist (a pad, a reset bypass) is in the
        # database already; numbered gates are not the same cell in both
        if cell in frozen[TOP]["cells"] and not re.match(r"_\d+_$", cell):
            return ["cell", cell, pin]
        # A gate of a new cone: copy it, with its inputs traced further
        if cell not in gates:
            gates[cell] = None
            pins = {}
            for gate_pin, bits in top.cells[cell][1].items():
                if not bits:
                    continue
                if gate_pin in outputs[kind]:
                    pins[gate_pin] = ["new", f"{cell}/{gate_pin}"]
                else:
                    pins[gate_pin] = reference(top.resolve(bits[0]))
            gates[cell] = [kind, pins]
        return ["new", f"{cell}/{pin}"]

    # New registers and their cones
    register_list = []
    for name in new_registers:
        kind, pins = top.cells[name]
        entry = {}
        for pin, bits in pins.items():
            if not bits:
                continue
            if pin in outputs[kind]:
                entry[pin] = ["new", f"{name}/{pin}"]
            else:
                entry[pin] = reference(top.resolve(bits[0]))
        register_list.append([name, kind, entry])

    # New kept modules: their gates, their inputs traced, their outputs' cuts
    instance_list = []
    cuts = []
    for cell, (kind, pins) in top.cells.items():
        if kind not in new_modules:
            continue
        module = kept[kind]
        inputs = {}
        for pin, bits in pins.items():
            direction, width = module["ports"][pin]
            for index, bit in enumerate(bits):
                port_bit = f"{pin}[{width - 1 - index}]"
                net = top.resolve(bit)
                if direction == "input":
                    inputs[port_bit] = reference(net)
                    continue
                # The output takes the loads of the register behind the
                # matching input, which must then drive nothing else
                source_pin = port_bit.replace("clipped", "sample")
                source_bits = pins["sample"]
                source = top.resolve(source_bits[width - 1 - int(re.search(r"\[(\d+)\]", port_bit).group(1))])
                driver_cell, driver_pin = top.driver[source]
                if not SEQUENTIAL.match(top.cells[driver_cell][0]):
                    raise SystemExit(f"netlist_patch: {cell} {source_pin} is not driven by a register")
                others = [load for load in top.loads.get(source, []) if load[0] != cell]
                if others:
                    raise SystemExit(f"netlist_patch: {driver_cell} also drives {others[:3]}, so its loads can't all move")
                cuts.append([driver_cell, driver_pin, f"{cell}.{port_bit}"])
        body = []
        for gate, (gate_kind, gate_pins) in module["cells"].items():
            connections = {}
            for pin, bits in gate_pins.items():
                bit = bits[0]
                value = constant(bit)
                if value is not None:
                    connections[pin] = ["const", value]
                elif re.match(r"(sample|level|clipped)\[\d+\]$", bit):
                    connections[pin] = ["port", bit]
                else:
                    connections[pin] = ["local", bit]
            body.append([gate, gate_kind, connections])
        aliases = [[lhs, rhs] for lhs, rhs in module["assigns"]]
        instance_list.append([cell, inputs, body, aliases])

    def tcl(value):
        if isinstance(value, dict):
            return "{" + " ".join(f"{key} {tcl(item)}" for key, item in value.items()) + "}"
        if isinstance(value, (list, tuple)):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        return "{" + text + "}" if re.search(r"[\s\[\]$\\{}]", text) else text

    with open(out_path, "w") as out:
        out.write("# Generated by eco/netlist_patch.py from the frozen and patched netlists\n")
        out.write(f"set patch_registers {tcl(register_list)}\n")
        out.write(f"set patch_gates {tcl([[name] + entry for name, entry in gates.items()])}\n")
        out.write(f"set patch_instances {tcl(instance_list)}\n")
        out.write(f"set patch_cuts {tcl(cuts)}\n")
    print(f"netlist_patch: {len(register_list)} registers, {len(gates)} cone gates, "
          f"{len(instance_list)} instances with {sum(len(i[2]) for i in instance_list)} gates, {len(cuts)} cuts")


if __name__ == "__main__":
    main(*sys.argv[1:6])
