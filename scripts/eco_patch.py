#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
FUNCTION = re.compile(r"(x[0-9p]+f?)?_ASAP7_75t_\w+$")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
PLAIN = re.compile(r"\w+$")


def fail(text):
    print(f"eco_patch: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_masters(paths):
    masters = {}
    name = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"block": False, "pins": {}}
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
    return masters


def bare(name):
    return name.strip().lstrip("\\")


class Design:
    def __init__(self, path, masters):
        text = open(path).read()
        start = re.search(r"\bmodule\s+drava\b", text)
        if not start:
            fail(f"{path} has no module drava")
        body = text[start.end():text.find("endmodule", start.start())]
        if re.search(r"^\s*assign\s", body, re.M):
            fail(f"{path} has assign statements, which the patch does not follow")
        self.inputs = set()
        for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    self.inputs.update(f"{name.strip()}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    self.inputs.add(name.strip())
        self.masters = masters
        self.cells = {}
        self.driver = {}
        for master, name, connections in STATEMENT.findall(body):
            if master in ("input", "output", "wire"):
                continue
            if master not in masters:
                fail(f"no LEF for {master} of {bare(name)}")
            pins = {pin: bare(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
            self.cells[bare(name)] = (master, pins)
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (bare(name), pin)

    def direction(self, master, pin):
        return self.masters[master]["pins"].get(pin, "INPUT")

    # flops, clock gates and macros end a cone, their outputs are matched by name
    def boundary(self, name):
        master = self.cells[name][0]
        return self.masters[master]["block"] or "CLK" in self.masters[master]["pins"]

    def registers(self):
        return {name for name, (master, pins) in self.cells.items()
                if "CLK" in self.masters[master]["pins"] and "D" in pins}

    def cell_inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.direction(master, pin) != "OUTPUT"]

    # the logic shape of every net down to boundary cells and ports, blind to names, sizes, flavours and buffers
    # shapes are numbered in a table shared by both designs, so equal numbers mean equal logic
    def shapes(self, table):
        memo = {}
        for start in list(self.driver) + sorted(self.inputs):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                if net in self.inputs:
                    memo[net] = table.setdefault(("port", net), len(table))
                    stack.pop()
                    continue
                if net not in self.driver:
                    memo[net] = table.setdefault(("undriven", net), len(table))
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                if self.boundary(name):
                    memo[net] = table.setdefault(("pin", name, pin), len(table))
                    stack.pop()
                    continue
                waiting = [each for _, each in self.cell_inputs(name) if each not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = FUNCTION.sub("", self.cells[name][0])
                if function in BUFFERS:
                    memo[net] = memo[self.cell_inputs(name)[0][1]]
                else:
                    shape = (function, pin, tuple((each, memo[net_in]) for each, net_in in self.cell_inputs(name)))
                    memo[net] = table.setdefault(shape, len(table))
                stack.pop()
        return memo


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(text):
    if re.search(r"[{}\s]", text):
        fail(f"name {text!r} cannot be braced")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new rtl")
    parser.add_argument("--layout", required=True, help="netlist of the layout to patch")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose next state the change alters")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_masters(args.lef)
    new = Design(args.netlist, masters)
    old = Design(args.layout, masters)
    new_registers = sorted(new.registers() - old.registers())
    gone = sorted(old.registers() - new.registers())
    if gone:
        fail(f"{len(gone)} registers of the layout are not in the new netlist, such as {gone[0]}")
    changed = sorted(name for name in new.registers() & old.registers()
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed):
            fail(f"no register matches {pattern}")

    # nets of the layout that already carry a logic shape of the new netlist, nearest their driver
    table = {}
    old_shapes = old.shapes(table)
    new_shapes = new.shapes(table)
    carrier = {}
    for net, shape in old_shapes.items():
        if net in old.driver and PLAIN.match(net):
            name, _ = old.driver[net]
            if not old.boundary(name) and FUNCTION.sub("", old.cells[name][0]) not in BUFFERS:
                carrier.setdefault(shape, net)

    # fan-in cones of the new and the changed registers, down to registers, ports and nets the layout has
    cone = set()
    leaves = {}
    used = set()
    pending = [new.cells[name][1]["D"] for name in new_registers + changed]
    while pending:
        net = pending.pop()
        if net in used:
            continue
        used.add(net)
        if net in new.inputs:
            leaves[net] = ("port", net)
            continue
        if net not in new.driver:
            fail(f"net {net} of the cones has no driver")
        name, pin = new.driver[net]
        if new.boundary(name):
            if name in new_registers:
                continue
            if name not in old.cells or not old.boundary(name):
                fail(f"{name} drives a cone but is not a register or macro of the layout")
            leaves[net] = ("pin", name, pin)
            continue
        if new_shapes[net] in carrier:
            leaves[net] = ("net", carrier[new_shapes[net]])
            continue
        cone.add(name)
        pending.extend(net_in for _, net_in in new.cell_inputs(name))

    def net_name(net):
        return args.prefix + re.sub(r"\W+", "_", net).strip("_")

    lines = []
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "port":
            lines.append(f"patch_port {tcl(net_name(net))} {tcl(leaf[1])}")
        elif leaf[0] == "pin":
            lines.append(f"patch_leaf {tcl(net_name(net))} {tcl(database_name(leaf[1]))} {leaf[2]}")
        else:
            lines.append(f"patch_reuse {tcl(net_name(net))} {tcl(leaf[1])}")
    for name in new_registers:
        master, pins = new.cells[name]
        lines.append(f"patch_register {tcl(database_name(name))} {master} {tcl(net_name(pins['D']))} "
                     f"{tcl(net_name(pins['QN']))}")
    for name in sorted(cone):
        master, pins = new.cells[name]
        connected = []
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT" and net not in used:
                continue
            connected += [pin, tcl(net_name(net))]
        lines.append(f"patch_cell {tcl(net_name(name))} {master} {{{' '.join(connected)}}}")
    for name in changed:
        lines.append(f"patch_input {tcl(database_name(name))} D {tcl(net_name(new.cells[name][1]['D']))}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    kinds = Counter(leaf[0] for leaf in leaves.values())
    print(f"eco_patch: {len(new_registers)} new registers, {len(changed)} changed registers, {len(cone)} gates, "
          f"leaves {kinds['pin']} register outputs, {kinds['port']} ports, {kinds['net']} nets of the layout")
    masters_used = Counter(new.cells[name][0] for name in cone)
    print("eco_patch: gates " + ", ".join(f"{count} {master}" for master, count in sorted(masters_used.items())))


if __name__ == "__main__":
    main()
