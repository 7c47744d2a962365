#!/usr/bin/env python3
import argparse
import bisect
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile
import tomllib

DEF_SCALE = 1000.0
HORIZONTAL_PIN_LAYERS = {"M4", "M6"}
VERTICAL_PIN_LAYERS = {"M5", "M7"}
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_LAYER = "M9"
FABRIC_PORTS = re.compile(r"^(ahb_.*|hresetn|scan_in\[7\]|scan_out\[7\])$")
CLOCKS = {"clk", "hclk"}
STATIC_INPUTS = {"scan_en", "test_mode"}
ASYNC_RESET = "rst_n"
LOAD_FF = 10.0
TRANSITION_PS = 20.0
CASE_VALUES = {"func": "0", "shift": "1"}
STA_TIMEOUT = 900

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def same(a, b):
    return all(abs(x - y) < 0.0015 for x, y in zip(a, b))


# layout views

def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orientation]


def read_def(path):
    text = open(path).read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit(f"check views: no DIEAREA in {path}")
    die = tuple(int(v) / DEF_SCALE for v in die.groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"check views: no PINS section in {path}")
    pins = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\w+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?"
                    r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                ax, ay = orient(int(x1), int(y1), orientation)
                bx, by = orient(int(x2), int(y2), orientation)
                rect = (min(ax, bx) + px, min(ay, by) + py, max(ax, bx) + px, max(ay, by) + py)
                shapes.append((layer, tuple(v / DEF_SCALE for v in rect)))
        pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return die, pins


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"check views: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    origin = re.search(r"ORIGIN (-?[\d.]+) (-?[\d.]+)", body)
    block = re.search(r"CLASS (\w+)", body)
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": layer_rects(pin_body),
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    return {
        "name": macro.group(1),
        "class": block.group(1) if block else "",
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": layer_rects(obstruction.group(1)) if obstruction else [],
    }


def layer_rects(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(?:MASK \d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if found:
            shapes.append((layer, tuple(float(v) for v in found.groups())))
    return shapes


def side_of(rect, die):
    x1, y1, x2, y2 = rect
    sides = []
    if abs(y1 - die[1]) < 0.0015:
        sides.append("south")
    if abs(y2 - die[3]) < 0.0015:
        sides.append("north")
    if abs(x1 - die[0]) < 0.0015:
        sides.append("west")
    if abs(x2 - die[2]) < 0.0015:
        sides.append("east")
    return sides


def check_layout(lef_path, def_path):
    die, def_pins = read_def(def_path)
    lef = read_lef(lef_path)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"die {width:.3f} x {height:.3f} um, DEF {len(def_pins)} pins, LEF {len(lef['pins'])} pins")

    if lef["name"] != "drava" or lef["class"] != "BLOCK":
        fail(f"LEF macro {lef['name']} of class {lef['class']}, expected drava of class BLOCK")
    if lef["size"] is None or not same(lef["size"], (width, height)):
        fail(f"LEF size {lef['size']} differs from the die {width:.3f} x {height:.3f}")
    if not same(lef["origin"], (die[0], die[1])):
        fail(f"LEF origin {lef['origin']} differs from the die origin {die[:2]}")

    # signal pins against the layout
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    if missing:
        fail(f"{len(missing)} ports of the layout have no LEF pin: {' '.join(missing[:10])}")
    if extra:
        fail(f"{len(extra)} LEF pins are no port of the layout: {' '.join(extra[:10])}")
    by_side = collections.Counter()
    for name, pin in sorted(def_pins.items()):
        if name not in lef["pins"] or pin["use"] in ("POWER", "GROUND"):
            continue
        lef_pin = lef["pins"][name]
        if lef_pin["direction"] != pin["direction"]:
            fail(f"{name} is {lef_pin['direction']} in the LEF and {pin['direction']} in the layout")
        lef_shapes, def_shapes = sorted(lef_pin["shapes"]), sorted(pin["shapes"])
        if len(lef_shapes) != len(def_shapes) or not all(
                a[0] == b[0] and same(a[1], b[1]) for a, b in zip(lef_shapes, def_shapes)):
            fail(f"{name} has shapes {lef_shapes} in the LEF and {def_shapes} in the layout")
            continue
        if len(lef_pin["shapes"]) != 1:
            fail(f"{name} has {len(lef_pin['shapes'])} shapes, expected one")
            continue
        layer, rect = lef_pin["shapes"][0]
        sides = side_of(rect, die)
        if len(sides) != 1:
            fail(f"{name} on {layer} at {rect} touches the die edges {sides or 'none'}")
            continue
        side = sides[0]
        wanted = HORIZONTAL_PIN_LAYERS if side in ("east", "west") else VERTICAL_PIN_LAYERS
        if layer not in wanted:
            fail(f"{name} is on {layer} at the {side} edge, expected one of {sorted(wanted)}")
        by_side[side, layer] += 1
    for side in ("north", "south", "east", "west"):
        layers = ", ".join(f"{layer} {count}" for (edge, layer), count in sorted(by_side.items()) if edge == side)
        print(f"pins {side}: {sum(c for (edge, _), c in by_side.items() if edge == side)} ({layers})")
    for name in sorted(CLOCKS | {ASYNC_RESET}):
        if name in lef["pins"] and lef["pins"][name]["shapes"]:
            layer, rect = lef["pins"][name]["shapes"][0]
            print(f"pin {name}: {layer} at ({(rect[0] + rect[2]) / 2:.3f}, {(rect[1] + rect[3]) / 2:.3f}) um")

    # supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in lef["pins"] or name not in def_pins:
            fail(f"supply pin {name} is missing from the {'LEF' if name not in lef['pins'] else 'layout'}")
            continue
        lef_pin = lef["pins"][name]
        layers = {layer for layer, _ in lef_pin["shapes"]}
        if lef_pin["use"] != use or layers != {SUPPLY_LAYER}:
            fail(f"{name} is USE {lef_pin['use']} on {sorted(layers)}, expected USE {use} on {SUPPLY_LAYER}")
        lef_rects = sorted(rect for _, rect in lef_pin["shapes"])
        def_rects = sorted(rect for _, rect in def_pins[name]["shapes"])
        if len(lef_rects) != len(def_rects) or not all(same(a, b) for a, b in zip(lef_rects, def_rects)):
            fail(f"{name} has {len(lef_rects)} straps in the LEF and {len(def_rects)} in the layout, or they differ")
        if lef_rects:
            print(f"supply {name}: {len(lef_rects)} straps on {SUPPLY_LAYER}, "
                  f"x {lef_rects[0][0]:.3f} to {lef_rects[-1][2]:.3f}, y {lef_rects[0][1]:.3f} to {lef_rects[0][3]:.3f} um")

    # obstructions
    for layer in OBSTRUCTED_LAYERS:
        rects = [rect for name, rect in lef["obstructions"] if name == layer]
        if not rects:
            fail(f"no obstruction on {layer}")
            continue
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        covered = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
        if covered < 0.8 * width * height:
            fail(f"obstructions on {layer} cover {covered:.0f} um2 of the {width * height:.0f} um2 die")
        print(f"obstruction {layer}: {len(rects)} rectangles, ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g})")
    return def_pins


# timing views

def read_liberty(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [[float(v) for v in values.split(",")] for values in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = list(zip(variables, indices))
    library = re.search(r'library \("?(\w+)"?\)', text)
    cell = re.search(r'cell \("?(\w+)"?\)', text)
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{', text):
        start = match.end()
        end = text.find('\n    pin("', start)
        end = len(text) if end < 0 else end
        body = text[start:end]
        direction = re.search(r"direction : (\w+);", body)
        arcs = []
        for arc in re.split(r"\n      timing\(\) \{", body)[1:]:
            related = re.search(r'related_pin : "([^"]+)";', arc)
            kind = re.search(r"timing_type : (\w+);", arc)
            early = "sdf_cond" in arc
            tables = {}
            for table, template, values in re.findall(
                    r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\) \{\s*values\(([^;]*)\);", arc):
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                tables[table] = (template, rows)
            arcs.append({
                "related": related.group(1) if related else "",
                "type": kind.group(1) if kind else "combinational",
                "early": early,
                "tables": tables,
            })
        pins[match.group(1)] = {"direction": direction.group(1) if direction else "", "arcs": arcs}
    return library.group(1) if library else "", cell.group(1) if cell else "", templates, pins


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (point - low) / (high - low)


def clock_to_output(templates, arc, table):
    template, rows = arc["tables"][table]
    axes = templates[template]
    row = rows[0]
    for variable, index in axes:
        if variable == "total_output_net_capacitance":
            return interpolate(index, row, LOAD_FF)
    raise SystemExit(f"check views: template {template} has no load axis")


def lookup(templates, template, rows, transition=TRANSITION_PS, load=LOAD_FF):
    axes = templates[template]
    points = [load if variable == "total_output_net_capacitance" else transition for variable, _ in axes]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], points[0])
    column = [interpolate(axes[1][1], row, points[1]) for row in rows]
    return interpolate(axes[0][1], column, points[0])


def opensta_ports(path):
    script = (f"read_liberty {{{path}}}\n"
              "set cells [get_lib_cells */drava]\n"
              "puts \"cells [llength $cells]\"\n"
              "foreach pin [get_lib_pins -of_objects $cells] {\n"
              "    puts \"port [get_property $pin name] [get_property $pin direction]\"\n"
              "}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", file.name],
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"OpenSTA did not run on {path}: {error}")
        return None
    finally:
        os.unlink(file.name)
    output = run.stdout + run.stderr
    if run.returncode != 0 or "cells 1" not in output or re.search(r"^(Error|\[ERROR)", output, re.M):
        fail(f"OpenSTA could not read {path}: {output.strip().splitlines()[-3:]}")
        return None
    return dict(re.findall(r"^port (\S+) (\w+)$", output, re.M))


def expected_clock(name):
    return "hclk" if FABRIC_PORTS.match(name) else "clk"


def check_timing(path, def_pins, unread):
    print(f"-- {os.path.basename(path)}")
    ports = opensta_ports(path)
    library, cell, templates, pins = read_liberty(path)
    if cell != "drava":
        fail(f"{path} describes cell {cell!r}, expected drava")
    stem = os.path.splitext(os.path.basename(path))[0]
    if library != stem:
        fail(f"{path} names its library {library!r}, expected {stem}")
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if ports is not None:
        buses = {name.split("[")[0] for name in ports if "[" in name}
        bits = {name: direction for name, direction in ports.items() if name not in buses}
        if set(bits) != set(signals):
            fail(f"OpenSTA sees {len(bits)} ports in {path}, the layout has {len(signals)}: "
                 f"{' '.join(sorted(set(bits) ^ set(signals))[:10])}")
        turned = [name for name, direction in bits.items()
                  if name in signals and direction.upper() != signals[name]["direction"]]
        if turned:
            fail(f"OpenSTA reads {len(turned)} ports of {path} with another direction: {' '.join(sorted(turned)[:10])}")
        print(f"OpenSTA read {len(bits)} ports")
    counts = collections.Counter()
    for name, pin in sorted(signals.items()):
        lib_pin = pins.get(name)
        if lib_pin is None:
            fail(f"{name} is missing from {path}")
            continue
        if lib_pin["direction"].upper() != pin["direction"]:
            fail(f"{name} is {lib_pin['direction']} in {path} and {pin['direction']} in the layout")
        kinds = {(arc["type"], arc["related"]) for arc in lib_pin["arcs"]}
        clock = expected_clock(name)
        if pin["direction"] == "OUTPUT":
            if ("rising_edge", clock) not in kinds:
                fail(f"{name} has no clock-to-output arc from {clock} in {path}")
            counts["outputs with clock-to-output"] += ("rising_edge", clock) in kinds
            counts["outputs with a combinational arc from rst_n"] += ("combinational", ASYNC_RESET) in kinds
        elif name in CLOCKS:
            if ("minimum_period", name) not in kinds or "max_clock_tree_path" not in {kind for kind, _ in kinds}:
                fail(f"clock {name} has no period or insertion delay in {path}")
        elif name in STATIC_INPUTS or name in unread:
            if kinds:
                fail(f"{name} is static or unread, yet has arcs {sorted(kinds)} in {path}")
            counts["inputs static or unread"] += 1
        elif name == ASYNC_RESET:
            if ("setup_rising", "clk") not in kinds:
                fail(f"{name} has no release check against clk in {path}")
        else:
            for check in ("setup_rising", "hold_rising"):
                if (check, clock) not in kinds:
                    fail(f"{name} has no {check} check against {clock} in {path}")
            counts["inputs with setup and hold"] += ("setup_rising", clock) in kinds and ("hold_rising", clock) in kinds
    for label, count in sorted(counts.items()):
        print(f"{label}: {count}")
    return templates, pins


def scan_summary(timing):
    templates, pins = timing
    for clock, members in (("clk", [f"[{bit}]" for bit in range(7)]), ("hclk", ["[7]"])):
        checks = collections.defaultdict(list)
        outputs = []
        for member in members:
            for arc in pins.get("scan_in" + member, {"arcs": []})["arcs"]:
                if arc["type"] in ("setup_rising", "hold_rising") and arc["related"] == clock:
                    checks[arc["type"]] += [lookup(templates, *arc["tables"][table])
                                            for table in ("rise_constraint", "fall_constraint") if table in arc["tables"]]
            for arc in pins.get("scan_out" + member, {"arcs": []})["arcs"]:
                if arc["type"] == "rising_edge" and arc["related"] == clock and not arc["early"]:
                    outputs += [lookup(templates, *arc["tables"][table]) for table in ("cell_rise", "cell_fall")]
        if not checks["setup_rising"] or not checks["hold_rising"] or not outputs:
            fail(f"scan ports of {clock} lack setup, hold or clock-to-output arcs")
            continue
        print(f"scan ports of {clock} at {TRANSITION_PS:g} ps and {LOAD_FF:g} fF: setup up to "
              f"{max(checks['setup_rising']):.1f} ps, hold up to {max(checks['hold_rising']):.1f} ps, "
              f"clock-to-output {min(outputs):.1f} to {max(outputs):.1f} ps")


def compare_modes(functional, shift, corner):
    changed = 0
    total = 0
    for name, pin in functional[1].items():
        others = shift[1].get(name, {"arcs": []})["arcs"]
        for index, arc in enumerate(pin["arcs"]):
            total += 1
            other = others[index] if index < len(others) else None
            if other is None or (other["type"], other["related"]) != (arc["type"], arc["related"]) or \
                    {key: rows for key, (_, rows) in other["tables"].items()} != \
                    {key: rows for key, (_, rows) in arc["tables"].items()}:
                changed += 1
    print(f"shift against functional at {corner}: {changed} of {total} arcs differ")
    if not changed:
        fail(f"the shift model of {corner} has the functional model's arcs")


def compare_corners(slow, fast):
    slow_templates, slow_pins = slow
    fast_templates, fast_pins = fast
    ratios = []
    for name, pin in sorted(slow_pins.items()):
        for arc in pin["arcs"]:
            if arc["type"] != "rising_edge" or arc["early"]:
                continue
            match = [other for other in fast_pins.get(name, {"arcs": []})["arcs"]
                     if other["type"] == "rising_edge" and not other["early"] and other["related"] == arc["related"]]
            if not match:
                fail(f"{name} has a late clock-to-output arc in the slow view only")
                continue
            for table in ("cell_rise", "cell_fall"):
                slow_delay = clock_to_output(slow_templates, arc, table)
                fast_delay = clock_to_output(fast_templates, match[0], table)
                if not fast_delay < slow_delay:
                    fail(f"{name} {table} from {arc['related']} is {fast_delay:.1f} ps fast and {slow_delay:.1f} ps slow")
                ratios.append((fast_delay / slow_delay, name, table, fast_delay, slow_delay))
    if not ratios:
        fail("no clock-to-output arc to compare between the corners")
        return
    ratios.sort()
    low, high = ratios[0], ratios[-1]
    print(f"fast against slow clock-to-output at {LOAD_FF:g} fF, {len(ratios)} tables: ratio {low[0]:.2f} "
          f"({low[1]} {low[2]}, {low[3]:.1f} against {low[4]:.1f} ps) to {high[0]:.2f} "
          f"({high[1]} {high[2]}, {high[3]:.1f} against {high[4]:.1f} ps)")


# constraints of the views

CONSTRAINT_SCRIPT = """source flow/settings.tcl
set corners [list {corner}]
# corners.tcl also reads the abstracts for the layout tool, and OpenSTA needs none
proc read_lef {{path}} {{}}
source flow/corners.tcl
read_verilog {{{netlist}}}
link_design drava
read_spef {{{spef}}}
puts "constraints: reading"
read_sdc {{{sdc}}}
puts "constraints: read"
check_setup -verbose -no_input_delay -no_output_delay
foreach port [all_inputs] {{
    puts "constraints: input [get_full_name $port]"
}}
foreach port [all_outputs] {{
    puts "constraints: output [get_full_name $port]"
}}
write_sdc -no_timestamp {{{normalized}}}
puts "constraints: done"
"""


def run_sta(script, label):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", file.name], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=STA_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"OpenSTA did not run on {label}: {error}"
    finally:
        os.unlink(file.name)
    return run, ""


def sdc_commands(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


PORTS = r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]"


def port_groups(command):
    return [(braced or bare).split() for braced, bare in re.findall(PORTS, command)]


def port_names(command):
    return [name for group in port_groups(command) for name in group]


def delay_corners(command):
    edges = [edge for edge in ("rise", "fall") if f"-{edge}" in command.split()] or ["rise", "fall"]
    sides = [side for side in ("min", "max") if f"-{side}" in command.split()] or ["min", "max"]
    return {(edge, side) for edge in edges for side in sides}


def read_constraints(path):
    found = {"input": collections.defaultdict(set), "output": collections.defaultdict(set), "clock": {},
             "case": {}, "bounded": set(), "hold_free": set()}
    for command in sdc_commands(path):
        word = command.split()[0]
        if word in ("set_input_delay", "set_output_delay"):
            groups = port_groups(command)
            if not groups:
                continue
            for name in groups[-1]:
                found[word[4:-6]][name] |= delay_corners(command)
        elif word == "create_clock":
            period = re.search(r"-period (\S+)", command)
            for name in port_names(command):
                found["clock"][name] = float(period.group(1)) if period else None
        elif word == "set_case_analysis":
            for name in port_names(command):
                found["case"][name] = command.split()[1]
        elif word in ("set_max_delay", "set_false_path"):
            start = re.search(r"-from " + PORTS, command)
            if not start:
                continue
            names = set((start.group(1) or start.group(2)).split())
            if word == "set_max_delay":
                found["bounded"] |= names
            elif "-hold" in command.split() and "-to" not in command:
                found["hold_free"] |= names
    return found


def check_constraints(views, corner, mode, sdc=None, layout_ports=None, work=None):
    stem = f"drava_{corner}" if mode == "func" else f"drava_{mode}_{corner}"
    sdc = sdc or os.path.join(views, stem + ".sdc")
    netlist = os.path.join(views, "drava.v")
    spef = os.path.join(views, f"drava_{corner}.spef")
    label = os.path.basename(sdc)
    messages = []

    def problem(text):
        messages.append(f"{label}: {text}")

    for path in (sdc, netlist, spef):
        if not os.path.isfile(path):
            problem(f"{path} is missing")
    if messages:
        return messages, []
    normalized = os.path.join(work or tempfile.gettempdir(), f"{stem}.{mode}.{os.getpid()}.read.sdc")
    script = CONSTRAINT_SCRIPT.format(corner=corner.upper(), netlist=os.path.abspath(netlist),
                                      spef=os.path.abspath(spef), sdc=os.path.abspath(sdc), normalized=normalized)
    run, error = run_sta(script, label)
    if run is None:
        return [f"{label}: {error}"], []
    output = run.stdout
    if run.returncode != 0 or "constraints: done" not in output or not os.path.isfile(normalized):
        problem(f"OpenSTA stopped while reading it: {output.strip().splitlines()[-3:]}")
        return messages, []

    # every object that the constraints name must match
    reading = output.split("constraints: reading", 1)[1].split("constraints: read\n", 1)[0]
    for line in reading.splitlines():
        if re.match(r"^(Warning|Error)", line):
            problem(f"read_sdc: {line.strip()}")
    unset = re.findall(r"^  (\S+)$", output.split("constraints: read\n", 1)[1].split("constraints: input", 1)[0], re.M)

    inputs = re.findall(r"^constraints: input (\S+)$", output, re.M)
    outputs = re.findall(r"^constraints: output (\S+)$", output, re.M)
    if layout_ports is not None:
        netlist_ports = {name: "INPUT" for name in inputs} | {name: "OUTPUT" for name in outputs}
        if netlist_ports != layout_ports:
            differ = sorted(set(netlist_ports.items()) ^ set(layout_ports.items()))
            problem(f"the netlist's ports differ from the layout's: {differ[:10]}")

    # every port constrained
    found = read_constraints(normalized)
    os.unlink(normalized)
    complete = {(edge, side) for edge in ("rise", "fall") for side in ("min", "max")}
    kinds = collections.defaultdict(list)
    for name in inputs:
        delays = found["input"].get(name, set())
        if name in found["clock"]:
            kinds["clock"].append(name)
            if delays:
                problem(f"clock {name} also has an input delay")
        elif name in found["case"]:
            kinds["case"].append(f"{name} {found['case'][name]}")
            if found["case"][name] != CASE_VALUES[mode]:
                problem(f"{name} is held at {found['case'][name]}, expected {CASE_VALUES[mode]} in {mode} mode")
        elif delays == complete:
            kinds["input"].append(name)
        elif delays:
            problem(f"input {name} has input delays for {sorted(delays)} only")
        elif name in found["bounded"] and name in found["hold_free"]:
            kinds["bounded"].append(name)
        else:
            kinds["missing"].append(name)
            problem(f"input {name} has no input delay, clock or case analysis")
    for name in outputs:
        delays = found["output"].get(name, set())
        if delays == complete:
            kinds["output"].append(name)
        elif delays:
            problem(f"output {name} has output delays for {sorted(delays)} only")
        else:
            kinds["missing"].append(name)
            problem(f"output {name} has no output delay")
    # check_setup must list exactly the ports found here without a delay
    if sorted(unset) != sorted(kinds["bounded"] + kinds["missing"]):
        problem(f"check_setup lists {sorted(unset)[:10]} without a delay, the constraints "
                f"{sorted(kinds['bounded'] + kinds['missing'])[:10]}")
    for name in STATIC_INPUTS:
        if name in inputs and name not in found["case"]:
            problem(f"{name} is not held by case analysis")
    periods = ", ".join(f"{name} {period:g} ps" for name, period in sorted(found["clock"].items()))
    summary = [
        f"{label} with drava.v and drava_{corner}.spef: clocks {periods}",
        f"inputs {len(inputs)}: {len(kinds['input'])} with min and max input delays, {len(kinds['clock'])} clocks, "
        f"{len(kinds['case'])} held ({', '.join(kinds['case'])}), {len(kinds['bounded'])} bounded by a maximum "
        f"delay without hold ({' '.join(kinds['bounded'])})",
        f"outputs {len(outputs)}: {len(kinds['output'])} with min and max output delays",
    ]
    return messages, summary


def check_all_constraints(views, jobs, layout_ports, work):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = {pool.submit(check_constraints, views, corner, mode, None, layout_ports, work): (corner, mode)
                   for corner, mode in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    for corner, mode in jobs:
        messages, summary = results[corner, mode]
        print(f"-- constraints {mode} {corner}")
        for line in summary:
            print(line)
        for message in messages:
            fail(message)
        if not messages:
            print(f"constraints {mode} {corner}: every port constrained, every object matched")


# unread inputs allowed by the configuration and the files that it includes
def unread_inputs(config):
    with open(config, "rb") as file:
        data = tomllib.load(file)
    included = data.get("include", [])
    names = set()
    for path in [included] if isinstance(included, str) else included:
        names |= unread_inputs(path)
    return names | {name for entry in data.get("allow", []) if entry.get("what") == "unread_input"
                    for name in entry["names"]}


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views against the routed layout")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--shift-corners", nargs="*", default=["ss", "ff"])
    parser.add_argument("--config", default="signoff/drava.toml")
    parser.add_argument("--sdc", help="check only these constraints, with the views' netlist and parasitics")
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--mode", default="func", choices=sorted(CASE_VALUES))
    arguments = parser.parse_args()

    # one set of constraints alone
    if arguments.sdc:
        messages, summary = check_constraints(arguments.views, arguments.corner, arguments.mode, arguments.sdc)
        for line in summary:
            print(line)
        for message in messages:
            fail(message)
        if failures:
            print(f"check views: {len(failures)} failures")
            sys.exit(1)
        print("check views: constraints pass")
        return

    if not arguments.def_file:
        parser.error("--def is needed unless --sdc is given")
    lef = arguments.lef or os.path.join(arguments.views, "drava.lef")
    models = {("func", corner): os.path.join(arguments.views, f"drava_{corner}.lib") for corner in arguments.corners}
    models |= {("shift", corner): os.path.join(arguments.views, f"drava_shift_{corner}.lib")
               for corner in arguments.shift_corners}
    for path in [lef, arguments.def_file, os.path.join(arguments.views, "drava.v")] + list(models.values()):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if failures:
        sys.exit(1)

    def_pins = check_layout(lef, arguments.def_file)
    unread = unread_inputs(arguments.config)
    timing = {key: check_timing(path, def_pins, unread) for key, path in models.items()}
    for mode in ("func", "shift"):
        if (mode, "ss") in timing and (mode, "ff") in timing:
            print(f"-- {mode} ss against ff")
            compare_corners(timing[mode, "ss"], timing[mode, "ff"])
        else:
            fail(f"the slow and fast {mode} views are both needed to compare them")
    for corner in arguments.shift_corners:
        print(f"-- scan ports, shift {corner}")
        scan_summary(timing["shift", corner])
        if ("func", corner) in timing:
            compare_modes(timing["func", corner], timing["shift", corner], corner)

    layout_ports = {name: pin["direction"] for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    work = os.path.join(arguments.views, "work")
    os.makedirs(work, exist_ok=True)
    check_all_constraints(arguments.views, [(corner, mode) for mode, corner in models], layout_ports, work)

    if failures:
        print(f"check views: {len(failures)} failures")
        sys.exit(1)
    print("check views: pass")


if __name__ == "__main__":
    main()
