#!/usr/bin/env python3
"""Fan-in cones of the registers that ECO 2 changes"""

import argparse
import hashlib
import json
import random
import subprocess
import sys

sys.setrecursionlimit(100000)

BOUNDARY_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdf", "sg13g2_dllrq", "sg13g2_slgcp", "sg13g2_lgcp",
                     "sg13g2_tie", "sg13g2_IOPad", "RM_IHPSG13", "bondpad")


def is_boundary(cell_type):
    return cell_type.startswith(BOUNDARY_PREFIXES)


def read_functions(liberty):
    """Output functions of the library's cells, as Python expressions"""
    functions = {}
    cell = pin = None
    with open(liberty) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("cell ("):
                cell = text[6:text.index(")")].strip('"')
                functions[cell] = {}
            elif text.startswith("pin (") and cell is not None:
                pin = text[5:text.index(")")].strip('"')
            elif text.startswith("function :") and cell is not None:
                expression = text.split('"')[1]
                functions[cell][pin] = expression
    return functions


def python_expression(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return text


def read_netlist(verilog, libs, json_path):
    reads = " ".join(f"read_liberty -lib {lib};" for lib in libs)
    script = f"{reads} read_verilog {verilog}; hierarchy -top sic_chip; write_json {json_path}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(json_path) as handle:
        design = json.load(handle)
    module = design["modules"]["sic_chip"]
    return module


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise SystemExit(f"cell {name} of type {cell['type']} has no port directions")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    key = (name, pin, index if len(bits) > 1 else None)
                    if directions[pin] == "output":
                        if bit in self.driver:
                            raise SystemExit(f"net bit {bit} has two drivers")
                        self.driver[bit] = key
                    else:
                        self.loads.setdefault(bit, []).append(key)
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and not isinstance(bit, str):
                    self.driver[bit] = ("$port", name, index if len(port["bits"]) > 1 else None)
        self.memo = {}
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                public = not label.startswith(("$", "_"))
                if bit not in self.names or (public and self.names[bit].startswith(("$", "_"))):
                    self.names[bit] = label

    def inputs(self, name):
        cell = self.cells[name]
        pins = []
        for pin in sorted(cell["connections"]):
            if cell["port_directions"][pin] == "input":
                bits = cell["connections"][pin]
                for index, bit in enumerate(bits):
                    pins.append(((pin, index if len(bits) > 1 else None), bit))
        return pins

    def leaf_of(self, bit):
        """Leaf reference of a net bit, or None if a gate drives it"""
        if isinstance(bit, str):
            return ("const", bit)
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven",)
        if driver[0] == "$port":
            return ("port", driver[1], driver[2])
        cell = self.cells[driver[0]]
        if cell["type"].startswith("sg13g2_tie"):
            return ("const", "1" if driver[1] == "L_HI" else "0")
        if is_boundary(cell["type"]):
            return ("pin", driver[0], driver[1], driver[2])
        return None

    def signature(self, bit):
        """Structural hash of the cone that drives a net bit"""
        key = bit if not isinstance(bit, str) else ("c", bit)
        if key in self.memo:
            return self.memo[key]
        leaf = self.leaf_of(bit)
        if leaf is not None:
            text = repr(leaf)
        else:
            name = self.driver[bit][0]
            cell = self.cells[name]
            parts = [cell["type"], self.driver[bit][1]]
            for pin, input_bit in self.inputs(name):
                parts.append(f"{pin}={self.signature(input_bit)}")
            text = "|".join(parts)
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[key] = digest
        return digest

    def simulate(self, bit, functions, values, width):
        """Value of a net bit under random leaf values, bit-parallel"""
        key = bit if not isinstance(bit, str) else ("c", bit)
        if key in values:
            return values[key]
        mask = (1 << width) - 1
        leaf = self.leaf_of(bit)
        if leaf is not None:
            if leaf[0] == "const":
                value = mask if leaf[1] == "1" else 0
            elif leaf[0] == "undriven":
                value = 0
            else:
                seed = hashlib.sha256(repr(leaf).encode()).digest()
                generator = random.Random(seed)
                value = generator.getrandbits(width)
        else:
            name, pin, _ = self.driver[bit]
            cell = self.cells[name]
            expression = functions[cell["type"]][pin]
            scope = {}
            for (input_pin, _), input_bit in self.inputs(name):
                scope[input_pin] = self.simulate(input_bit, functions, values, width)
            value = eval(python_expression(expression), {}, scope) & mask
        values[key] = value
        return value

    def cone(self, bit, cells):
        """Collect the gates of a net bit's cone"""
        if self.leaf_of(bit) is not None:
            return
        name = self.driver[bit][0]
        if name in cells:
            return
        cells.add(name)
        for _, input_bit in self.inputs(name):
            self.cone(input_bit, cells)

    def endpoints(self):
        """Input pins of boundary cells, with the net bit on each"""
        points = {}
        for name, cell in self.cells.items():
            if not is_boundary(cell["type"]):
                continue
            for pin, bit in self.inputs(name):
                points[(name, pin[0], pin[1])] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[("$port", name, index if len(port["bits"]) > 1 else None)] = bit
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    args = parser.parse_args()

    print("Cones: reading the netlists")
    functions = {}
    for lib in args.lib:
        functions.update(read_functions(lib))
    old = Netlist(read_netlist(args.old, args.lib, f"{args.work}/old.json"))
    new = Netlist(read_netlist(args.new, args.lib, f"{args.work}/new.json"))
    old_points = old.endpoints()
    new_points = new.endpoints()
    print(f"Cones: {len(old_points)} endpoints before, {len(new_points)} after")

    # Compare the endpoints, by structure first and then by random patterns
    # Synthesis maps unchanged logic to other gates too, so a difference in
    # structure alone does not make an endpoint changed.
    added = sorted(set(new_points) - set(old_points), key=repr)
    removed = sorted(set(old_points) - set(new_points), key=repr)
    if removed:
        for point in removed:
            print("Cones: endpoint removed", point)
        raise SystemExit("Cones: the patched netlist removes endpoints, which this stage does not handle")
    restructured = []
    changed = []
    old_values = {}
    new_values = {}
    for point in sorted(set(old_points) & set(new_points), key=repr):
        if old.signature(old_points[point]) == new.signature(new_points[point]):
            continue
        restructured.append(point)
        before = old.simulate(old_points[point], functions, old_values, args.patterns)
        after = new.simulate(new_points[point], functions, new_values, args.patterns)
        if before != after:
            changed.append(point)
    print(f"Cones: {len(added)} endpoints added, {len(restructured)} mapped to other gates, "
          f"{len(changed)} of those differ on {args.patterns} random patterns")
    for point in changed:
        print("Cones: changed", point)

    # Collect the copied gates
    new_cells = sorted({point[0] for point in added}, key=str)
    copied = set()
    sizes = []
    for point in sorted(changed + added, key=repr):
        cells = set()
        new.cone(new_points[point], cells)
        sizes.append((point, len(cells), len(cells - copied)))
        copied |= cells
    print(f"Cones: {len(new_cells)} new registers, {len(copied)} gates copied")
    for point, size, own in sizes:
        if point[1] == "CLK":
            continue
        print(f"Cones: cone of {point[0]}/{point[1]}: {size} gates, {own} not in an earlier cone")

    # Gates of release 2.0 that drive only the changed endpoints
    kept = set()
    for point, bit in old_points.items():
        if point not in changed:
            old.cone(bit, kept)
    dead = set()
    for point in changed:
        old.cone(old_points[point], dead)
    dead -= kept
    dead_outputs = set()
    dead_inputs = set()
    for name in dead:
        for pin, bits in old.cells[name]["connections"].items():
            for bit in bits:
                if old.cells[name]["port_directions"][pin] == "output":
                    dead_outputs.add(bit)
                elif not isinstance(bit, str):
                    dead_inputs.add(bit)
    dead_inputs -= dead_outputs

    # Estimate the ECO from this synthesis
    # Cells added are the copied gates and new registers, with one repair
    # cell (a hold or slew buffer, or an antenna diode) allowed for each new
    # register. Nets rerouted are the nets that the copies drive, the
    # existing nets that gain or lose a pin (the leaves that the copies
    # read, the inputs of the gates that die), the nets of the dead gates,
    # which go, and for each new register its
    # clock leaf, its scan input and scan enable, and two repair nets.
    leaves = set()
    for name in copied | set(new_cells):
        for pin, bits in new.cells[name]["connections"].items():
            if new.cells[name]["port_directions"][pin] != "input" or (name in new_cells and pin == "CLK"):
                continue
            leaf = new.leaf_of(bits[0])
            if leaf is not None and leaf[0] == "pin" and leaf[1] not in new_cells:
                leaves.add(leaf)
    estimate = {
        "flops_added": len(new_cells),
        "gates_copied": len(copied),
        "gates_dead": len(dead),
        "leaves_read": len(leaves),
        "dead_inputs": len(dead_inputs),
        "dead_outputs": len(dead_outputs),
        "cells_added": len(copied) + 2 * len(new_cells),
        "nets_rerouted": len(copied) + len(new_cells) + len(leaves) + len(dead_inputs) + len(dead_outputs)
        + 5 * len(new_cells),
    }
    for key, value in estimate.items():
        print(f"Cones: estimate {key} {value}")

    # Write the patch
    def reference(bit):
        leaf = new.leaf_of(bit)
        if leaf is None:
            return {"net": new.names.get(bit, f"bit{bit}"), "bit": bit}
        if leaf[0] == "const":
            return {"const": leaf[1]}
        if leaf[0] == "pin":
            return {"pin": [leaf[1], leaf[2], leaf[3]]}
        raise SystemExit(f"Cones: a copied gate reads {leaf}")

    cells = []
    for name in sorted(copied) + new_cells:
        cell = new.cells[name]
        connections = {}
        for pin, bits in cell["connections"].items():
            if len(bits) != 1:
                raise SystemExit(f"Cones: {name} has a bus pin {pin}")
            bit = bits[0]
            if cell["port_directions"][pin] == "output":
                connections[pin] = {"net": new.names.get(bit, f"bit{bit}"), "bit": bit, "drives": True}
            else:
                connections[pin] = reference(bit)
        cells.append({"name": name, "type": cell["type"], "register": name in new_cells,
                      "connections": connections})
    endpoints = []
    for point in changed:
        endpoints.append({"instance": point[0], "pin": point[1], "source": reference(new_points[point])})
    patch = {"cells": cells, "endpoints": endpoints,
             "cones": [{"endpoint": list(point), "gates": size, "own": own} for point, size, own in sizes],
             "restructured": len(restructured), "patterns": args.patterns, "estimate": estimate}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    print(f"Cones: wrote {args.out}")


if __name__ == "__main__":
    main()
