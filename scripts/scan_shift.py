#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
LIBERTY_GROUPS = [
    "INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "AO_{vt}_SS_nldm_211120.lib.gz",
    "OA_{vt}_SS_nldm_211120.lib.gz",
    "SEQ_{vt}_SS_nldm_220123.lib",
]
CHAINS = 8
SCAN_FLOP = re.compile(r"SDF\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"(DFF|DHL|DLL)\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(CKINV|INV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w+_ASAP7_75t_\w+$")
TIE_LOW = re.compile(r"TIELO\w+_ASAP7_75t_\w+$")


def fail(text):
    print(f"scan-shift: FAIL {text}")
    sys.exit(1)


def module_ports(paths):
    ports = {}
    module = None
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                ports[module] = {}
                continue
            found = re.match(r"\s*(input|output)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
            if found and module:
                ports[module][found.group(2)] = found.group(1)
    return ports


# cell models from liberty
def build_models(out, model_files):
    cells = out / "cells.v"
    if cells.exists() and cells.stat().st_mtime > Path(__file__).stat().st_mtime:
        return cells
    own = [m for m in module_ports(model_files)]
    commands = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            path = Path(LIBERTY) / ("asap7sc7p5t_" + group.format(vt=vt))
            if not path.exists():
                fail(f"liberty file {path} is missing")
            commands.append(f"read_liberty -ignore_miss_func {path}")
    # the bench's own models of these cells replace the generated ones
    for name in own:
        commands.append(f"delete {name}")
    commands.append(f"write_verilog -noattr {cells}.tmp")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True,
                            env=environment)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("cell models could not be written from liberty")
    os.replace(f"{cells}.tmp", cells)
    return cells


def parse_netlist(path):
    text = open(path).read()
    start = re.search(r"\bmodule\s+drava\b", text)
    if not start:
        fail(f"{path} has no module drava")
    end = text.find("endmodule", start.start())
    body = text[start.end():end]
    instances = {}
    aliases = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|\()", statement):
            continue
        found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if found:
            aliases[found.group(1)] = found.group(2)
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;?$", statement, re.S)
        if not found:
            continue
        cell, name, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", connections):
            pins[pin] = net.strip()
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, aliases


def drivers(instances, ports):
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net and ports.get(cell, {}).get(pin) == "output":
                driver[net] = (name, cell, pin)
    return driver


def trace_chains(instances, aliases, driver):
    problems = []
    chains = []
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        flops = []
        inverters = 0
        buffers = 0
        seen = set()
        while True:
            net = aliases.get(net, net)
            if net == f"scan_in[{index}]":
                break
            if net in seen or net not in driver:
                where = f"at the scan input of {flops[-1]}" if flops else "at the output"
                if re.match(r"scan_in\[\d+\]$", net):
                    problems.append(f"chain {index} starts at {net} {where}")
                else:
                    problems.append(f"chain {index} is cut {where} (net {net} has no scan driver)")
                flops = None
                break
            seen.add(net)
            name, cell, pin = driver[net]
            pins = instances[name][1]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(name)
                inverters += 1
                net = pins.get("SI", "")
            elif BUFFER.match(cell):
                buffers += 1
                net = pins.get("A", "")
            elif INVERTER.match(cell):
                buffers += 1
                inverters += 1
                net = pins.get("A", "")
            else:
                problems.append(f"chain {index} runs into {cell} {name} (pin {pin})")
                flops = None
                break
        if flops is not None:
            flops.reverse()
        chains.append((flops, inverters % 2, buffers))
    return chains, problems


def clock_root(net, instances, driver, cache):
    while net not in cache:
        if net not in driver:
            cache[net] = net
            break
        name, cell, pin = driver[net]
        pins = instances[name][1]
        following = pins.get("CLK") if CLOCK_GATE.match(cell) else pins.get("A")
        if following is None:
            cache[net] = f"{cell} {name}"
            break
        net = following
    return cache[net]


def scan_log_chains(path):
    chains = {}
    for line in open(path):
        found = re.match(r"scan: chain (\d+), (\d+) flops, from (\S+) to (\S+)", line)
        if found:
            first = found.group(3).replace("\\", "")
            last = found.group(4).replace("\\", "")
            chains[int(found.group(1))] = (int(found.group(2)), first, last)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/4_place.v")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--scan-log", default="", help="log of the scan stage; 'none' to skip the comparison")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and plusargs")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--keep-out", default="*u_reset_sync*", help="the only flops that may stay without scan")
    parser.add_argument("--off-chain", default="",
                        help="scan flops that a fix clocked with scan enable tied low, as a pattern; every other such "
                             "flop must have its clock tied as a spare")
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not netlist.exists():
        fail(f"netlist {netlist} is missing")
    started = time.time()

    model_files = sorted(glob.glob(str(ROOT / "tb/models/*.v")))
    cells = build_models(out, model_files)
    ports = module_ports([cells] + model_files)

    instances, aliases = parse_netlist(netlist)
    print(f"scan-shift: {netlist}, {len(instances)} instances")

    # other clock gate sizes through the bench's own model, empty models of the physical cells
    stubs = out / "added_cells.v"
    missing = sorted({cell for cell, pins in instances.values() if cell not in ports})
    with open(stubs, "w") as handle:
        for cell in missing:
            if CLOCK_GATE.match(cell) and "ICGx1_ASAP7_75t_L" in ports:
                handle.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                             f"    ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                             f"endmodule\n")
                ports[cell] = dict(ports["ICGx1_ASAP7_75t_L"])
                continue
            used = [name for name, (kind, pins) in instances.items() if kind == cell and pins]
            if used:
                fail(f"no model of {cell}, which {used[0]} connects")
            handle.write(f"module {cell} ();\nendmodule\n")
            ports[cell] = {}

    # chains as the netlist stitches them
    driver = drivers(instances, ports)
    chains, problems = trace_chains(instances, aliases, driver)
    scan_flops = {name for name, (cell, pins) in instances.items() if SCAN_FLOP.match(cell)}
    plain_flops = sorted(name for name, (cell, pins) in instances.items() if PLAIN_FLOP.match(cell))
    on_chain = {}
    for index, (flops, parity, buffers) in enumerate(chains):
        for name in flops or []:
            if name in on_chain:
                problems.append(f"{name} is on chains {on_chain[name]} and {index}")
            on_chain[name] = index
    # spare flops hold scan enable and clock low from a tie cell and stay off the chains, and a flop that a fix took
    # from the spares keeps its scan enable on the tie and stays off them too
    spare_flops = []
    fixed_flops = []
    for name in sorted(scan_flops - set(on_chain)):
        pins = instances[name][1]
        enable = aliases.get(pins.get("SE", ""), pins.get("SE", ""))
        clock = aliases.get(pins.get("CLK", ""), pins.get("CLK", ""))
        if not (enable in driver and TIE_LOW.match(driver[enable][1])):
            if all(chain[0] is not None for chain in chains):
                problems.append(f"scan flop {name} is on no chain")
        elif clock in driver and TIE_LOW.match(driver[clock][1]):
            spare_flops.append(name)
        elif args.off_chain and fnmatch.fnmatchcase(name, args.off_chain):
            fixed_flops.append(name)
        else:
            problems.append(f"scan flop {name} is clocked, has scan enable tied low and is not named as off the chains")
    print(f"scan-shift: {len(scan_flops)} scan flops, {len(plain_flops)} other flops: {' '.join(plain_flops)}")
    for name in plain_flops:
        if not fnmatch.fnmatchcase(name, args.keep_out):
            problems.append(f"flop {name} has no scan and stands outside every chain")
    print(f"scan-shift: {len(spare_flops)} spare flops with scan enable and clock tied low, off the chains")
    print(f"scan-shift: {len(fixed_flops)} clocked flops with scan enable tied low, off the chains: {' '.join(fixed_flops)}")

    cache = {}
    for index, (flops, parity, buffers) in enumerate(chains):
        if flops is None:
            continue
        roots = sorted({clock_root(instances[name][1].get("CLK", ""), instances, driver, cache) for name in flops})
        print(f"scan-shift: chain {index}: {len(flops)} flops, {buffers} buffers, "
              f"{'odd' if parity else 'even'} inversion, clock {' '.join(roots)}, {flops[0]} to {flops[-1]}")
        if len(roots) != 1:
            problems.append(f"chain {index} mixes clocks {' '.join(roots)}")

    # against the record of the scan stage
    scan_log = args.scan_log or str(netlist.parent / "logs" / "3_scan.log")
    if scan_log != "none":
        if not Path(scan_log).exists():
            fail(f"scan log {scan_log} is missing (give --scan-log none to skip it)")
        recorded = scan_log_chains(scan_log)
        if len(recorded) != CHAINS:
            problems.append(f"{scan_log} lists {len(recorded)} chains")
        for index, (flops, parity, buffers) in enumerate(chains):
            if index not in recorded or flops is None:
                continue
            length, first, last = recorded[index]
            if (len(flops), flops[0], flops[-1]) != (length, first, last):
                problems.append(f"chain {index} is {len(flops)} flops from {flops[0]} to {flops[-1]}, "
                                f"the scan stage stitched {length} from {first} to {last}")

    # shift simulation
    stem = re.sub(r"\W", "_", netlist.stem)
    sources = out / f"{stem}_sources.f"
    files = [ROOT / "tb/scan_tb.sv", netlist, cells, stubs] + [Path(m) for m in model_files]
    sources.write_text("".join(f"{f}\n" for f in files))
    plusargs = []
    longest = 0
    for index, (flops, parity, buffers) in enumerate(chains):
        if flops is not None:
            plusargs += [f"+length{index}={len(flops)}", f"+parity{index}={parity}"]
            longest = max(longest, len(flops))
    plusargs.append(f"+flush={max(longest, 1024) + 64}")
    command = shlex.split(args.simulator) + [str(sources)] + plusargs
    log = out / f"{stem}.log"
    begun = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the shift simulation ran longer than {args.timeout} s")
    run_seconds = time.time() - begun
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("chain", "FIGURE", "BENCH"))]
    for line in lines:
        print(f"scan-shift: shift {line}")
    print(f"scan-shift: simulation {run_seconds:.1f} s, total {time.time() - started:.1f} s")

    for problem in problems:
        print(f"scan-shift: FAIL {problem}")
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        fail(f"the shift simulation failed, see {log}")
    if problems:
        sys.exit(1)
    print("scan-shift: PASS")


if __name__ == "__main__":
    main()
