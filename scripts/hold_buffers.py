#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from kit_liberty import LIBERTY, VT_NAMES, cell_library_paths, read_liberty

HOLD_NAME = re.compile(r"hold\d+$")
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_256x34")
SCAN_FLOP = re.compile(r"SDFH\w*$")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE_START = re.compile(rf"^\s*([A-Za-z_][\w$]*)\s+({NAME})\s*\((.*)$")
DECLARATION = re.compile(rf"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({NAME})\s*;\s*$")
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[().,{};]|\S)")
CLASSES = [
    ("scan_clk", "scan inputs (SI) of clk flops"),
    ("scan_hclk", "scan inputs (SI) of hclk flops"),
    ("data_clk", "data inputs of clk registers"),
    ("data_hclk", "data inputs of hclk registers"),
    ("sram", "sram inputs"),
    ("output", "output ports"),
    ("mixed", "more than one of the above"),
    ("other", "anything else"),
]


class NetlistError(Exception):
    pass


def fail(text):
    print(f"hold_buffers: FAIL {text}")
    sys.exit(1)


def liberty_files(masters):
    paths = []
    for vt in sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master}):
        if vt not in VT_NAMES:
            fail(f"threshold voltage '{vt}' is not one of the kit's")
        paths += cell_library_paths(vt)
    for master in sorted(masters):
        if "_ASAP7_75t_" not in master:
            paths.append(os.path.join(LIBERTY, master + ".lib"))
    for path in paths:
        if not os.path.exists(path):
            fail(f"liberty file {path} is missing")
    return paths


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# connections of one instance statement: .PIN(net), .PIN({net, ...}) or .PIN()
def connections(text, line):
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise NetlistError(f"line {line}: cannot read '{text[position:position + 40]}'")
            break
        tokens.append(match.group(1))
        position = match.end()
    pins = []
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise NetlistError(f"line {line}: the instance ends early")
        token = tokens[index]
        if expected is not None and token != expected:
            raise NetlistError(f"line {line}: expected '{expected}', found '{token}'")
        index += 1
        return token

    def net():
        token = take()
        if token[0] in "().,{};" or "'" in token:
            raise NetlistError(f"line {line}: expected a net, found '{token}'")
        return unescape(token)

    while tokens[index:index + 1] != [")"]:
        take(".")
        pin = take()
        if not re.match(r"[A-Za-z_]\w*$", pin):
            raise NetlistError(f"line {line}: bad pin name '{pin}'")
        take("(")
        bits = []
        if tokens[index:index + 1] == ["{"]:
            take("{")
            bits.append(net())
            while tokens[index:index + 1] == [","]:
                take(",")
                bits.append(net())
            take("}")
        elif tokens[index:index + 1] != [")"]:
            bits.append(net())
        take(")")
        pins.append((pin, bits))
        if tokens[index:index + 1] == [","]:
            take(",")
    take(")")
    take(";")
    if index != len(tokens):
        raise NetlistError(f"line {line}: text after the end of the instance")
    return pins


# one flat module as the router writes it
def read_netlist(path):
    inputs, outputs, instances = [], [], []
    header = True
    started = False
    ended = False
    statement = None
    with open(path) as file:
        for number, text in enumerate(file, 1):
            if statement is not None:
                statement[2].append(text)
                if text.rstrip().endswith(";"):
                    master, name, lines, first = statement
                    instances.append((unescape(name), master, connections("".join(lines), first), first))
                    statement = None
                continue
            stripped = text.strip()
            if header:
                if not stripped:
                    continue
                if not started and not stripped.startswith("module "):
                    raise NetlistError(f"line {number}: the netlist does not begin with a module")
                started = True
                header = not stripped.endswith(");")
                continue
            if not stripped:
                continue
            if ended:
                raise NetlistError(f"line {number}: text after endmodule")
            if stripped == "endmodule":
                ended = True
                continue
            found = DECLARATION.match(text)
            if found:
                kind, high, low, name = found.groups()
                name = unescape(name)
                bits = [name]
                if high is not None:
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
                if kind == "input":
                    inputs += bits
                elif kind in ("output", "inout"):
                    outputs += bits
                continue
            found = INSTANCE_START.match(text)
            if not found or found.group(1) in ("module", "assign", "input", "output", "wire", "reg"):
                raise NetlistError(f"line {number}: cannot parse '{stripped[:60]}'")
            master, name, rest = found.groups()
            statement = (master, name, [rest], number)
            if rest.rstrip().endswith(";"):
                instances.append((unescape(name), master, connections(rest, number), number))
                statement = None
    if statement is not None:
        raise NetlistError(f"line {statement[3]}: instance {unescape(statement[1])} is not closed before the end")
    if header or not ended:
        raise NetlistError("no module header or no endmodule")
    return inputs, outputs, instances


def raw_hold_count(path):
    pattern = re.compile(r"^\s*[A-Za-z_]\w*\s+hold\d+\s*\(")
    with open(path) as file:
        return sum(1 for text in file if pattern.match(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--endpoints", help="file for the endpoints of every hold buffer, one per line")
    parser.add_argument("--behind-ports", help="file for the names of the hold buffers behind input ports, one per line")
    arguments = parser.parse_args()
    path = arguments.netlist

    try:
        inputs, outputs, instances = read_netlist(path)
    except (NetlistError, OSError) as error:
        fail(f"{path} {error}")

    masters = {master for _, master, _, _ in instances}
    cells = {}
    for library in liberty_files(masters):
        cells.update(read_liberty(library, masters))
    for master in masters:
        if master not in cells and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            fail(f"{path}: master {master} is in no liberty file read")

    # connectivity
    driver = {net: ("port", net) for net in inputs}
    loads = defaultdict(list)
    for net in outputs:
        loads[net].append(("port", net))
    by_name = {}
    pins_of = {}
    for name, master, pins, line in instances:
        if master not in cells:
            continue
        model = cells[master]
        by_name[name] = master
        pins_of[name] = {}
        for pin, bits in pins:
            direction = model["pins"].get(pin)
            if direction is None:
                fail(f"{path} line {line}: {name} connects pin {pin}, which {master} does not have")
            pins_of[name][pin] = bits
            for position, bit in enumerate(bits):
                # a concatenation lists the bus from its high bit down to bit 0
                label = f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else pin
                if direction == "output":
                    if bit in driver:
                        fail(f"{path} line {line}: net {bit} has a second driver {name}/{label}")
                    driver[bit] = (name, label)
                else:
                    loads[bit].append((name, label))

    def is_buffer(name):
        return by_name[name].startswith("BUF") or HOLD_NAME.match(name)

    def sequential(name):
        model = cells[by_name[name]]
        return bool(model["clock"]) and not model["clock_gate"]

    # clock of every register, back through buffers, inverters and clock gates to a port
    roots = {}

    def clock_root(net):
        trail = []
        while net not in roots:
            trail.append(net)
            source = driver.get(net)
            if source is None:
                found = None
                break
            name, pin = source
            if name == "port":
                found = net
                break
            model = cells[by_name[name]]
            if model["clock_gate"]:
                net = pins_of[name][next(iter(model["clock"]))][0]
            else:
                ins = [bits for pin, bits in pins_of[name].items() if model["pins"][pin] == "input"]
                if len(ins) != 1 or len(ins[0]) != 1:
                    found = None
                    break
                net = ins[0][0]
            if len(trail) > 200:
                found = None
                break
        else:
            found = roots[net]
        for item in trail:
            roots[item] = found
        return found

    domain = {}
    for name in by_name:
        if sequential(name) and not by_name[name].startswith(SRAM_MASTERS):
            clock_pin = next(iter(cells[by_name[name]]["clock"]))
            bits = pins_of[name].get(clock_pin, [])
            domain[name] = clock_root(bits[0]) if bits else None

    def endpoint_class(name, pin):
        if name == "port":
            return "output"
        master = by_name[name]
        if master.startswith(SRAM_MASTERS):
            return "sram"
        if not sequential(name) or pin in cells[master]["clock"]:
            return "other"
        clock = domain.get(name)
        if clock not in ("clk", "hclk"):
            return "other"
        if pin == "SI" and SCAN_FLOP.match(master):
            return "scan_" + clock
        return "data_" + clock

    # timing endpoints in the fanout of each net, through buffers and logic alike
    def is_endpoint(name):
        return name == "port" or sequential(name) or by_name[name].startswith(SRAM_MASTERS)

    cone = {}

    def endpoints_of(start):
        stack = [(start, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in cone:
                continue
            following = []
            for name, pin in loads.get(net, []):
                if not is_endpoint(name):
                    model = cells[by_name[name]]
                    following += [bits[0] for pin, bits in pins_of[name].items()
                                  if model["pins"][pin] == "output" and bits]
            if expanded:
                found = set()
                for name, pin in loads.get(net, []):
                    if is_endpoint(name):
                        found.add((name, pin))
                for item in following:
                    found |= cone.get(item, set())
                cone[net] = found
                active.discard(net)
                continue
            if net in active:
                raise NetlistError(f"a combinational loop runs through net {net}")
            active.add(net)
            stack.append((net, True))
            stack += [(item, False) for item in following if item not in cone]
        return cone[start]

    # first cells after each hold buffer, through the buffers behind it
    holds = [name for name in by_name if HOLD_NAME.match(name)]
    reached = {}
    through_logic = set()
    for hold in holds:
        found = set()
        queue = [pins_of[hold]["Y"][0]] if pins_of[hold].get("Y") else []
        seen = set(queue)
        while queue:
            net = queue.pop()
            for name, pin in loads.get(net, []):
                if name != "port" and is_buffer(name):
                    following = pins_of[name].get("Y", [None])[0]
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append(following)
                elif is_endpoint(name):
                    found.add((name, pin))
                else:
                    through_logic.add(hold)
                    try:
                        found |= endpoints_of(net)
                    except NetlistError as error:
                        fail(f"{path}: {error}")
        reached[hold] = found

    # a buffer takes the class of the endpoints it reaches, or mixed where they differ
    buffers = Counter()
    logic = Counter()
    endpoints = defaultdict(set)
    dangling = []
    for hold in holds:
        classes = {endpoint_class(*endpoint) for endpoint in reached[hold]}
        if not classes:
            dangling.append(hold)
            continue
        kind = classes.pop() if len(classes) == 1 else "mixed"
        buffers[kind] += 1
        logic[kind] += hold in through_logic
        endpoints[kind] |= reached[hold]

    # buffers whose chain starts at an input port
    behind_ports = Counter()
    behind_names = []
    for hold in holds:
        net = pins_of[hold]["A"][0]
        for _ in range(200):
            source = driver.get(net)
            if source is None or source[0] == "port" or not is_buffer(source[0]):
                break
            net = pins_of[source[0]]["A"][0]
        if source is not None and source[0] == "port":
            behind_ports[re.sub(r"\[\d+\]$", "", source[1])] += 1
            behind_names.append(hold)
    if arguments.behind_ports:
        with open(arguments.behind_ports, "w") as file:
            file.write("".join(f"{name}\n" for name in sorted(behind_names)))

    # table
    print(f"netlist {path}")
    print(f"{len(domain)} registers, {sum(1 for clock in domain.values() if clock == 'clk')} on clk, "
          f"{sum(1 for clock in domain.values() if clock == 'hclk')} on hclk, "
          f"{sum(1 for clock in domain.values() if clock not in ('clk', 'hclk'))} on neither")
    print(f"{'class':<12} {'buffers':>8} {'via logic':>10} {'endpoints':>10}  meaning")
    for kind, meaning in CLASSES:
        print(f"{kind:<12} {buffers[kind]:>8} {logic[kind]:>10} {len(endpoints[kind]):>10}  {meaning}")
    print(f"{'total':<12} {sum(buffers.values()):>8} {sum(logic.values()):>10} "
          f"{len(set().union(*endpoints.values())):>10}")
    print(f"behind input ports: {sum(behind_ports.values())} buffers"
          + "".join(f", {port} {count}" for port, count in sorted(behind_ports.items())))
    if buffers["other"] or buffers["mixed"]:
        kinds = Counter()
        for kind in ("other", "mixed"):
            for name, pin in endpoints[kind]:
                label = "output port" if name == "port" else f"{by_name[name].rsplit('_ASAP7', 1)[0]}/{pin}"
                kinds[f"{kind}: {endpoint_class(name, pin)} {label}"] += 1
        for label, count in sorted(kinds.items()):
            print(f"  {label}: {count} endpoints")

    if arguments.endpoints:
        with open(arguments.endpoints, "w") as file:
            for hold in sorted(holds, key=lambda name: int(name[4:])):
                for name, pin in sorted(reached[hold]):
                    target = pin if name == "port" else f"{name}/{pin}"
                    file.write(f"{hold} {endpoint_class(name, pin)} {target}\n")

    # totals
    raw = raw_hold_count(path)
    problems = []
    if dangling:
        problems.append(f"{len(dangling)} of {len(holds)} hold buffers reach no endpoint ({' '.join(sorted(dangling)[:5])})")
    if raw != len(holds):
        problems.append(f"{raw} lines declare a hold buffer, {len(holds)} were read")
    if sum(buffers.values()) + len(dangling) != len(holds):
        problems.append(f"the classes hold {sum(buffers.values())} buffers, not {len(holds)}")
    if not holds:
        problems.append("no hold buffer in the netlist")
    if problems:
        fail("; ".join(problems))


if __name__ == "__main__":
    main()
