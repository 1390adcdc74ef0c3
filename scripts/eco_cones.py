#!/usr/bin/env python3
"""Change list of a functional ECO, from the released and the new synthesized netlist.

End points (register and clock gate inputs, macro inputs, output ports) whose function differs
between the two netlists, or that read a new register, get the fan-in cone of the new netlist,
down to registers, clock gates, macros and ports. The names of registers, clock gates and macros
are shared by both netlists and by the routed database.
"""

import argparse
import gzip
import json
import random
import re
import sys

PATTERNS = 65536


def fail(message):
    print(f"eco cones: FAIL: {message}")
    sys.exit(1)


# liberty: pins, directions and functions of every cell
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|memory)\b\s*[\(:]", body))}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            depth = 1
            pin_end = pin_start
            while depth and pin_end < len(body):
                if body[pin_end] == "{":
                    depth += 1
                elif body[pin_end] == "}":
                    depth -= 1
                pin_end += 1
            pin_body = body[pin_start:pin_end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
            if not direction:
                continue
            if direction.group(1) == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
            elif direction.group(1) == "input":
                cell["inputs"].append(pin.group(1))
        cell["buses"] = {}
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[bus.end():])
            if direction:
                cell["buses"][bus.group(1)] = direction.group(1)
        cells[name] = cell


# a liberty function as a python expression on integers
def compile_function(function, inputs):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", function)
    output = []
    previous_operand = False
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous_operand and operand_start:
            output.append("&")
        if token == "!":
            output.append("~")
            previous_operand = False
        elif token == "'":
            output[-1] = f"(~{output[-1]})"
            previous_operand = True
        elif token in ("*", "&"):
            output.append("&")
            previous_operand = False
        elif token in ("+", "|"):
            output.append("|")
            previous_operand = False
        elif token == "^":
            output.append("^")
            previous_operand = False
        elif token == "(":
            output.append("(")
            previous_operand = False
        elif token == ")":
            output.append(")")
            previous_operand = True
        elif token == "0":
            output.append("0")
            previous_operand = True
        elif token == "1":
            output.append("mask")
            previous_operand = True
        else:
            if token not in inputs:
                raise ValueError(f"function {function!r} names {token}, which is no input")
            output.append(f"v[{token!r}]")
            previous_operand = True
    return eval("lambda v, mask: (" + " ".join(output) + ") & mask")


# structural verilog of one flat module: ports, and instances with named pin connections
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = [int(x) for x in re.findall(r"\d+", width)]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"\bassign\b", text):
        fail(f"{path} has assign statements, which this reader does not take")
    instances = {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for master, name, body in re.findall(r"\n\s*([A-Za-z_][\w]*)\s+" + identifier + r"\s*\((.*?)\)\s*;", text, flags=re.S):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = {"master": master, "pins": pins}
    return ports, instances


def is_output(cell, pin):
    if pin in cell["outputs"]:
        return True
    bus = pin.split("[")[0]
    if pin != bus and cell["buses"].get(bus) == "output":
        return True
    if pin not in cell["inputs"] and cell["buses"].get(bus) != "input":
        raise ValueError(f"pin {pin} is in no library")
    return False


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, instance in self.instances.items():
            cell = cells.get(instance["master"])
            if cell is None:
                fail(f"{path}: {name} is a {instance['master']}, which no library describes")
            for pin, net in instance["pins"].items():
                if is_output(cell, pin):
                    if net in self.driver:
                        fail(f"{path}: {net} has several drivers")
                    self.driver[net] = ("pin", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.cells = cells

    def is_leaf_instance(self, name):
        cell = self.cells[self.instances[name]["master"]]
        if cell["sequential"] or cell["buses"]:
            return True
        return any(function is None for function in cell["outputs"].values())

    # end points: every input of a leaf instance, and every output port
    def end_points(self):
        points = {}
        for name, instance in self.instances.items():
            if not self.is_leaf_instance(name):
                continue
            for pin, net in instance["pins"].items():
                if not is_output(self.cells[instance["master"]], pin):
                    points[f"{name}/{pin}"] = net
        for name, direction in self.ports.items():
            if direction == "output":
                points[name] = name
        return points

    # values of every net over random patterns, leaves keyed by name, and whether a net reads a new leaf
    def simulate(self, leaf_value, new_leaves, mask):
        values = {}
        fresh = {}
        functions = {}
        order = []
        state = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'h0"):
                    values[current] = 0
                    fresh[current] = False
                    stack.pop()
                    continue
                if current in ("1'b1", "1'h1"):
                    values[current] = mask
                    fresh[current] = False
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    fail(f"{self.path}: {current} has no driver")
                if driver[0] == "port":
                    values[current] = leaf_value(driver[1])
                    fresh[current] = driver[1] in new_leaves
                    stack.pop()
                    continue
                _, name, pin = driver
                instance = self.instances[name]
                if self.is_leaf_instance(name):
                    key = f"{name}/{pin}"
                    values[current] = leaf_value(key)
                    fresh[current] = name in new_leaves
                    stack.pop()
                    continue
                inputs = [instance["pins"][input_pin] for input_pin in self.cells[instance["master"]]["inputs"] if input_pin in instance["pins"]]
                missing = [net for net in inputs if net not in values]
                if missing:
                    if state.get(current) == "open":
                        fail(f"{self.path}: combinational loop through {current}")
                    state[current] = "open"
                    stack.extend(missing)
                    continue
                master = instance["master"]
                cell = self.cells[master]
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(cell["outputs"][pin], cell["inputs"])
                arguments = {input_pin: values[instance["pins"][input_pin]] for input_pin in cell["inputs"] if input_pin in instance["pins"]}
                if len(arguments) != len(cell["inputs"]):
                    fail(f"{self.path}: {name} leaves an input open")
                values[current] = functions[key](arguments, mask)
                fresh[current] = any(fresh[instance["pins"][input_pin]] for input_pin in cell["inputs"])
                stack.pop()

        return values, fresh, visit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)

    # leaves: registers, clock gates and macros by instance name, ports by name
    old_leaves = {name for name in old.instances if old.is_leaf_instance(name)}
    new_leaves = {name for name in new.instances if new.is_leaf_instance(name)}
    removed = sorted(old_leaves - new_leaves)
    if removed:
        fail(f"{len(removed)} registers, clock gates or macros of the released netlist are gone, such as {removed[:5]}")
    added = sorted(new_leaves - old_leaves)
    for name in added:
        cell = cells[new.instances[name]["master"]]
        if not re.match(r"DFFHQN", new.instances[name]["master"]):
            fail(f"the new {name} is a {new.instances[name]['master']}; only new flip-flops are taken")
    for name in sorted(old_leaves):
        old_base = re.sub(r"_ASAP7_75t_\w+$", "", old.instances[name]["master"])
        new_base = re.sub(r"_ASAP7_75t_\w+$", "", new.instances[name]["master"])
        if re.sub(r"x\d+$", "", old_base) != re.sub(r"x\d+$", "", new_base):
            fail(f"{name} is a {old.instances[name]['master']} in the released netlist and a {new.instances[name]['master']} in the new one")
    for name, direction in new.ports.items():
        if old.ports.get(name) != direction:
            fail(f"port {name} differs between the netlists")

    random.seed(arguments.seed)
    mask = (1 << PATTERNS) - 1
    leaf_values = {}

    def leaf_value(key):
        if key not in leaf_values:
            leaf_values[key] = random.getrandbits(PATTERNS)
        return leaf_values[key]

    old_values, _, old_visit = old.simulate(leaf_value, set(), mask)
    new_values, new_fresh, new_visit = new.simulate(leaf_value, set(added), mask)

    old_points = old.end_points()
    new_points = new.end_points()
    changed = []
    reasons = {}
    for point, net in sorted(new_points.items()):
        name = point.split("/")[0]
        if name in added:
            continue
        pin = point.split("/")[1] if "/" in point else None
        if point not in old_points:
            fail(f"end point {point} is new on an existing instance")
        if pin in ("CLK",) or (name in new.instances and cells[new.instances[name]["master"]]["sequential"] and pin == "CLK"):
            old_driver = old.driver.get(old_points[point])
            new_driver = new.driver.get(net)
            if old_driver != new_driver:
                fail(f"the clock of {name} changed from {old_driver} to {new_driver}")
            continue
        new_visit(net)
        old_visit(old_points[point])
        if new_fresh[net]:
            changed.append(point)
            reasons[point] = "reads a new register"
        elif new_values[net] != old_values[old_points[point]]:
            changed.append(point)
            reasons[point] = "function differs"

    # cones of the changed end points and of the new registers' data inputs
    cone_cells = set()
    nets = {}

    def net_key(net):
        driver = new.driver[net]
        if driver[0] == "port":
            nets[driver[1]] = {"kind": "port", "port": driver[1]}
            return driver[1]
        _, name, pin = driver
        if new.is_leaf_instance(name):
            if name in added:
                key = f"eco_net_{net}"
                nets[key] = {"kind": "new"}
                return key
            key = f"{name}/{pin}"
            nets[key] = {"kind": "pin", "inst": name, "pin": pin}
            return key
        key = f"eco_net_{net}"
        nets[key] = {"kind": "new"}
        if name not in cone_cells:
            cone_cells.add(name)
            master = new.instances[name]["master"]
            for input_pin in cells[master]["inputs"]:
                pending.append(new.instances[name]["pins"][input_pin])
        return key

    pending = []
    end_points = []
    for point in changed:
        net = new_points[point]
        if net in ("1'b0", "1'b1"):
            fail(f"{point} is tied to a constant in the new netlist")
        key = net_key(net)
        if "/" in point:
            name, pin = point.split("/")
            end_points.append({"inst": name, "pin": pin, "net": key})
        else:
            end_points.append({"port": point, "net": key})

    registers = []
    for name in added:
        instance = new.instances[name]
        clock_net = instance["pins"]["CLK"]
        clock_driver = new.driver.get(clock_net)
        if clock_driver is None:
            fail(f"the clock of {name} has no driver")
        if clock_driver[0] == "port":
            clock = {"kind": "port", "port": clock_driver[1]}
        else:
            if clock_driver[1] in added or not cells[new.instances[clock_driver[1]]["master"]]["sequential"]:
                fail(f"the clock of {name} comes from {clock_driver[1]}, which is no existing clock gate")
            clock = {"kind": "pin", "inst": clock_driver[1], "pin": clock_driver[2]}
        data_net = instance["pins"]["D"]
        if data_net in ("1'b0", "1'b1"):
            fail(f"{name} has a constant data input")
        registers.append({"name": name, "master": instance["master"], "clock": clock,
                          "pins": {"D": net_key(data_net), "QN": net_key_new_register(name, instance, nets)}})

    while pending:
        net = pending.pop()
        if net in ("1'b0", "1'b1"):
            fail(f"a cone reads the constant {net}, which the change list can't carry")
        net_key(net)

    cone_list = []
    for name in sorted(cone_cells):
        instance = new.instances[name]
        pins = {}
        for pin, net in instance["pins"].items():
            if pin in cells[instance["master"]]["outputs"]:
                pins[pin] = f"eco_net_{net}"
                nets.setdefault(f"eco_net_{net}", {"kind": "new"})
            else:
                pins[pin] = net_key(net)
        cone_list.append({"name": f"eco_{name}", "master": instance["master"], "pins": pins})
    while pending:
        net_key(pending.pop())
    if any(cell["name"][4:] not in cone_cells for cell in cone_list) or len(cone_list) != len(cone_cells):
        fail("the cone grew while it was written")

    # every new net must have exactly one driver among the new cells and registers
    driven = {}
    for cell in cone_list:
        for pin, key in cell["pins"].items():
            if pin in cells[cell["master"]]["outputs"]:
                driven[key] = cell["name"]
    for register in registers:
        driven[register["pins"]["QN"]] = register["name"]
    for key, source in nets.items():
        if source["kind"] == "new" and key not in driven:
            fail(f"new net {key} has no driver")

    changes = {"nets": dict(sorted(nets.items())), "cells": cone_list, "registers": registers,
               "endpoints": end_points, "changed": changed}
    with open(arguments.out, "w") as handle:
        json.dump(changes, handle, indent=1)
        handle.write("\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"released netlist {arguments.old}: {len(old.instances)} cells, {len(old_leaves)} registers, clock gates and macros\n")
        handle.write(f"new netlist {arguments.new}: {len(new.instances)} cells, {len(new_leaves)} registers, clock gates and macros\n")
        handle.write(f"patterns {PATTERNS}, seed {arguments.seed}\n")
        handle.write(f"new registers {len(added)}\n")
        for name in added:
            handle.write(f"  new {name}\n")
        handle.write(f"changed end points {len(changed)}\n")
        for point in changed:
            handle.write(f"  changed {point} ({reasons[point]})\n")
        handle.write(f"cone cells {len(cone_list)}, nets {len(nets)}\n")
        counts = {}
        for cell in cone_list:
            counts[cell["master"]] = counts.get(cell["master"], 0) + 1
        for master in sorted(counts):
            handle.write(f"  {master} {counts[master]}\n")
    print(f"eco cones: {len(added)} new registers, {len(changed)} changed end points, {len(cone_list)} cone cells")


def net_key_new_register(name, instance, nets):
    key = f"eco_net_{instance['pins']['QN']}"
    nets[key] = {"kind": "new"}
    return key


if __name__ == "__main__":
    main()
