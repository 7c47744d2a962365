#!/usr/bin/env python3
import argparse
import contextlib
import hashlib
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

from kit_liberty import read_liberty
from vt_mix import Netlist, NetlistError, liberty_files, unit_of

# allowance of each macro on top of its Liberty power, in mW
SRAM_ALLOWANCE = {"fakeram_256x128": 4.0, "fakeram7_256x34": 1.5}

HOLD_NAME = re.compile(r"hold\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
SCAN_BUFFER = re.compile(r"(scan_enable_\w+|scan_out_buffer_\d+)$")
LANE_AND_BUILDER_GATES = ("u_predictor.u_lane_gate.", "u_builder_gate.")
NEW_GATE_KINDS = ("SRAM clock gates", "array clock gates", "second-level clock gates")
NOT_LOGIC = re.compile(r"(FILLER|DECAP|TAPCELL)\w*$")
SPARE = re.compile(r"spare_g\d+_")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
SLACK_LINE = re.compile(r"^slack\tmax\tsetup\t(\d)\t(\S+)\t(\S+)\t")
DRIVE = re.compile(r"x(\d+)(?:p\d+)?f?_ASAP7")

SLACK_BINS = [0, 25, 50, 100, 150, 200, 300, 400, 1e9]
SIZING_SLACK_PS = 150
SIZING_SHARE = 0.3
STORAGE_DUTY = 0.25
SUM_TOLERANCE_MW = 0.0005
LEAF_TARGET = "BUFx8"
# hold buffers kept by the fixes of releases 1.4 (scan data inputs of the 1.2 GHz grade, 2,551 before) and 1.5
SCAN_HOLD_KEPT = 463 / 2551
PORT_HOLD_KEPT = 0.5


def fail(text):
    print(f"power study: FAIL {text}")
    sys.exit(1)


def mw(watts):
    return watts * 1e3


def read_table(path):
    rows = {}
    with open(path) as file:
        header = file.readline()
        while header.startswith("#"):
            header = file.readline()
        header = header.rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            fail(f"{path} has no instance table header")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = (fields[1], *map(float, fields[2:6]))
    return rows


def read_activity(path):
    activity = {}
    with open(path) as file:
        for line in file:
            found = ACTIVITY_LINE.match(line)
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path} holds no pin activity")
    return activity


def unit_name(name):
    parts = unit_of(name).split(".")
    return ".".join(parts[:2])


def register_group(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def table(title, header, rows, note=None):
    print()
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    if note:
        print(note)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="final DEF that the study's session read")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder of the same layout")
    parser.add_argument("--study", required=True, help="folder of power_study.tcl's tables")
    parser.add_argument("--hold-endpoints", required=True, help="endpoints file of hold_buffers.py")
    arguments = parser.parse_args()

    # inputs
    paths = {
        "layout": arguments.layout,
        "run layout": os.path.join(arguments.run, "layout", "final.def"),
        "netlist": arguments.netlist,
        "report": os.path.join(arguments.run, "report.json"),
        "activity": os.path.join(arguments.run, "activity", "activity.tcl"),
        "activity log": os.path.join(arguments.run, "activity", "run.log"),
        "setup": os.path.join(arguments.run, "timing", "func", "SS", "sta.tsv"),
        "instances": os.path.join(arguments.study, "instances.tsv"),
        "clock only": os.path.join(arguments.study, "clock_only.tsv"),
        "unannotated": os.path.join(arguments.study, "unannotated.txt"),
        "hold endpoints": arguments.hold_endpoints,
        "leaves": os.path.join(arguments.study, "leaves_resized.tsv"),
        "leaves SS": os.path.join(arguments.study, "leaves_timing_SS.txt"),
        "leaves FF": os.path.join(arguments.study, "leaves_timing_FF.txt"),
    }
    for label, path in paths.items():
        if not os.path.exists(path):
            fail(f"{label} file {path} is missing")
    # the run's activity and parasitics hold only for its own layout: the run writes its DEF anew from its database,
    # so the placed cells and pins are compared, not the files
    with open(paths["layout"], "rb") as file:
        checksum = hashlib.sha256(file.read()).hexdigest()
    for section in ("COMPONENTS", "PINS"):
        if def_section(paths["layout"], section) != def_section(paths["run layout"], section):
            fail(f"the {section} of {paths['layout']} differ from those of the sign-off run's {paths['run layout']}")
    try:
        text = open(paths["netlist"]).read()
        netlist = Netlist(text)
    except (NetlistError, OSError) as error:
        fail(f"{paths['netlist']} {error}")
    cells = {}
    for path in liberty_files(text):
        cells.update(read_liberty(path))
    power = read_table(paths["instances"])
    clock_only = read_table(paths["clock only"])
    activity = read_activity(paths["activity"])
    figures = json.load(open(paths["report"]))["figures"]
    signoff_mw = figures["power_mw"]
    unannotated = [line for line in open(paths["unannotated"]) if line.strip() and not line.startswith("#")]
    if unannotated:
        fail(f"{len(unannotated)} cell pins got no activity from the run, {unannotated[0].strip()} first")

    # connectivity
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
    master_of = {}
    pins_of = {}
    driver = {}
    loads = defaultdict(list)
    for name, master, pins in netlist.instances:
        if NOT_LOGIC.match(master):
            continue
        if master not in cells:
            fail(f"master {master} of {name} is in no liberty file read")
        model = cells[master]
        master_of[name] = master
        pins_of[name] = {}
        for pin, bits in pins:
            direction = model["pins"].get(pin)
            nets = [root(bit) if bit is not None else None for bit in bits]
            pins_of[name][pin] = nets
            for position, net in enumerate(nets):
                if net is None:
                    continue
                label = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin
                if direction == "output":
                    driver[net] = (name, label)
                else:
                    loads[net].append((name, label))
    port_outputs = {root(bit) for bit in netlist.outputs}

    def is_macro(name):
        return master_of[name] in SRAM_ALLOWANCE

    def is_gate(name):
        return cells[master_of[name]]["clock_gate"]

    def is_register(name):
        return bool(cells[master_of[name]]["clock"]) and not is_gate(name) and not is_macro(name)

    def clock_pin(name):
        return next(iter(cells[master_of[name]]["clock"]))

    def net_of(name, pin):
        nets = pins_of[name].get(pin) or [None]
        return nets[0]

    def pin_activity(name, pin):
        return activity.get(f"{name}.{pin}")

    # clock network, back from every clock pin through buffers, inverters and gates to a port
    clock_cells = {}
    cell_gate = {}
    sink_gate = {}
    sink_root = {}

    def trace(net):
        stages = []
        gate = None
        for _ in range(100):
            source = driver.get(net)
            if source is None:
                return net, gate, stages
            name = source[0]
            if master_of[name].startswith("TIE"):
                return "tied", gate, stages
            stages.append(name)
            if is_gate(name):
                gate = gate or name
                net = net_of(name, clock_pin(name))
                continue
            inputs = [pin for pin, direction in cells[master_of[name]]["pins"].items()
                      if direction == "input" and pins_of[name].get(pin)]
            if len(inputs) != 1:
                fail(f"clock net {net} is driven by {name}, which is no buffer, inverter or clock gate")
            net = net_of(name, inputs[0])
        fail(f"clock net {net} runs through more than 100 stages")

    sinks = [name for name in master_of if cells[master_of[name]]["clock"] and not NOT_LOGIC.match(master_of[name])]
    clock_domain = {}
    for name in sinks:
        net = net_of(name, clock_pin(name))
        if net is None:
            continue
        port, gate, stages = trace(net)
        sink_gate[name] = gate
        sink_root[name] = port
        for level, stage in enumerate(reversed(stages)):
            clock_cells[stage] = max(clock_cells.get(stage, 0), level + 1)
            clock_domain[stage] = port
        upstream = None
        for stage in reversed(stages):
            if upstream:
                cell_gate.setdefault(stage, upstream)
            if is_gate(stage):
                upstream = stage

    # gates by class: an SRAM's own, those behind another gate, the lane and builder gates, and those of arrays
    behind_gate = defaultdict(list)
    for sink, gate in sink_gate.items():
        if gate:
            behind_gate[gate].append(sink)
    gate_kind = {}
    for name in clock_cells:
        if not is_gate(name):
            continue
        if any(is_macro(sink) for sink in behind_gate[name]):
            gate_kind[name] = "SRAM clock gates"
        elif cell_gate.get(name):
            gate_kind[name] = "second-level clock gates"
        elif name.startswith(LANE_AND_BUILDER_GATES):
            gate_kind[name] = "clock gates"
        else:
            gate_kind[name] = "array clock gates"

    # first registers reached by each gate, as the vt mix counts units
    ending = {name for name in master_of if cells[master_of[name]]["clock"]}
    live = {name for name in ending
            if any(loads.get(net) or net in port_outputs
                   for pin, nets in pins_of[name].items() for net in nets
                   if net is not None and cells[master_of[name]]["pins"].get(pin) == "output")}

    def logic(name):
        return name not in ending and name not in clock_cells

    def inputs_of(name):
        model = cells[master_of[name]]
        return [(net, pin in model["clock"]) for pin, nets in pins_of[name].items()
                if model["pins"].get(pin) == "input" for net in nets if net is not None]

    def outputs_of(name):
        model = cells[master_of[name]]
        return [net for pin, nets in pins_of[name].items()
                if model["pins"].get(pin) == "output" for net in nets if net is not None]

    first = {}
    frontier = defaultdict(set)
    for name in ending:
        if name in live:
            for net, clock in inputs_of(name):
                source = driver.get(net)
                if not clock and source and logic(source[0]):
                    frontier[source[0]].add(name)
    while frontier:
        first.update(frontier)
        following = defaultdict(set)
        for name, reached in frontier.items():
            for net, _ in inputs_of(name):
                source = driver.get(net)
                if source and logic(source[0]) and source[0] not in first:
                    following[source[0]] |= reached
        frontier = following

    def logic_unit(name):
        if name not in first:
            return "paths to output ports" if any(net in port_outputs for net in outputs_of(name)) else "other"
        units = Counter(unit_name(register) for register in first[name])
        return min(units, key=lambda unit: (-units[unit], unit))

    # hold buffers by endpoint class, and those whose chain starts at an input port
    hold_classes = defaultdict(set)
    for line in open(paths["hold endpoints"]):
        fields = line.split()
        if len(fields) == 3:
            hold_classes[fields[0]].add(fields[1])

    def behind_port(name):
        net = net_of(name, "A")
        for _ in range(200):
            source = driver.get(net)
            if source is None:
                return True
            if not (master_of[source[0]].startswith("BUF") or HOLD_NAME.match(source[0])):
                return False
            net = net_of(source[0], "A")
        return False

    # class of every cell, in watts: internal, switching, leakage
    classes = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    logic_units = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    hold_power = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    enable_logic = defaultdict(float)
    register_rows = []
    missing = [name for name in master_of if name not in power]
    if missing:
        fail(f"{len(missing)} cells of the netlist have no power row, {missing[0]} first")

    def add(bucket, internal, switching, leakage, count=1):
        bucket[0] += internal
        bucket[1] += switching
        bucket[2] += leakage
        bucket[3] += count

    for name, (master, internal, switching, leakage, total) in power.items():
        if name not in master_of:
            if internal or switching or leakage:
                fail(f"{name} ({master}) draws power but is no cell of the netlist")
            continue
        if is_macro(name):
            add(classes["SRAMs, Liberty"], internal, switching, leakage)
        elif name in clock_cells:
            kind = gate_kind[name] if is_gate(name) else "clock buffers, root to leaves"
            add(classes[kind], internal, switching, leakage)
        elif is_register(name):
            if name not in clock_only:
                fail(f"register {name} has no clock-only power row")
            clock_internal, clock_switching = clock_only[name][1], clock_only[name][2]
            add(classes["register clock pins"], clock_internal, clock_switching, 0.0)
            add(classes["registers, data"], internal - clock_internal, switching - clock_switching, leakage)
            register_rows.append(name)
        elif HOLD_NAME.match(name):
            add(classes["hold buffers"], internal, switching, leakage)
            kinds = hold_classes.get(name, {"none"})
            kind = kinds.pop() if len(kinds) == 1 else "mixed"
            add(hold_power[kind], internal, switching, leakage)
            if behind_port(name):
                add(hold_power["behind input ports"], internal, switching, leakage)
                if kind.startswith("scan"):
                    add(hold_power["behind input ports, scan"], internal, switching, leakage)
        elif PORT_BUFFER.match(name):
            add(classes["port buffers"], internal, switching, leakage)
        elif SCAN_BUFFER.match(name):
            add(classes["scan buffers"], internal, switching, leakage)
        else:
            add(classes["combinational logic"], internal, switching, leakage)
            unit = "spare cells and ties" if SPARE.match(name) or master_of[name].startswith("TIE") \
                else logic_unit(name)
            add(logic_units[unit], internal, switching, leakage)
            reached = first.get(name, ())
            if reached and all(is_gate(register) for register in reached):
                for gate in reached:
                    enable_logic[gate] += (internal + switching + leakage) / len(reached)

    # the sign-off figure: every cell's Liberty power and the specification's allowance of each macro
    macros = [name for name in master_of if is_macro(name)]
    allowance_mw = sum(SRAM_ALLOWANCE[master_of[name]] for name in macros)
    cell_sum = [sum(bucket[column] for bucket in classes.values()) for column in range(3)]
    total_mw = mw(sum(cell_sum)) + allowance_mw
    difference = total_mw - signoff_mw

    print(f"power study of {paths['layout']} (sha256 {checksum[:8]}...) and {paths['netlist']}, "
          f"made by scripts/power_study.py")
    print(f"sign-off run {arguments.run}: power_mw {signoff_mw:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
          f"workload_ns {figures['workload_ns']:.0f}")
    for line in open(paths["activity log"]):
        if line.startswith(("run ", "workload:", "FIGURE", "fill ", "BENCH")):
            print(f"activity run: {line.strip()}")
    print(f"activity: {len(activity)} pins and ports annotated from {paths['activity']}, "
          f"{len(unannotated)} cell pins left unannotated in the study's session")
    print(f"cells: {len(master_of)} with a Liberty model, {len(macros)} macros, {len(clock_cells)} on clock nets, "
          f"{len(register_rows)} registers")

    # power by class
    order = ["SRAMs, Liberty", "clock buffers, root to leaves", "clock gates", *NEW_GATE_KINDS, "register clock pins",
             "registers, data", "combinational logic", "hold buffers", "port buffers", "scan buffers"]
    new_gates = [kind for kind in NEW_GATE_KINDS if kind in classes]
    rows = []
    for kind in order:
        if kind in NEW_GATE_KINDS and kind not in new_gates:
            continue
        internal, switching, leakage, count = classes[kind]
        label = "lane and builder gates" if kind == "clock gates" and new_gates else kind
        rows.append([label, count if kind != "register clock pins" else "", f"{mw(internal):.3f}",
                     f"{mw(switching):.3f}", f"{mw(internal + switching):.3f}", f"{leakage * 1e6:.1f}"])
    leakage_sum = cell_sum[2]
    rows.append(["leakage, all cells", "", "", "", f"{mw(leakage_sum):.3f}", ""])
    rows.append([f"SRAM allowance, {len(macros)} macros", "", "", "", f"{allowance_mw:.3f}", ""])
    rows.append(["total", "", f"{mw(cell_sum[0]):.3f}", f"{mw(cell_sum[1]):.3f}", f"{total_mw:.3f}", ""])
    table("power by class (mW, dynamic in the total column, leakage in its own row)",
          ["class", "cells", "internal", "switching", "total", "leakage uW"], rows,
          f"sign-off power_mw {signoff_mw:.3f}, this sum {total_mw:.3f}, difference {difference:+.3f} mW")
    if abs(difference) > SUM_TOLERANCE_MW:
        fail(f"the classes add up to {total_mw:.6f} mW, not to the sign-off figure {signoff_mw:.6f} mW")

    clock_network = sum(sum(classes[kind][:2]) for kind in
                        ["clock buffers, root to leaves", "clock gates", "register clock pins", *new_gates])
    print(f"clock network, dynamic: {mw(clock_network):.3f} mW")

    rows = []
    for unit in sorted(logic_units, key=lambda unit: -sum(logic_units[unit][:2])):
        internal, switching, leakage, count = logic_units[unit]
        rows.append([unit, count, f"{mw(internal):.3f}", f"{mw(switching):.3f}",
                     f"{mw(internal + switching):.3f}", f"{leakage * 1e6:.1f}"])
    table("combinational logic by unit (a gate counts with the registers its output reaches first)",
          ["unit", "cells", "internal", "switching", "dynamic", "leakage uW"], rows)

    # registers by unit
    unit_registers = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    details = []
    for name in register_rows:
        unit = unit_name(name)
        gate = sink_gate.get(name)
        domain = sink_root.get(name)
        clock_power = sum(clock_only[name][1:3])
        data_power = sum(power[name][1:3]) - clock_power
        clock_density = (pin_activity(name, clock_pin(name)) or (0.0, 0.0))[0]
        output = "QN" if "QN" in pins_of[name] else "Q"
        q = pin_activity(name, output) or (0.0, 0.0)
        d = pin_activity(name, "D") or (0.0, 0.0)
        frequency = 1e9 if domain == "clk" else 4e8
        q_rate = q[0] / frequency
        d_rate = d[0] / frequency
        row = unit_registers[unit]
        if gate:
            row[0] += 1
            row[2] += clock_power
        else:
            row[1] += 1
            row[3] += clock_power
        row[4] += data_power
        details.append((name, unit, gate or "", domain, clock_power, data_power, clock_density, q_rate, d_rate))
    with open(os.path.join(arguments.study, "registers.tsv"), "w") as file:
        file.write("# written by scripts/power_study.py\n")
        file.write("register\tunit\tgate\tclock\tclock_pin_w\tdata_w\tclock_density\tq_toggles_per_cycle\t"
                   "d_toggles_per_cycle\n")
        for name, unit, gate, domain, clock_power, data_power, clock_density, q_rate, d_rate in details:
            file.write(f"{name}\t{unit}\t{gate}\t{domain}\t{clock_power:.6e}\t{data_power:.6e}\t{clock_density:.6e}\t"
                       f"{q_rate:.6f}\t{d_rate:.6f}\n")
    rows = []
    for unit in sorted(unit_registers):
        gated, ungated, gated_power, ungated_power, data_power, _ = unit_registers[unit]
        rows.append([unit, gated, ungated, f"{mw(gated_power):.3f}", f"{mw(ungated_power):.3f}",
                     f"{mw(data_power):.3f}"])
    totals = [sum(row[column] for row in unit_registers.values()) for column in range(5)]
    rows.append(["total", totals[0], totals[1], f"{mw(totals[2]):.3f}", f"{mw(totals[3]):.3f}", f"{mw(totals[4]):.3f}"])
    table("registers by unit: behind a clock gate or not, clock-pin power of each (mW) and data power",
          ["unit", "gated", "ungated", "gated clock pins", "ungated clock pins", "data"], rows)

    # clock gates and their enable duty
    rows = []
    gate_rows = {}
    for name in sorted(name for name in master_of if is_gate(name)):
        enable = pin_activity(name, "ENA") or (0.0, 0.0)
        clock_in = (pin_activity(name, "CLK") or (0.0, 0.0))[0]
        clock_out = (pin_activity(name, "GCLK") or (0.0, 0.0))[0]
        behind = [sink for sink, gate in sink_gate.items() if gate == name]
        tree = [cell for cell, upstream in cell_gate.items() if upstream == name]
        tree_power = sum(sum(power[cell][1:3]) for cell in tree)
        pins_power = sum(sum(clock_only[sink][1:3]) for sink in behind if sink in clock_only)
        own = sum(power[name][1:3])
        gate_rows[name] = (own, len(behind), pins_power, tree_power, enable[1], clock_out / clock_in if clock_in else 0)
        rows.append([name, len(behind), len(tree), f"{enable[1]:.4f}", f"{enable[0] / 1e9:.5f}",
                     f"{clock_out / clock_in if clock_in else 0:.4f}", f"{mw(own):.4f}", f"{mw(tree_power):.3f}",
                     f"{mw(pins_power):.3f}"])
    table("clock gates over the workload: enable high (static probability), enable toggles a cycle, clock pulses "
          "passed, and the power behind each (mW)",
          ["gate", "registers", "buffers", "enable high", "enable toggles", "pulses passed", "gate", "buffers mW",
           "clock pins mW"], rows)

    # ungated registers whose output changes on few cycles
    bands = [(0.0, 0.0, "never"), (0.0, 0.01, "under 1%"), (0.01, 0.05, "1 to 5%"), (0.05, 0.2, "5 to 20%"),
             (0.2, 1e9, "20% or more")]
    band_rows = []
    ungated = [row for row in details if not row[2] and row[3] == "clk"]
    for low, high, label in bands:
        members = [row for row in ungated if (row[7] == 0 if high == 0 else low <= row[7] < high and row[7] > 0)]
        band_rows.append([label, len(members), f"{mw(sum(row[4] for row in members)):.3f}",
                          f"{mw(sum(row[5] for row in members)):.3f}"])
    table("ungated clk registers by the share of cycles on which Q changes (clock-pin and data power, mW)",
          ["Q changes on", "registers", "clock pins", "data"], band_rows)

    # register groups of the RTL that a gate could cover, an array's entries behind one gate that opens on a write to
    # any of them; a group's enable duty is taken as twice the mean share of cycles on which one of its bits changes
    # (a loaded bit of random data changes with probability one half), at least the highest bit's share
    gate_cost = statistics.mean(row[0] for row in gate_rows.values()) if gate_rows else 0.0

    # pulses that reach a register through every gate above it, as a share of the first gate's input clock
    def pulses_through(gate):
        share = gate_rows[gate][5]
        parent = cell_gate.get(gate)
        while parent:
            share *= gate_rows[parent][5]
            parent = cell_gate.get(parent)
        return share

    def gating_arrays(members, passed_of):
        groups = defaultdict(list)
        for row in members:
            groups[register_group(row[0])].append(row)
        arrays = defaultdict(lambda: ["", 0, 0.0, 0.0, 0.0])
        for group, rows in groups.items():
            passed = passed_of(rows[0])
            rates = [row[7] / passed if passed else 0.0 for row in rows]
            entry = arrays[re.sub(r"\[\d+\]", "", group)]
            entry[0] = rows[0][1]
            entry[1] += len(rows)
            entry[2] += min(1.0, max(max(rates), 2 * statistics.mean(rates)))
            entry[3] += sum(row[4] for row in rows)
        found = []
        for array, (unit, bits, duty, clock_power, _) in arrays.items():
            duty = min(1.0, duty)
            found.append((array, unit, bits, duty, clock_power, clock_power * (1 - duty) - gate_cost))
        return sorted(found, key=lambda row: -row[5])

    def gating_table(title, found, path):
        with open(os.path.join(arguments.study, path), "w") as file:
            file.write("# written by scripts/power_study.py\n")
            file.write("array\tunit\tregisters\testimated_enable_duty\tclock_pin_w\tsaving_w\n")
            for row in found:
                file.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]:.6f}\t{row[4]:.6e}\t{row[5]:.6e}\n")
        worth = [row for row in found if row[2] >= 8 and row[5] > 3 * gate_cost]
        storage = [row for row in worth if row[3] < STORAGE_DUTY]
        table(title, ["array", "unit", "registers", "duty", "clock pins", "saving"],
              [[row[0], row[1], row[2], f"{row[3]:.4f}", f"{mw(row[4]):.3f}", f"{mw(row[5]):.3f}"]
               for row in worth[:30]],
              f"{len(worth)} arrays of 8 registers or more save more than three gates cost: {len(storage)} with a duty "
              f"under {STORAGE_DUTY:.0%} ({sum(row[2] for row in storage)} registers) save "
              f"{mw(sum(row[5] for row in storage)):.3f} mW, the other {len(worth) - len(storage)} "
              f"{mw(sum(row[5] for row in worth if row not in storage)):.3f} mW; a gate costs "
              f"{mw(gate_cost) * 1e3:.1f} uW, taken off each saving")
        return sum(row[5] for row in storage), sum(row[5] for row in worth if row not in storage)

    ungated_storage, ungated_datapath = gating_table(
        "ungated clk register arrays by the estimated saving of one clock gate each (mW)",
        gating_arrays(ungated, lambda row: 1.0), "ungated_arrays.tsv")
    gated_storage, gated_datapath = gating_table(
        "register arrays behind a gate by the estimated saving of a finer gate (mW, duty within the pulses passed)",
        gating_arrays([row for row in details if row[2]], lambda row: pulses_through(row[2])), "gated_arrays.tsv")

    # srams: enables, and the share of the Liberty power that follows the clock alone
    rows = []
    sram_clock_power = {}
    sram_clock_saving = 0.0
    clock_rate = 1e9 / figures["period_clk_ns"]
    ungated_macros = [name for name in macros if not sink_gate.get(name)]
    sram_net_saving = 0.0
    for name in sorted(macros):
        clock = pin_activity(name, "clk") or (0.0, 0.0)
        enable = pin_activity(name, "ce_in") or (0.0, 0.0)
        write = pin_activity(name, "we_in") or (0.0, 0.0)
        energy = macro_clock_energy(master_of[name], liberty_files(text))
        clock_power = clock[0] * energy
        sram_clock_power[name] = clock_power
        internal, switching, leakage = power[name][1:4]
        clock_driver = driver.get(net_of(name, "clk"), ("", ""))[0]
        # a gated macro's clock already stops on most idle cycles: only the pulses passed beyond the enabled ones count
        if sink_gate.get(name):
            pulses = clock[0] / (2 * clock_rate)
            idle = max(0.0, 1 - enable[1] / pulses) if pulses else 0.0
        else:
            idle = 1 - enable[1]
        saving = clock_power * idle
        sram_clock_saving += saving
        if clock_driver in clock_cells:
            sram_net_saving += power[clock_driver][2] * idle
        rows.append([name.replace(".u_macro", ""), master_of[name], f"{enable[1]:.4f}", f"{enable[0] / 1e9:.4f}",
                     f"{write[1]:.4f}", f"{mw(clock_power):.3f}", f"{mw(internal + switching):.3f}",
                     f"{leakage * 1e6:.1f}", f"{SRAM_ALLOWANCE[master_of[name]]:.1f}", f"{mw(saving):.3f}"])
    table("SRAMs over the workload: ce and we high (static probability), ce toggles a cycle, Liberty power (mW) with "
          "the clock pin's share, and the clock-pin power of cycles with ce low",
          ["macro", "master", "ce high", "ce toggles", "we high", "clk pin", "dynamic", "leakage uW", "allowance",
           "ce low"], rows)
    sram_gating = sram_clock_saving + sram_net_saving - gate_cost * len(ungated_macros)
    sram_gates_cost = gate_cost * len(ungated_macros)
    print(f"srams: clock-pin power on cycles with ce low {mw(sram_clock_saving):.3f} mW, their clock nets "
          f"{mw(sram_net_saving):.3f} mW, {len(ungated_macros)} gates about {mw(sram_gates_cost):.3f} mW, "
          f"so a gate on each macro clock saves {mw(sram_gating):.3f} mW")

    # clock tree by level
    levels = defaultdict(lambda: [0, Counter(), 0.0, 0.0])
    for name, level in clock_cells.items():
        key = (clock_domain.get(name, "?"), level)
        levels[key][0] += 1
        levels[key][1][master_of[name].replace("_ASAP7_75t", "")] += 1
        levels[key][2] += power[name][1]
        levels[key][3] += power[name][2]
    rows = []
    for (domain, level), (count, masters, internal, switching) in sorted(levels.items()):
        rows.append([domain, level, count, ", ".join(f"{n} {m}" for m, n in masters.most_common(4)),
                     f"{mw(internal):.3f}", f"{mw(switching):.3f}"])
    table("clock network by stage from the port (mW; switching is that of the net each stage drives)",
          ["clock", "stage", "cells", "masters", "internal", "switching"], rows)

    # leaf buffers, those that drive a register or sram clock pin, resized in the study's session and timed in its
    # own sessions at SS and FF
    sink_set = {name for name in sinks if not is_gate(name)}
    leaves = [name for name in clock_cells if not is_gate(name)
              and any(load in sink_set for net in outputs_of(name) for load, _ in loads.get(net, []))]
    larger = [name for name in leaves if int(DRIVE.search(master_of[name]).group(1)) > 8]
    resized = read_table(paths["leaves"])
    changed = [name for name, row in resized.items() if row[0] != master_of[name]]
    if sorted(changed) != sorted(larger):
        fail(f"the session resized {len(changed)} leaf buffers, the netlist has {len(larger)} larger than "
             f"{LEAF_TARGET}")
    leaf_saving = sum(sum(power[name][1:4]) - sum(row[1:4]) for name, row in resized.items())
    print(f"clock leaves: {len(leaves)} buffers drive register and sram clock pins, {len(larger)} of them larger "
          f"than {LEAF_TARGET}, internal {mw(sum(power[name][1] for name in larger)):.3f} mW; at {LEAF_TARGET} they "
          f"and their {len(resized) - len(changed)} drivers save {mw(leaf_saving):.3f} mW")
    rows = []
    for corner in ("SS", "FF"):
        lines = [line.rstrip("\n").split("\t") for line in open(paths[f"leaves {corner}"])][2:]
        rows += [line for line in lines if len(line) == 7]
    if len(rows) != 4:
        fail("the leaf timing tables do not hold a row before and after at SS and FF")
    table("clock tree with the leaves resized, functional mode (ps): worst setup and hold slack, and the largest "
          "insertion delay, skew and slew over the clk sinks", ["corner", "tree", "setup", "hold", "insertion",
                                                                "skew", "slew"], rows)

    # hold buffers
    rows = []
    for kind in ["scan_clk", "scan_hclk", "data_clk", "data_hclk", "sram", "output", "mixed", "none",
                 "behind input ports", "behind input ports, scan"]:
        if kind not in hold_power:
            continue
        internal, switching, leakage, count = hold_power[kind]
        rows.append([kind, count, f"{mw(internal):.3f}", f"{mw(switching):.3f}", f"{mw(internal + switching):.3f}",
                     f"{leakage * 1e6:.1f}"])
    table("hold buffers (hold<N>) by endpoint class of scripts/hold_buffers.py (mW)",
          ["class", "buffers", "internal", "switching", "dynamic", "leakage uW"], rows)

    # setup slack at SS of the sign-off run, every timed endpoint, and the logic in cones with room
    slacks = {}
    for line in open(paths["setup"]):
        found = SLACK_LINE.match(line)
        if found and found.group(1) == "0":
            pin = found.group(3).replace("\\", "")
            slacks[pin] = min(slacks.get(pin, 1e9), float(found.group(2)) * 1e3)
    if not slacks:
        fail(f"{paths['setup']} holds no setup slack")
    rows = []
    for low, high in zip(SLACK_BINS, SLACK_BINS[1:]):
        count = sum(1 for value in slacks.values() if low <= value < high)
        label = f"{low:.0f} ps or more" if high > 1e8 else f"{low:.0f} to {high:.0f} ps"
        rows.append([label, count, f"{100.0 * count / len(slacks):.1f}"])
    rows.insert(0, ["below 0 ps", sum(1 for value in slacks.values() if value < 0), ""])
    table(f"setup slack of {len(slacks)} endpoints, functional mode at SS, sign-off timing",
          ["slack", "endpoints", "%"], rows)

    cone = {}

    def cone_slack(name):
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in cone:
                continue
            following = []
            worst = 1e9
            for net in outputs_of(current):
                for load, pin in loads.get(net, []):
                    if load in ending or is_macro(load) or load in clock_cells:
                        worst = min(worst, slacks.get(f"{load}/{pin}", 1e9))
                    else:
                        following.append(load)
                if net in port_outputs:
                    worst = min(worst, slacks.get(net, 1e9))
            if expanded:
                cone[current] = min([worst] + [cone.get(item, 1e9) for item in following])
                continue
            stack.append((current, True))
            stack += [(item, False) for item in following if item not in cone]
        return cone[name]

    sized = [0, 0.0, 0.0]
    for name in master_of:
        if not logic(name) or HOLD_NAME.match(name) or PORT_BUFFER.match(name) or SCAN_BUFFER.match(name):
            continue
        found = DRIVE.search(master_of[name])
        if not found or int(found.group(1)) < 2 or master_of[name].startswith("TIE"):
            continue
        if cone_slack(name) >= SIZING_SLACK_PS:
            sized[0] += 1
            sized[1] += power[name][1] + power[name][2]
    sized[2] = sized[1] * SIZING_SHARE
    print(f"sizing: {sized[0]} logic cells of drive 2 or more whose every endpoint has {SIZING_SLACK_PS} ps of setup "
          f"slack at SS draw {mw(sized[1]):.3f} mW; a step down at {SIZING_SHARE:.0%} of that saves about "
          f"{mw(sized[2]):.3f} mW")

    # candidates, savings in the sign-off figure
    scan_hold = hold_power.get("scan_clk", [0.0] * 4)
    scan_hold_hclk = hold_power.get("scan_hclk", [0.0] * 4)
    port_hold = [a - b for a, b in zip(hold_power.get("behind input ports", [0.0] * 4),
                                       hold_power.get("behind input ports, scan", [0.0] * 4))]
    candidates = [
        ("gate on each SRAM clock, enabled by ce", sram_gating),
        ("gates on rarely written ungated arrays", ungated_storage),
        ("finer gates on rarely written arrays behind the two gates", gated_storage),
        ("leaf clock buffers at BUFx8", leaf_saving),
        ("scan data inputs without the margin, chains by branch (1.4)",
         sum(scan_hold[:3]) * (1 - SCAN_HOLD_KEPT) + sum(scan_hold_hclk[:3])),
        ("half of the port hold buffers (1.5)", sum(port_hold[:3]) * (1 - PORT_HOLD_KEPT)),
        ("logic with 150 ps of setup slack a size down", sized[2]),
    ]
    rows = [[label, f"{mw(value):.3f}"] for label, value in candidates]
    saved = sum(value for _, value in candidates)
    rows.append(["all of the above", f"{mw(saved):.3f}"])
    table("candidates, estimated saving in the sign-off figure (mW)", ["candidate", "saving"], rows,
          f"sign-off figure {signoff_mw:.3f} mW, with every candidate {signoff_mw - mw(saved):.3f} mW, "
          f"without the SRAM clock gates {signoff_mw - mw(saved - sram_gating):.3f} mW; not counted: "
          f"datapath arrays ungated {mw(ungated_datapath):.3f} mW and gated {mw(gated_datapath):.3f} mW")

    # gating coverage by unit, and every gate with its duty and what it feeds
    coverage = defaultdict(lambda: [0, 0, 0, 0, 0.0, 0.0, 0.0])
    for name in register_rows:
        row = coverage[unit_name(name)]
        gated = bool(sink_gate.get(name))
        row[0] += 1
        row[1] += gated
        row[4 if gated else 5] += sum(clock_only[name][1:3])
    for name in macros:
        row = coverage[unit_name(name)]
        row[2] += 1
        row[3] += bool(sink_gate.get(name))
        row[6] += sram_clock_power[name]
    below = Counter()
    for sink, gate in sink_gate.items():
        if is_gate(sink):
            continue
        while gate:
            below[gate] += 1
            gate = cell_gate.get(gate)
    gate_info = {}
    for name in sorted(gate_kind, key=lambda name: (order.index(gate_kind[name]), name)):
        registers = [sink for sink in behind_gate[name] if is_register(sink)]
        srams = [sink for sink in behind_gate[name] if is_macro(sink)]
        buffers = [cell for cell, upstream in cell_gate.items() if upstream == name and not is_gate(cell)]
        arrays = Counter(re.sub(r"\[\d+\]", "", register_group(sink)) for sink in registers).most_common()
        gate_info[name] = {
            "class": gate_kind[name],
            "parent": cell_gate.get(name, ""),
            "registers": len(registers),
            "srams": len(srams),
            "sinks_below": below[name],
            "enable_high": (pin_activity(name, "ENA") or (0.0, 0.0))[1],
            "duty": (pin_activity(name, "GCLK") or (0.0, 0.0))[0] / (2 * clock_rate),
            "buffers": len(buffers),
            "gate_mw": mw(sum(power[name][1:4])),
            "enable_logic_mw": mw(enable_logic[name]),
            "buffers_mw": mw(sum(sum(power[cell][1:4]) for cell in buffers)),
            "clock_pins_mw": mw(sum(sum(clock_only[sink][1:3]) for sink in registers)
                                + sum(sram_clock_power[sink] for sink in srams)),
            "arrays": {array: count for array, count in arrays},
        }
    gate_classes = {}
    for kind in ["clock gates", *NEW_GATE_KINDS]:
        members = [info for info in gate_info.values() if info["class"] == kind]
        if members:
            gate_classes[kind] = {key: sum(info[key] for info in members) for key in
                                  ["registers", "srams", "gate_mw", "enable_logic_mw", "buffers_mw", "clock_pins_mw"]}
            gate_classes[kind]["gates"] = len(members)

    with open(os.path.join(arguments.study, "gating.txt"), "w") as file, contextlib.redirect_stdout(file):
        print(f"clock gating of {paths['layout']}, made by scripts/power_study.py from the activity of {arguments.run}")
        rows = []
        for unit in sorted(coverage):
            registers, gated, srams, gated_srams, gated_power, ungated_power, sram_power = coverage[unit]
            rows.append([unit, registers, gated, f"{100.0 * gated / registers:.1f}" if registers else "", srams or "",
                         gated_srams if srams else "", f"{mw(gated_power):.3f}", f"{mw(ungated_power):.3f}",
                         f"{mw(sram_power):.3f}" if srams else ""])
        totals = [sum(row[column] for row in coverage.values()) for column in range(7)]
        rows.append(["total", totals[0], totals[1], f"{100.0 * totals[1] / totals[0]:.1f}", totals[2], totals[3],
                     f"{mw(totals[4]):.3f}", f"{mw(totals[5]):.3f}", f"{mw(totals[6]):.3f}"])
        table("registers and SRAM clock pins behind a clock gate, by unit, and the power of their clock pins (mW)",
              ["unit", "registers", "gated", "%", "SRAMs", "gated", "gated clock pins", "ungated clock pins",
               "SRAM clock pins"], rows)
        rows = []
        for name, info in gate_info.items():
            arrays = list(info["arrays"].items())
            behind = f"{arrays[0][0]} {arrays[0][1]}" if arrays else ""
            if len(arrays) > 1:
                behind += f" and {len(arrays) - 1} more"
            rows.append([name, info["class"].replace(" clock gates", "").replace("clock gates", "lane, builder"),
                         info["parent"], info["registers"], info["srams"], info["sinks_below"],
                         f"{info['enable_high']:.4f}", f"{info['duty']:.4f}", info["buffers"],
                         f"{info['gate_mw'] * 1e3:.1f}", f"{info['enable_logic_mw'] * 1e3:.1f}",
                         f"{info['buffers_mw']:.3f}", f"{info['clock_pins_mw']:.3f}", behind])
        table("clock gates: enable high (static probability of ENA), duty (GCLK pulses a clk cycle), the registers, "
              "SRAMs and sinks at every level below, and the power of the gate and its own enable logic (uW), of the "
              "buffers up to the next gates and of the register and SRAM clock pins (mW)",
              ["gate", "class", "above", "registers", "SRAMs", "below", "enable high", "duty", "buffers", "gate",
               "enable logic", "buffers mW", "clock pins mW", "registers behind, largest array"], rows)
        rows = [["lane and builder gates" if kind == "clock gates" and new_gates else kind, values["gates"],
                 values["registers"], values["srams"], f"{values['gate_mw']:.3f}",
                 f"{values['enable_logic_mw']:.3f}", f"{values['buffers_mw']:.3f}", f"{values['clock_pins_mw']:.3f}"]
                for kind, values in gate_classes.items()]
        table("clock gates by class (mW)", ["class", "gates", "registers", "SRAMs", "gates", "enable logic",
                                            "buffers behind", "clock pins behind"], rows,
              "enable logic: cells whose every path ends at gate enables, also counted in the combinational logic")

    # every register and SRAM clock pin with its leaf's power shared among the pins on the leaf's net, for a
    # comparison of two layouts
    with open(os.path.join(arguments.study, "clock_sinks.tsv"), "w") as file:
        file.write("# written by scripts/power_study.py\n")
        file.write("sink\tkind\tunit\tgate\tgate_class\tclock_pin_w\tdriver\tdriver_kind\tdriver_share_w\n")
        for name in sorted(register_rows + macros):
            if is_macro(name):
                kind, pin_power = "sram", sum(power[name][1:4])
            else:
                kind, pin_power = "register", sum(clock_only[name][1:3])
            net = net_of(name, clock_pin(name))
            source = driver.get(net, ("", ""))[0] if net else ""
            share = sum(power[source][1:4]) / len(loads[net]) if source in clock_cells else 0.0
            gate = sink_gate.get(name) or ""
            source_kind = gate_kind.get(source, "clock buffer") if source in clock_cells else ""
            file.write(f"{name}\t{kind}\t{unit_name(name)}\t{gate}\t{gate_kind.get(gate, '')}\t{pin_power:.9e}\t"
                       f"{source}\t{source_kind}\t{share:.9e}\n")

    # summary figures for the candidate table
    summary = {
        "signoff_mw": signoff_mw,
        "sum_mw": total_mw,
        "difference_mw": difference,
        "allowance_mw": allowance_mw,
        "classes_mw": {kind: mw(sum(values[:3])) for kind, values in classes.items()},
        "dynamic_mw": {kind: mw(sum(values[:2])) for kind, values in classes.items()},
        "class_cells": {kind: values[3] for kind, values in classes.items()},
        "hold_mw": {kind: mw(sum(values[:2])) for kind, values in hold_power.items()},
        "hold_counts": {kind: values[3] for kind, values in hold_power.items()},
        "sram_clock_ce_low_mw": mw(sram_clock_saving),
        "gate_cost_mw": mw(gate_cost),
        "gating_ungated_storage_mw": mw(ungated_storage),
        "gating_ungated_datapath_mw": mw(ungated_datapath),
        "gating_gated_storage_mw": mw(gated_storage),
        "gating_gated_datapath_mw": mw(gated_datapath),
        "sizing_mw": mw(sized[2]),
        "sram_gating_mw": mw(sram_gating),
        "leaf_buffers_mw": mw(leaf_saving),
        "candidates_mw": {label: mw(value) for label, value in candidates},
        "gates": {name: {"enable_high": row[4], "pulses_passed": row[5], "registers": row[1],
                         **gate_info.get(name, {})}
                  for name, row in gate_rows.items()},
        "gate_classes": gate_classes,
        "coverage": {unit: dict(zip(["registers", "gated_registers", "srams", "gated_srams", "gated_clock_pins_mw",
                                     "ungated_clock_pins_mw", "sram_clock_pins_mw"],
                                    [*values[:4], *map(mw, values[4:])]))
                     for unit, values in sorted(coverage.items())},
    }
    with open(os.path.join(arguments.study, "summary.json"), "w") as file:
        json.dump(summary, file, indent=1)
    print(f"power study: wrote {arguments.study}/registers.tsv, ungated_arrays.tsv, gated_arrays.tsv and summary.json")


def def_section(path, section):
    digest = hashlib.sha256()
    inside = False
    with open(path, "rb") as file:
        for line in file:
            if line.startswith(section.encode() + b" "):
                inside = True
            if inside:
                digest.update(line)
                if line.startswith(b"END " + section.encode()):
                    break
    if not inside:
        fail(f"{path} has no {section} section")
    return digest.hexdigest()


MACRO_ENERGY = {}


def macro_clock_energy(master, paths):
    # energy of one clk transition of a macro, the mean of its rise and fall tables, in joules
    if master in MACRO_ENERGY:
        return MACRO_ENERGY[master]
    for path in paths:
        if os.path.basename(path) != f"{master}.lib":
            continue
        text = open(path).read()
        start = text.find("pin(clk)")
        end = min(index for index in (text.find("pin(", start + 1), text.find("bus(", start + 1), len(text))
                  if index > 0)
        values = [float(value) for value in re.findall(r'values\s*\(\s*"([0-9.]+)', text[start:end])]
        if start < 0 or not values:
            fail(f"no clk internal power in {path}")
        # internal energy is in the unit of capacitance times volts squared
        load = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
        if not load:
            fail(f"no capacitive_load_unit in {path}")
        scale = float(load.group(1)) * (1e-12 if load.group(2).lower() == "pf" else 1e-15)
        MACRO_ENERGY[master] = statistics.mean(values) * scale
        return MACRO_ENERGY[master]
    fail(f"no liberty file of {master}")


if __name__ == "__main__":
    main()
