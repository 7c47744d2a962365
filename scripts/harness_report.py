#!/usr/bin/env python3
import argparse
import math
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
MODEL_SESSIONS = (("func", "ss"), ("func", "tt"), ("func", "ff"), ("shift", "ss"), ("shift", "ff"))
NEAR_HOLD = 10.0
PIN_SLEW = 50.0
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^((min|max)_delay/(hold|setup) group .*|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack"
                     r"|-+|No paths found\.|Warning 1010: No common period was found between clocks clk and hclk\.)?$")
PORT_GROUPS = (
    ("CU job", r"job_"),
    ("collocated fill", r"col_"),
    ("window fill", r"win_"),
    ("original fill", r"org_"),
    ("result", r"res_"),
    ("AHB-Lite and hresetn", r"(ahb_|hresetn$)"),
    ("core scan", r"scan_(in|out)\[[0-6]\]$"),
    ("fabric scan", r"scan_(in|out)\[7\]$"),
    ("rst_n", r"rst_n$"),
)
CASE_PORTS = ("scan_en", "test_mode")
failures = []


def fail(message):
    failures.append(message)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        sys.exit("harness report: %s" % error)


def session(run, kind, mode, corner):
    folder = "%s/%s_%s_%s" % (run, kind, mode, corner)
    summary = {}
    for line in read(folder + "/summary.txt").splitlines():
        key, value = line.split()
        summary[key] = float(value)
    if summary.get("complete") != 1:
        sys.exit("harness report: %s/summary.txt is incomplete" % folder)
    return folder, summary


def endpoints(path, prefix, ports=True):
    """Worst slack of each endpoint pin, with the instance prefix taken off, and the endpoint's cell."""
    found = {}
    for line in read(path).splitlines():
        match = ENDPOINT.match(line.strip())
        if match:
            pin, cell, _, _, slack, _ = match.groups()
            if not ports and "/" not in pin:
                continue
            if prefix:
                if not pin.startswith(prefix):
                    continue
                pin = pin[len(prefix):]
            slack = float(slack)
            if pin not in found or slack < found[pin][0]:
                found[pin] = (slack, cell)
        elif not SKIPPED.match(line.strip()):
            sys.exit("harness report: unread line in %s: %s" % (path, line))
    if not found:
        sys.exit("harness report: no endpoint in %s" % path)
    return found


def instance_ends(path, near=None):
    """Worst slack of each endpoint in u_drava_0 and u_drava_1, which must time the same endpoints with the same
    worst slack, and agree at every endpoint with less slack than near; and the largest difference between them."""
    first = endpoints(path, "u_drava_0/")
    second = endpoints(path, "u_drava_1/")
    if first.keys() != second.keys() or abs(worst(first)[0] - worst(second)[0]) > 0.1:
        fail("%s: the two instances differ" % path)
    if near is not None:
        for pin in first:
            if pin in second and min(first[pin][0], second[pin][0]) < near and \
                    abs(first[pin][0] - second[pin][0]) > 0.1:
                fail("%s: the two instances differ at %s, %.2f and %.2f ps" % (path, pin, first[pin][0],
                                                                                second[pin][0]))
    return first, max((abs(first[pin][0] - second[pin][0]) for pin in first if pin in second), default=0.0)


def endpoint_class(pin, cell, gated):
    instance, _, name = pin.rpartition("/")
    if cell.startswith("fakeram"):
        return "SRAM pins"
    if cell.startswith("ICG"):
        return "clock gate enables"
    if name == "SI":
        return "scan hops"
    if instance in gated:
        return "gated registers"
    return "registers"


def worst(found):
    pin = min(found, key=lambda name: found[name][0])
    return found[pin][0], pin


def ports(path):
    found = {}
    for line in read(path).splitlines():
        fields = line.replace("{", "").replace("}", "").split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            sys.exit("harness report: unread line in %s: %s" % (path, line))
        values = []
        for text in fields[2:]:
            try:
                value = float(text)
            except ValueError:
                value = math.inf
            values.append(value if abs(value) < 1e6 else math.inf)
        found[fields[0]] = (fields[1], values[0], values[1])
    return found


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if re.match(pattern, name):
            return group
    return None


def arrivals(path, clock):
    """Midpoint arrival of every sink of the clock, and of its SRAM clock pins apart."""
    sinks = []
    srams = []
    for line in read(path).splitlines():
        fields = line.replace("{", "").replace("}", "").split()
        if len(fields) != 5:
            sys.exit("harness report: unread line in %s: %s" % (path, line))
        if fields[0] != clock:
            continue
        middle = (float(fields[3]) + float(fields[4])) / 2
        sinks.append(middle)
        if fields[2].startswith("fakeram"):
            srams.append(middle)
    if not sinks:
        sys.exit("harness report: no %s sink in %s" % (clock, path))
    return sinks, srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--hold-margin", type=float, default=1.0)
    parser.add_argument("--model-error", type=float, default=2.0)
    args = parser.parse_args()
    lines = ["Encoder harness of %s (%s)" % (args.level, args.run), ""]

    # paths inside the block, flat against alone
    lines.append("Paths inside the block, worst slack in ps, flat in the harness against the block alone")
    lines.append("%-5s %-6s %9s %9s %9s %9s %9s %9s %9s  %s" % (
        "mode", "corner", "setup", "setup", "hold", "hold", "hold", "setup", "hold", "worst hold endpoint, flat"))
    lines.append("%-5s %-6s %9s %9s %9s %9s %9s %9s %9s" % ("", "", "flat", "alone", "flat", "alone", "step",
                                                            "between", "between"))
    classes = {}
    for mode in MODES:
        for corner in CORNERS:
            flat_folder, _ = session(args.run, "flat", mode, corner)
            alone_folder, _ = session(args.run, "alone", mode, corner)
            gated = set(read(flat_folder + "/gated.txt").split())
            figures = {}
            for check in ("setup", "hold"):
                flat, spread = instance_ends(flat_folder + "/internal_%s.txt" % check,
                                             NEAR_HOLD if check == "hold" else None)
                figures[check + " spread"] = spread
                alone = endpoints(alone_folder + "/internal_%s.txt" % check, "", ports=False)
                if flat.keys() != alone.keys():
                    fail("%s %s %s: flat and alone time other endpoints" % (mode, corner, check))
                figures[check] = (worst(flat), worst(alone))
                if check == "hold":
                    steps = [flat[pin][0] - alone[pin][0] for pin in flat if pin in alone]
                    figures["step"] = min(steps)
                    for pin in flat:
                        if pin in alone and min(flat[pin][0], alone[pin][0]) < NEAR_HOLD and \
                                abs(flat[pin][0] - alone[pin][0]) > 0.1:
                            fail("%s %s: hold at %s is %.2f ps flat and %.2f ps alone" % (
                                mode, corner, pin, flat[pin][0], alone[pin][0]))
                    for pin, (slack, cell) in flat.items():
                        key = (mode, corner, endpoint_class(pin, cell, gated))
                        alone_slack = alone.get(pin, (math.inf,))[0]
                        if key not in classes or slack < classes[key][0]:
                            classes[key] = (slack, alone_slack, pin)
            (setup_flat, _), (setup_alone, _) = figures["setup"]
            (hold_flat, hold_pin), (hold_alone, _) = figures["hold"]
            lines.append("%-5s %-6s %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f  %s" % (
                mode, corner.upper(), setup_flat, setup_alone, hold_flat, hold_alone, figures["step"],
                figures["setup spread"], figures["hold spread"], hold_pin))
    lines.append("")
    lines.append("Hold at FF inside the block by class of endpoint, ps")
    lines.append("%-5s %-20s %9s %9s  %s" % ("mode", "class", "flat", "alone", "worst endpoint"))
    for (mode, corner, group), (slack, alone_slack, pin) in sorted(classes.items()):
        if corner == "ff":
            lines.append("%-5s %-20s %9.2f %9.2f  %s" % (mode, group, slack, alone_slack, pin))
    lines.append("")

    # every path, the port budgets included
    lines.append("All paths in the harness, the port budgets included, worst slack in ps")
    lines.append("%-5s %-6s %9s %9s  %s" % ("mode", "corner", "setup", "hold", "worst hold endpoint"))
    for mode in MODES:
        for corner in CORNERS:
            folder, _ = session(args.run, "flat", mode, corner)
            setup, _ = worst(endpoints(folder + "/all_setup.txt", ""))
            hold, pin = worst(endpoints(folder + "/all_hold.txt", ""))
            lines.append("%-5s %-6s %9.2f %9.2f  %s" % (mode, corner.upper(), setup, hold, pin))
            if setup < 0:
                fail("%s %s: setup %.2f ps in the harness" % (mode, corner, setup))
            if hold < 0:
                fail("%s %s: hold %.2f ps in the harness" % (mode, corner, hold))
            if corner == "ff" and hold < args.hold_margin:
                fail("%s FF: hold %.2f ps in the harness, under the %.1f ps kept above the flat loss" %
                     (mode, hold, args.hold_margin))
    lines.append("")

    # the timing models against flat timing, port by port
    lines.append("Timing models against flat timing, port by port: the slack of the model less that of flat timing, in")
    lines.append("ps, most optimistic (largest) and most pessimistic (smallest) in each group of ports")
    lines.append("%-5s %-6s %-22s %5s %8s %8s %-18s %8s %8s %-18s" % (
        "mode", "corner", "ports", "count", "setup", "setup", "at", "hold", "hold", "at"))
    lines.append("%-5s %-6s %-22s %5s %8s %8s %-18s %8s %8s %-18s" % ("", "", "", "", "optim.", "pessim.", "",
                                                                      "optim.", "pessim.", ""))
    for mode, corner in MODEL_SESSIONS:
        flat_folder, _ = session(args.run, "flat", mode, corner)
        model_folder, _ = session(args.run, "model", mode, corner)
        alone_folder, _ = session(args.run, "alone", mode, corner)
        flat = ports(flat_folder + "/ports.txt")
        model = ports(model_folder + "/ports.txt")
        alone = ports(alone_folder + "/ports.txt")
        if flat.keys() != model.keys():
            fail("%s %s: the model harness has other ports" % (mode, corner))
        groups = {}
        for name, (direction, setup, hold) in flat.items():
            base = name[3:]
            for index, (flat_slack, alone_slack) in enumerate(((setup, alone[base][1]), (hold, alone[base][2]))):
                if math.isinf(flat_slack) != math.isinf(alone_slack):
                    fail("%s %s %s: %s timed in only one of flat and alone" % (mode, corner, name,
                                                                              ("setup", "hold")[index]))
            if not name.startswith("u0_") or base in CASE_PORTS:
                continue
            group = port_group(base)
            if group is None:
                fail("port %s is in no group" % name)
                continue
            entry = groups.setdefault(group, {"count": 0})
            entry["count"] += 1
            for check, flat_slack, model_slack in (("setup", setup, model[name][1]), ("hold", hold, model[name][2])):
                if math.isinf(flat_slack) and math.isinf(model_slack):
                    continue
                if math.isinf(flat_slack) != math.isinf(model_slack):
                    fail("%s %s %s: %s timed in only one of flat and model" % (mode, corner, name, check))
                    continue
                difference = model_slack - flat_slack
                if difference > entry.get(check + " optimistic", (-math.inf,))[0]:
                    entry[check + " optimistic"] = (difference, base)
                if difference < entry.get(check + " pessimistic", (math.inf,))[0]:
                    entry[check + " pessimistic"] = (difference, base)
        for group, _ in PORT_GROUPS:
            if group not in groups:
                continue
            entry = groups[group]
            cells = []
            for check in ("setup", "hold"):
                optimistic = entry.get(check + " optimistic")
                pessimistic = entry.get(check + " pessimistic")
                cells.append("%8s" % ("-" if optimistic is None else "%+.2f" % optimistic[0]))
                cells.append("%8s" % ("-" if pessimistic is None else "%+.2f" % pessimistic[0]))
                cells.append("%-18s" % ("" if optimistic is None else optimistic[1]))
                if optimistic is not None and optimistic[0] > args.model_error:
                    fail("%s %s %s: the model is %.2f ps optimistic in %s at %s" % (
                        mode, corner, group, optimistic[0], check, optimistic[1]))
            lines.append("%-5s %-6s %-22s %5d %s" % (mode, corner.upper(), group, entry["count"], " ".join(cells)))
    lines.append("")

    # the clock at the pins
    lines.append("Clock sinks of clk, the SRAM clock pins among them, midpoint of early and late arrival in ps")
    lines.append("%-5s %-6s %-6s %8s %8s %8s %8s %8s %13s %9s %9s" % (
        "mode", "corner", "timing", "pin", "min", "mean", "max", "skew", "SRAMs", "encoder", "encoder"))
    lines.append("%-5s %-6s %-6s %8s %8s %8s %8s %8s %13s %9s %9s" % ("", "", "", "", "", "", "", "", "", "early",
                                                                     "late"))
    for corner in CORNERS:
        for kind in ("alone", "flat"):
            folder, summary = session(args.run, kind, "func", corner)
            sinks, srams = arrivals(folder + "/clock_arrivals.txt", "clk")
            pin = (summary["clk_pin_early"] + summary["clk_pin_late"]) / 2
            mean = sum(sinks) / len(sinks)
            budget = "%9.1f %9.1f" % (summary["clk_encoder_early"], summary["clk_encoder_late"]) if kind == "flat" \
                else "%9s %9s" % ("-", "-")
            lines.append("%-5s %-6s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %6.1f-%-6.1f %s" % (
                "func", corner.upper(), kind, pin, min(sinks), mean, max(sinks), max(sinks) - min(sinks),
                min(srams), max(srams), budget))
    _, summary = session(args.run, "flat", "func", "ss")
    for mode in MODES:
        _, shifted = session(args.run, "flat", mode, "ss")
        for clock in ("clk", "hclk"):
            if abs(shifted["%s_pin_slew" % clock] - PIN_SLEW) > 0.1:
                fail("%s SS: %s reaches the pin at %.2f ps, not %.1f" % (mode, clock, shifted["%s_pin_slew" % clock],
                                                                        PIN_SLEW))
    lines.append("")
    lines.append("Clock wires: clk %.1f um and hclk %.1f um of M6 from a BUFx24, %.1f and %.1f ps at the pins at SS" % (
        summary["clk_wire_um"], summary["hclk_wire_um"], summary["clk_pin_slew"], summary["hclk_pin_slew"]))
    lines.append("")
    lines.append("Misses: %d" % len(failures))
    lines.extend("  " + failure for failure in failures)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
