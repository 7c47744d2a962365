#!/usr/bin/env python3
import argparse
import json
import os
import sys

from power_study import NEW_GATE_KINDS, SUM_TOLERANCE_MW, table

CLASSES = ["SRAMs, Liberty", "clock buffers, root to leaves", "clock gates", *NEW_GATE_KINDS, "register clock pins",
           "registers, data", "combinational logic", "hold buffers", "port buffers", "scan buffers"]
LABELS = {"clock gates": "lane and builder gates"}

# the candidates of the before study, as its summary names them
ESTIMATES = [
    ("SRAM clock gates", ["gate on each SRAM clock, enabled by ce"]),
    ("array gates", ["gates on rarely written ungated arrays"]),
    ("second-level gates", ["finer gates on rarely written arrays behind the two gates"]),
    ("leaf buffers at BUFx8 and the rest of the tree", ["leaf clock buffers at BUFx8"]),
    ("scan and hold repair", ["scan data inputs without the margin, chains by branch (1.4)",
                              "half of the port hold buffers (1.5)"]),
    ("sizing down", ["logic with 150 ps of setup slack a size down"]),
]


def fail(text):
    print(f"power study compare: FAIL {text}")
    sys.exit(1)


def read_study(folder):
    paths = [os.path.join(folder, name) for name in ("summary.json", "clock_sinks.tsv")]
    for path in paths:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    summary = json.load(open(paths[0]))
    if abs(summary["difference_mw"]) > SUM_TOLERANCE_MW:
        fail(f"the classes of {folder} miss the sign-off figure by {summary['difference_mw']:+.6f} mW")
    sinks = {}
    with open(paths[1]) as file:
        header = file.readline()
        while header.startswith("#"):
            header = file.readline()
        columns = header.rstrip("\n").split("\t")
        for line in file:
            row = dict(zip(columns, line.rstrip("\n").split("\t")))
            row["clock_pin_mw"] = float(row["clock_pin_w"]) * 1e3
            row["share_mw"] = float(row["driver_share_w"]) * 1e3 if row["driver_kind"] == "clock buffer" else 0.0
            sinks[row["sink"]] = row

    # the clock sinks and the classes must be of one study
    checks = [("SRAMs, Liberty", "sram"), ("register clock pins", "register")]
    for kind, sink_kind in checks:
        total = sum(row["clock_pin_mw"] for row in sinks.values() if row["kind"] == sink_kind)
        if abs(total - summary["classes_mw"].get(kind, 0.0)) > 1e-5:
            fail(f"the {sink_kind} clock sinks of {folder} draw {total:.6f} mW, its class {kind} "
                 f"{summary['classes_mw'].get(kind, 0.0):.6f} mW")
    if abs(sum(summary["classes_mw"].values()) + summary["allowance_mw"] - summary["sum_mw"]) > 1e-5:
        fail(f"the classes of {folder} do not add up to its sum")
    return summary, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="study folder of the layout before")
    parser.add_argument("--after", required=True, help="study folder of the layout after")
    arguments = parser.parse_args()
    before, before_sinks = read_study(arguments.before)
    after, after_sinks = read_study(arguments.after)
    if before["allowance_mw"] != after["allowance_mw"]:
        fail(f"the SRAM allowance differs, {before['allowance_mw']} and {after['allowance_mw']} mW")

    print(f"power before ({arguments.before}) and after ({arguments.after}), made by scripts/power_study_compare.py")
    print(f"sign-off figures: before {before['signoff_mw']:.3f} mW, after {after['signoff_mw']:.3f} mW")

    # classes, dynamic power and one row of leakage as in the study
    rows = []
    for kind in CLASSES:
        if kind not in before["classes_mw"] and kind not in after["classes_mw"]:
            continue
        values = [study["dynamic_mw"].get(kind, 0.0) for study in (before, after)]
        cells = [study.get("class_cells", {}).get(kind, 0) for study in (before, after)]
        rows.append([LABELS.get(kind, kind), *(cells if kind != "register clock pins" else ["", ""]),
                     *(f"{value:.3f}" for value in values), f"{values[0] - values[1]:+.3f}"])
    leakage = [sum(study["classes_mw"].values()) - sum(study["dynamic_mw"].values()) for study in (before, after)]
    rows.append(["leakage, every cell", "", "", *(f"{value:.3f}" for value in leakage),
                 f"{leakage[0] - leakage[1]:+.3f}"])
    rows.append(["SRAM allowance", "", "", f"{before['allowance_mw']:.3f}", f"{after['allowance_mw']:.3f}", "+0.000"])
    rows.append(["total", "", "", f"{before['sum_mw']:.3f}", f"{after['sum_mw']:.3f}",
                 f"{before['sum_mw'] - after['sum_mw']:+.3f}"])
    table("power by class (mW, dynamic; saving is before less after)",
          ["class", "cells before", "cells after", "before", "after", "saving"], rows)

    # registers and sram clock pins now behind a gate of each new class, matched by name
    new_gated = {kind: [name for name, row in after_sinks.items() if row["gate_class"] == kind and name in before_sinks]
                 for kind in NEW_GATE_KINDS}
    unmatched = [name for name in after_sinks if name not in before_sinks]
    gone = [name for name in before_sinks if name not in after_sinks]
    measured = {}
    notes = {}
    gate_classes = after.get("gate_classes", {})
    for label, kind in zip(["SRAM clock gates", "array gates", "second-level gates"], NEW_GATE_KINDS):
        names = new_gated[kind]
        gates = gate_classes.get(kind, {})
        cost_before = sum(before_sinks[name]["clock_pin_mw"] + before_sinks[name]["share_mw"] for name in names)
        cost_after = sum(after_sinks[name]["clock_pin_mw"] for name in names) + gates.get("gate_mw", 0.0) \
            + gates.get("enable_logic_mw", 0.0) + gates.get("buffers_mw", 0.0)
        measured[label] = cost_before - cost_after
        notes[label] = (f"{gates.get('gates', 0)} gates, {len(names)} sinks: {cost_before:.3f} mW of their clock pins "
                        f"and leaf shares before, {cost_after:.3f} mW after with the gates, their enable logic and "
                        f"the buffers behind them")

    # the tree above and beside the new gates, and the clock pins of the sinks that no new gate took
    shares = sum(before_sinks[name]["share_mw"] for names in new_gated.values() for name in names)
    behind = sum(gate_classes.get(kind, {}).get("buffers_mw", 0.0) for kind in NEW_GATE_KINDS)
    free = [name for name, row in after_sinks.items()
            if row["gate_class"] not in NEW_GATE_KINDS and name in before_sinks and row["kind"] == "register"]
    free_srams = [name for name, row in after_sinks.items()
                  if row["gate_class"] not in NEW_GATE_KINDS and name in before_sinks and row["kind"] == "sram"]
    pins = sum(before_sinks[name]["clock_pin_mw"] - after_sinks[name]["clock_pin_mw"] for name in free)
    tree = [study["classes_mw"]["clock buffers, root to leaves"] for study in (before, after)]
    measured["leaf buffers at BUFx8 and the rest of the tree"] = (tree[0] - shares) - (tree[1] - behind) + pins
    notes["leaf buffers at BUFx8 and the rest of the tree"] = (
        f"clock buffers {tree[0]:.3f} mW before less the leaf shares above ({shares:.3f}), {tree[1]:.3f} mW after "
        f"less the buffers behind new gates ({behind:.3f}), and {pins:+.3f} mW of the {len(free)} register clock "
        f"pins beside the new gates")

    hold = [study["classes_mw"]["hold buffers"] for study in (before, after)]
    measured["scan and hold repair"] = hold[0] - hold[1]
    counts = [study.get("class_cells", {}).get("hold buffers", 0) for study in (before, after)]
    notes["scan and hold repair"] = f"hold buffers, {counts[0]} to {counts[1]}"

    logic = [study["classes_mw"]["combinational logic"] for study in (before, after)]
    enable = sum(gate_classes.get(kind, {}).get("enable_logic_mw", 0.0) for kind in NEW_GATE_KINDS)
    measured["sizing down"] = logic[0] - (logic[1] - enable)
    notes["sizing down"] = (f"combinational logic {logic[0]:.3f} to {logic[1]:.3f} mW, less {enable:.3f} mW of the new "
                            f"gates' own enable logic; synthesis of the gated RTL changes the rest of it too")

    # what is left: the classes that no candidate touched, and sinks found on one side only
    total = before["sum_mw"] - after["sum_mw"]
    parts = {kind: before["classes_mw"].get(kind, 0.0) - after["classes_mw"].get(kind, 0.0)
             for kind in ["registers, data", "port buffers", "scan buffers", "clock gates"]}
    parts["SRAMs without a gate"] = sum(before_sinks[name]["clock_pin_mw"] - after_sinks[name]["clock_pin_mw"]
                                        for name in free_srams)
    parts["sinks on one side only"] = sum(before_sinks[name]["clock_pin_mw"] for name in gone) \
        - sum(after_sinks[name]["clock_pin_mw"] for name in unmatched)
    other = total - sum(measured.values())
    if abs(other - sum(parts.values())) > 1e-5:
        fail(f"the savings do not add up: {other:.6f} mW left, {sum(parts.values()):.6f} mW in the classes left")
    measured["other"] = other
    notes["other"] = ", ".join(f"{LABELS.get(kind, kind)} {value:+.3f}" for kind, value in parts.items()) \
        + f" ({len(gone)} sinks before only, {len(unmatched)} after only)"

    rows = []
    for label, keys in ESTIMATES:
        estimate = sum(before["candidates_mw"][key] for key in keys)
        rows.append([label, f"{estimate:.3f}", f"{measured[label]:.3f}"])
    rows.append(["other", "", f"{measured['other']:.3f}"])
    estimates = sum(before["candidates_mw"][key] for _, keys in ESTIMATES for key in keys)
    rows.append(["total", f"{estimates:.3f}", f"{total:.3f}"])
    table("candidates: saving estimated on the layout before and measured between the two (mW)",
          ["candidate", "estimate", "measured"], rows)
    for label, _ in ESTIMATES + [("other", None)]:
        print(f"{label}: {notes[label]}")

    # gates of the layout after, by class, and the share of clock pins behind them
    rows = []
    for kind, values in gate_classes.items():
        duties = [gate["duty"] for gate in after["gates"].values() if gate.get("class") == kind]
        rows.append([LABELS.get(kind, kind), values["gates"], values["registers"], values["srams"],
                     f"{min(duties):.4f} to {max(duties):.4f}", f"{values['gate_mw']:.3f}",
                     f"{values['buffers_mw']:.3f}", f"{values['clock_pins_mw']:.3f}"])
    table("clock gates after, by class (duty in GCLK pulses a clk cycle, power in mW)",
          ["class", "gates", "registers", "SRAMs", "duty", "gates mW", "buffers behind", "clock pins behind"], rows)
    rows = []
    for label, study in (("before", before), ("after", after)):
        coverage = study["coverage"].values()
        registers = sum(unit["registers"] for unit in coverage)
        gated = sum(unit["gated_registers"] for unit in coverage)
        srams = sum(unit["srams"] for unit in coverage)
        gated_srams = sum(unit["gated_srams"] for unit in coverage)
        rows.append([label, registers, gated, f"{100.0 * gated / registers:.1f}", srams, gated_srams])
    table("registers and SRAMs behind a clock gate", ["layout", "registers", "gated", "%", "SRAMs", "gated"], rows)


if __name__ == "__main__":
    main()
