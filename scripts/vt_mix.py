#!/usr/bin/env python3
import glob
import os
import re
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

from kit_liberty import LIBERTY, cell_library_paths, read_liberty

STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
NOT_LOGIC = re.compile(r"(FILLER|DECAP|TAPCELL)\w*$")
CLOCK_NAME = re.compile(r"(clkbuf|clkload|clknet)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
PUNCTUATION = set("()[]{},;.:=")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")


class NetlistError(Exception):
    pass


def fail(text):
    print(f"vt_mix: FAIL {text}")
    sys.exit(1)


# the threshold voltages named in the text, and every macro library of the kit
def liberty_files(text):
    paths = []
    for vt in sorted(set(re.findall(r"_ASAP7_75t_(SL|R|L)\b", text))):
        paths += cell_library_paths(vt)
    paths += [path for path in sorted(glob.glob(os.path.join(LIBERTY, "*.lib")))
              if not os.path.basename(path).startswith("asap7sc7p5t_")]
    for path in paths:
        if not os.path.exists(path):
            fail(f"liberty file {path} is missing")
    return paths


# structural verilog of one flat module
class Netlist:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        if "//" in text or "/*" in text:
            self.tokens = [token for token in self.tokens if not token.startswith(("//", "/*"))]
        self.text = text
        self.index = 0
        self.vectors = {}
        self.outputs = []
        self.aliases = []
        self.instances = []
        self.parse()

    def line_of(self, index):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.group().startswith(("//", "/*")):
                continue
            if index == 0:
                position = match.start()
                break
            index -= 1
        else:
            position = len(self.text)
        return self.text.count("\n", 0, position) + 1

    def error(self, text):
        index = min(self.index, len(self.tokens) - 1)
        raise NetlistError(f"line {self.line_of(index)}: {text}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        if expected is not None and token != expected:
            self.error(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if token[0].isalpha() or token[0] == "_":
            return token
        self.index -= 1
        self.error(f"expected a name, found '{token}'")

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.index -= 1
            self.error(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def bits(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.bits()
            while self.peek() == ",":
                self.take(",")
                bits += self.bits()
            self.take("}")
            return bits
        if token is not None and "'" in token and token[0].isdigit():
            self.take()
            return [None] * int(token.split("'")[0])
        name = self.name()
        if self.peek() == "[":
            return [f"{name}[{index}]" for index in self.range()]
        if name in self.vectors:
            return [f"{name}[{index}]" for index in self.vectors[name]]
        return [name]

    def declaration(self, kind):
        indices = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if indices is not None:
                self.vectors[name] = indices
            if kind in ("output", "inout"):
                self.outputs += [f"{name}[{index}]" for index in indices] if indices is not None else [name]
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, master):
        name = self.name()
        if self.peek() != "(":
            self.error(f"'{master} {name}' is not an instance")
        self.take("(")
        tokens = self.tokens
        last = len(tokens) - 5
        index = self.index
        pins = []
        while index >= len(tokens) or tokens[index] != ")":
            # one scalar net, most connections, without the general parser
            net = tokens[index + 3] if index < last else "("
            if net[0] == "\\":
                net = net[1:]
            if ((net[0].isalpha() or net[0] == "_") and tokens[index] == "." and tokens[index + 2] == "("
                    and tokens[index + 4] == ")" and net not in self.vectors and SIMPLE_NAME.match(tokens[index + 1])):
                pins.append((tokens[index + 1], [net]))
                index += 5
            else:
                self.index = index
                self.take(".")
                pin = self.name()
                self.take("(")
                bits = [] if self.peek() == ")" else self.bits()
                self.take(")")
                pins.append((pin, bits))
                index = self.index
            if tokens[index] == ",":
                index += 1
        self.index = index
        self.take(")")
        self.take(";")
        self.instances.append((name, master, pins))

    def parse(self):
        modules = 0
        ended = False
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                modules += 1
                if modules > 1:
                    self.error("a second module, the netlist must be flat")
                self.name()
                if self.peek() == "(":
                    self.take("(")
                    while self.peek() != ")":
                        self.name()
                        if self.peek() == ",":
                            self.take(",")
                    self.take(")")
                self.take(";")
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.bits()
                self.take("=")
                right = self.bits()
                self.take(";")
                if len(left) != len(right):
                    self.error("assign of unequal widths")
                self.aliases += [(a, b) for a, b in zip(left, right) if a is not None and b is not None]
            elif token == "endmodule":
                ended = True
            elif token[0] not in PUNCTUATION and "'" not in token and not token[0].isdigit():
                self.index -= 1
                self.instance(self.name())
            else:
                self.index -= 1
                self.error(f"cannot parse '{token}'")
        if modules != 1 or not ended:
            raise NetlistError("no module, or no endmodule")


def unit_of(name):
    parts = re.sub(r"\[[0-9]+\]", "", name).split(".")[:-1]
    parts = [part for part in parts if not part.startswith("g_")]
    return ".".join(parts) if parts else "top"


def main():
    if len(sys.argv) != 2:
        fail("usage: vt_mix.py NETLIST.v")
    path = sys.argv[1]
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # liberty read by three workers while the netlist is parsed
    with ProcessPoolExecutor(max_workers=3) as pool:
        libraries = [pool.submit(read_liberty, file) for file in liberty_files(text)]
        try:
            netlist = Netlist(text)
        except NetlistError as error:
            fail(f"{path} {error}")
        cells = {}
        for library in libraries:
            cells.update(library.result())

    # nets joined by assign
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        a, b = root(left), root(right)
        if a != b:
            parent[a] = b

    # connectivity
    skipped = Counter()
    names, masters, inputs, outputs = [], [], [], []
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, master, pins in netlist.instances:
        if NOT_LOGIC.match(master):
            skipped[master] += 1
            continue
        if master not in cells:
            fail(f"{path}: master {master} of {name} is in no liberty file read")
        model = cells[master]
        index = len(names)
        names.append(name)
        masters.append(master)
        ins, outs = [], []
        for pin, bits in pins:
            direction = model["pins"].get(pin)
            if direction is None:
                fail(f"{path}: {name} connects pin {pin}, which {master} does not have")
            clock = pin in model["clock"]
            for bit in bits:
                if bit is None:
                    continue
                net = root(bit)
                if direction in ("input", "inout"):
                    ins.append((net, clock))
                    loads[net].append((index, clock))
                if direction in ("output", "inout"):
                    outs.append(net)
                    drivers[net].append(index)
        inputs.append(ins)
        outputs.append(outs)
    count = len(names)
    port_nets = {root(bit) for bit in netlist.outputs}

    # registers, clock gates and macros end a path, and those whose outputs drive nothing are spares
    ending = [bool(cells[master]["clock"]) for master in masters]
    clock_gate = [cells[master]["clock_gate"] for master in masters]
    live = [any(loads.get(net) or net in port_nets for net in outputs[index]) for index in range(count)]

    # clock tree: every cell on a net that reaches a clock pin, back through the clock pin of a clock gate
    clock_cell = [clock_gate[index] or bool(CLOCK_NAME.match(names[index])) for index in range(count)]
    queue = [net for index in range(count) if ending[index] and live[index]
             for net, clock in inputs[index] if clock]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for driver in drivers.get(net, []):
            if ending[driver] and not clock_gate[driver]:
                continue
            clock_cell[driver] = True
            for source, clock in inputs[driver]:
                if (clock or not clock_gate[driver]) and source not in seen:
                    seen.add(source)
                    queue.append(source)

    # first registers reached, breadth first back from every live register
    def gate(index):
        return not ending[index] and not clock_cell[index]

    first = {}
    frontier = defaultdict(set)
    for index in range(count):
        if ending[index] and live[index]:
            for net, clock in inputs[index]:
                if not clock:
                    for driver in drivers.get(net, []):
                        if gate(driver):
                            frontier[driver].add(index)
    while frontier:
        first.update(frontier)
        following = defaultdict(set)
        for index, reached in frontier.items():
            for net, _ in inputs[index]:
                for driver in drivers.get(net, []):
                    if gate(driver) and driver not in first:
                        following[driver] |= reached
        frontier = following

    # gates that reach output ports at any depth
    to_ports = set()
    queue = [driver for net in port_nets for driver in drivers.get(net, []) if gate(driver)]
    while queue:
        index = queue.pop()
        if index in to_ports:
            continue
        to_ports.add(index)
        queue += [driver for net, _ in inputs[index] for driver in drivers.get(net, []) if gate(driver)]

    # unit of every standard cell
    register_units = {index: unit_of(names[index]) for index in range(count) if ending[index]}
    table = defaultdict(Counter)
    areas = defaultdict(float)
    macros = 0
    for index in range(count):
        found = STANDARD_CELL.match(masters[index])
        if not found:
            macros += 1
            continue
        if clock_cell[index]:
            unit = "clock tree"
        elif ending[index]:
            unit = unit_of(names[index]) if live[index] else "other"
        elif index in first:
            units = Counter(register_units[register] for register in first[index])
            unit = min(units, key=lambda name: (-units[name], name))
        elif index in to_ports:
            unit = "ports"
        else:
            unit = "other"
        table[unit][found.group(1)] += 1
        if cells[masters[index]]["area"] is None:
            fail(f"no area for {masters[index]} in the liberty")
        areas[unit] += cells[masters[index]]["area"]

    special = ["ports", "clock tree", "other"]
    order = sorted(unit for unit in table if unit not in special) + [unit for unit in special if unit in table]
    totals = Counter()
    print(f"vt mix: {path}, {macros} macros left out" +
          (", not logic: " + ", ".join(f"{n} {m}" for m, n in sorted(skipped.items())) if skipped else ""))
    width = max(len(unit) for unit in order + ["unit", "total"])
    print(f"{'unit':{width}s} {'cells':>7s} {'RVT':>7s} {'LVT':>7s} {'SLVT':>7s} {'SLVT %':>7s} {'um2':>9s}")
    for unit in order + ["total"]:
        row = totals if unit == "total" else table[unit]
        if unit != "total":
            totals.update(row)
        cells_in_unit = sum(row.values())
        share = 100.0 * row["SL"] / cells_in_unit if cells_in_unit else 0.0
        area = sum(areas.values()) if unit == "total" else areas[unit]
        print(f"{unit:{width}s} {cells_in_unit:7d} {row['R']:7d} {row['L']:7d} {row['SL']:7d} {share:7.1f} {area:9.1f}")

    holds = Counter(masters[index] for index in range(count) if names[index].startswith("hold"))
    print(f"hold buffers (names starting with hold): {sum(holds.values())}" +
          "".join(f", {n} {m}" for m, n in sorted(holds.items())))
    standard = sum(totals.values())
    share = 100.0 * totals["SL"] / standard if standard else 0.0
    print(f"SLVT {totals['SL']} of {standard} standard cells, {share:.1f}%")


if __name__ == "__main__":
    main()
