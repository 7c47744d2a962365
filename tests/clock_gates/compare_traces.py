#!/usr/bin/env python3
"""Compare the traces of one bench run on two designs and name the first edge at which they differ."""

import argparse
import itertools
import os
import sys

FIELDS = {
    "clk": "job_ready col_ready win_ready org_ready res_valid, res_data, ahb_hreadyout ahb_hresp, ahb_hrdata, scan_out",
    "hclk": "ahb_hreadyout ahb_hresp, ahb_hrdata",
}
LABELS = ("gated", "ungated")


def edge_of(line):
    words = line.split()
    return f"{words[0]} edge {words[1]}" if len(words) > 1 else "the start"


def load_difference(run, names, lines):
    bits = [line.split()[2] for line in lines]
    print(f"{run}: gate loads differ first at clk edge {lines[0].split()[1]}")
    for position, name in enumerate(names):
        if bits[0][position] != bits[1][position]:
            print(f"  {name}: {LABELS[0]} {bits[0][position]}, {LABELS[1]} {bits[1][position]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run")
    parser.add_argument("candidate")
    parser.add_argument("reference")
    arguments = parser.parse_args()

    for path in (arguments.candidate, arguments.reference):
        if not os.path.isfile(path):
            print(f"{arguments.run}: no trace {path}")
            return 1

    names = []
    edges = {"clk": 0, "hclk": 0, "load": 0}
    with open(arguments.candidate) as candidate, open(arguments.reference) as reference:
        for lines in itertools.zip_longest(candidate, reference):
            if lines[0] != lines[1]:
                if None in lines:
                    shorter = LABELS[lines.index(None)]
                    longer = lines[1] if lines[0] is None else lines[0]
                    print(f"{arguments.run}: the {shorter} trace ends before {edge_of(longer)}")
                    return 1
                kind = lines[0].split()[0]
                if kind == "load" and names:
                    load_difference(arguments.run, names, lines)
                    return 1
                print(f"{arguments.run}: {'outputs' if kind in FIELDS else 'traces'} differ first at {edge_of(lines[1])}")
                print(f"  {'fields':<11} {FIELDS.get(kind, '')}")
                for label, line in zip(LABELS, lines):
                    print(f"  {label:<11} {line.rstrip()}")
                return 1
            words = lines[0].split()
            if words[0] == "gates":
                names = words[1:]
            else:
                edges[words[0]] = edges.get(words[0], 0) + 1

    if edges["clk"] == 0 or edges["load"] == 0:
        print(f"{arguments.run}: no edges in the traces")
        return 1
    print(f"{arguments.run}: outputs and gate loads equal at {edges['clk']} clk and {edges['hclk']} hclk edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
