#!/usr/bin/env python3
"""Registers whose fan-in cone differs between two synthesized netlists of brx.

A cone is compared by structure: each net is named by what drives it (a port,
a register or macro output pin, or a combinational cell's type with the names
of its input nets in turn), down to ports, registers and macros. Registers and
macros are matched by instance name, which synthesis keeps. Prints the changed,
added and removed registers and the cells of the new cones, and writes them to
OUT when given. With --cones-json, also writes the new cones of the changed and
added registers in full, for the layout's import of them. Exit 0 with the list,
2 when a netlist or library can't be read or a cone net has no driver.
"""
import argparse
import hashlib
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class CannotRun(Exception):
    pass


def read_liberty(paths, constants=None):
    """cell -> (pin directions, sequential) from Liberty files; tie cells' output values into constants."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth, index = 1, match.end()
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[match.end():index]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins[pin.group(1)] = pin.group(2)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or "memory" in body
            cells[name] = (pins, sequential)
            if constants is not None and "input" not in pins.values():
                for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"?\s*([01])\s*\"?\s*;", body):
                    constants.setdefault(name, {})[pin.group(1)] = int(pin.group(2))
    if not cells:
        raise CannotRun("no cell read from the Liberty files")
    return cells


def read_netlist(path, cells):
    """instances: name -> (cell, {pin: net}); drivers: net -> (instance, pin) or port."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+brx\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise CannotRun(f"{path}: no module brx")
    instances, drivers, inputs = {}, {}, set()
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("wire", "output"):
            continue
        if words[0] == "input":
            inputs.update(bit_names(statement))
            continue
        if words[0] == "assign":
            raise CannotRun(f"{path}: an assign statement, which this comparison does not read: {statement[:80]}")
        match = INSTANCE.match(statement + ";")
        if not match:
            raise CannotRun(f"{path}: statement not parsed: {statement[:80]}")
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell not in cells:
            raise CannotRun(f"{path}: cell {cell} of {name} is in no Liberty file")
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net.strip().lstrip("\\").strip()
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if direction(cells, cell, pin) == "output" and net:
                drivers[net] = (name, pin)
    for net in inputs:
        drivers.setdefault(net, ("port", net))
    return instances, drivers


def direction(cells, cell, pin):
    directions = cells[cell][0]
    return directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin)))


def bit_names(declaration):
    match = re.match(r"input\s*(?:\[(\d+):(\d+)\])?\s*(.+)", declaration, re.S)
    low_high = match.group(1) is not None
    names = [name.strip() for name in match.group(3).split(",")]
    if not low_high:
        return names
    high, low = int(match.group(1)), int(match.group(2))
    return [f"{name}[{bit}]" for name in names for bit in range(min(low, high), max(low, high) + 1)]


def signatures(instances, drivers, cells):
    """net -> structural signature, and the cone cells of each net."""
    memo = {}

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1", "1'h0", "1'h1", ""):
                memo[current] = current
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                memo[current] = "undriven"
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                memo[current] = "port:" + pin
                stack.pop()
                continue
            cell, pins = instances[instance]
            if cells[cell][1]:
                memo[current] = f"reg:{instance}/{pin}"
                stack.pop()
                continue
            sources = [pins[name] for name in sorted(pins) if direction(cells, cell, name) == "input"]
            waiting = [source for source in sources if source not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = cell + "/" + pin + "(" + ",".join(memo[source] for source in sources) + ")"
            memo[current] = "h:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    return signature


def register_cones(instances, drivers, cells):
    signature = signatures(instances, drivers, cells)
    cones = {}
    for name, (cell, pins) in instances.items():
        if not cells[cell][1]:
            continue
        cones[name] = {pin: signature(net) for pin, net in sorted(pins.items()) if direction(cells, cell, pin) == "input"}
    return cones


def cone_cells(register, instances, drivers, cells):
    cell, pins = instances[register]
    stack = [net for pin, net in pins.items() if direction(cells, cell, pin) == "input"]
    found = set()
    while stack:
        driver = drivers.get(stack.pop())
        if not driver or driver[0] == "port" or driver[0] in found:
            continue
        instance = driver[0]
        if cells[instances[instance][0]][1]:
            continue
        found.add(instance)
        driver_cell, driver_pins = instances[instance]
        stack.extend(net for pin, net in driver_pins.items() if direction(cells, driver_cell, pin) == "input")
    return found


def cone_records(registers, old_cones, new_cones, instances, drivers, cells, constants):
    """the new cones of the given registers: registers with their pins, cone cells, and each net's driver."""
    literals = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
    records, cone, nets = [], set(), {}

    def note(net, owner):
        if net in nets:
            return
        if net in literals:
            nets[net] = {"driver": "constant", "value": literals[net]}
            return
        driver = drivers.get(net)
        if driver is None:
            raise CannotRun(f"net {net} in the new cone of {owner} has no driver")
        instance, pin = driver
        if instance == "port":
            nets[net] = {"driver": "port", "port": pin}
            return
        cell = instances[instance][0]
        if cells[cell][1]:
            nets[net] = {"driver": "leaf", "instance": instance, "pin": pin, "master": cell}
        elif pin in constants.get(cell, {}):
            nets[net] = {"driver": "constant", "value": constants[cell][pin]}
        else:
            nets[net] = {"driver": "cell", "instance": instance, "pin": pin}

    for kind, name in registers:
        cell, pins = instances[name]
        record = {"name": name, "kind": kind, "master": cell, "inputs": {}, "outputs": {}}
        for pin, net in sorted(pins.items()):
            if not net:
                continue
            if direction(cells, cell, pin) == "input":
                changed = kind == "added" or new_cones[name].get(pin) != old_cones[name].get(pin)
                record["inputs"][pin] = {"net": net, "changed": changed}
                note(net, name)
            else:
                record["outputs"][pin] = net
        records.append(record)
        for instance in cone_cells(name, instances, drivers, cells):
            instance_cell, instance_pins = instances[instance]
            if instance_cell in constants:
                continue
            cone.add(instance)
            for pin, net in instance_pins.items():
                if net:
                    note(net, name)

    cone_list = []
    for instance in sorted(cone):
        cell, pins = instances[instance]
        cone_list.append({"name": instance, "master": cell,
                          "pins": {pin: {"net": net, "direction": direction(cells, cell, pin)}
                                   for pin, net in sorted(pins.items()) if net}})
    return {"registers": records, "cells": cone_list, "nets": dict(sorted(nets.items()))}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="the released synthesized netlist")
    parser.add_argument("new", help="the synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="a Liberty file (cells and macros)")
    parser.add_argument("--out", help="file for the lists")
    parser.add_argument("--cones-json", help="file for the new cones of the changed and added registers in full")
    args = parser.parse_args()
    constants = {}
    try:
        cells = read_liberty(args.lib, constants)
        old_instances, old_drivers = read_netlist(args.old, cells)
        new_instances, new_drivers = read_netlist(args.new, cells)
        old_cones = register_cones(old_instances, old_drivers, cells)
        new_cones = register_cones(new_instances, new_drivers, cells)
    except CannotRun as error:
        print(f"eco_cones: cannot run: {error}", file=sys.stderr)
        return 2

    changed = sorted(name for name in new_cones if name in old_cones and new_cones[name] != old_cones[name])
    added = sorted(set(new_cones) - set(old_cones))
    removed = sorted(set(old_cones) - set(new_cones))
    cone = set()
    for register in changed + added:
        cone |= cone_cells(register, new_instances, new_drivers, cells)
    if args.cones_json:
        try:
            records = cone_records([("changed", name) for name in changed] + [("added", name) for name in added],
                                   old_cones, new_cones, new_instances, new_drivers, cells, constants)
        except CannotRun as error:
            print(f"eco_cones: cannot run: {error}", file=sys.stderr)
            return 2
        records = {"released": args.old, "patched": args.new, "removed": removed, **records}

    lines = [f"registers and macros compared: {len(old_cones)} released, {len(new_cones)} patched",
             f"changed cones: {len(changed)}", f"added registers: {len(added)}", f"removed registers: {len(removed)}",
             f"cells in the new cones: {len(cone)}"]
    lines += [f"changed {name}" for name in changed] + [f"added {name}" for name in added]
    lines += [f"removed {name}" for name in removed] + [f"cell {name}" for name in sorted(cone)]
    print("\n".join(f"eco_cones: {line}" for line in lines[:5 + min(len(changed) + len(added) + len(removed), 20)]))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    if args.cones_json:
        with open(args.cones_json, "w") as out:
            json.dump(records, out, indent=1)
            out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
