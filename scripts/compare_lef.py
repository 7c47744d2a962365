#!/usr/bin/env python3
import argparse
import sys


class LefError(Exception):
    pass


def read_macro(path):
    lines = [line.strip() for line in open(path)]
    macros = [i for i, line in enumerate(lines) if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    start = macros[0]
    name = lines[start].split()[1]
    if f"END {name}" not in lines[start:]:
        raise LefError(f"{path}: macro {name} has no end")
    end = start + lines[start:].index(f"END {name}")
    macro = {"name": name, "outline": [], "pins": [], "obstructions": {}}
    index = start + 1
    while index < end:
        line = lines[index]
        words = line.split()
        if not words:
            index += 1
        elif words[0] in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
            macro["outline"].append(line)
            index += 1
        elif words[0] == "PIN":
            pin = words[1]
            if f"END {pin}" not in lines[index:end]:
                raise LefError(f"{path}:{index + 1}: pin {pin} has no end")
            close = index + lines[index:end].index(f"END {pin}")
            macro["pins"].append((pin, lines[index + 1:close]))
            index = close + 1
        elif words[0] == "OBS":
            if "END" not in lines[index:end]:
                raise LefError(f"{path}:{index + 1}: obstructions have no end")
            close = index + lines[index:end].index("END")
            layer = None
            for number in range(index + 1, close):
                shape = lines[number].split()
                if shape[0] == "LAYER":
                    layer = shape[1]
                    macro["obstructions"].setdefault(layer, [])
                elif shape[0] == "RECT" and layer:
                    macro["obstructions"][layer].append(" ".join(shape))
                else:
                    raise LefError(f"{path}:{number + 1}: unknown obstruction line: {lines[number]}")
            index = close + 1
        else:
            raise LefError(f"{path}:{index + 1}: unknown macro line: {line}")
    if not macro["outline"] or not macro["pins"]:
        raise LefError(f"{path}: macro {name} has no outline or no pins")
    return macro


def outside_macro(path):
    lines = []
    inside = False
    for line in open(path):
        if line.startswith("MACRO "):
            inside = True
        elif inside and line.startswith("END ") and not line.startswith("END LIBRARY"):
            if line.split()[1] == macro_name(path):
                inside = False
                continue
        if not inside and not line.startswith("#"):
            lines.append(line)
    return lines


def macro_name(path):
    for line in open(path):
        if line.startswith("MACRO "):
            return line.split()[1]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    try:
        reference = read_macro(args.reference)
        candidate = read_macro(args.candidate)
    except (LefError, OSError) as error:
        print(f"compare-lef: FAIL {error}")
        return 1

    faults = []
    if reference["name"] != candidate["name"]:
        faults.append(f"macro {candidate['name']} in place of {reference['name']}")
    if reference["outline"] != candidate["outline"]:
        faults.append(f"outline {candidate['outline']} in place of {reference['outline']}")
    names = [pin for pin, _ in reference["pins"]]
    other_names = [pin for pin, _ in candidate["pins"]]
    if names != other_names:
        missing = sorted(set(names) - set(other_names))
        added = sorted(set(other_names) - set(names))
        faults.append(f"pin order differs, {len(missing)} pins missing {missing[:5]}, {len(added)} added {added[:5]}")
    else:
        for (pin, body), (_, other_body) in zip(reference["pins"], candidate["pins"]):
            if body != other_body:
                faults.append(f"pin {pin} differs in direction, use, layer or shape")
    for fault in faults[:20]:
        print(f"compare-lef: {fault}")
    if faults:
        print(f"compare-lef: FAIL {len(faults)} differences in the outline or the pins of {args.candidate}")
        return 1

    signal_pins = sum(1 for _, body in reference["pins"] if "USE SIGNAL ;" in body)
    print(f"compare-lef: outline and {len(names)} pins ({signal_pins} signal) equal, in the same order, with the same "
          "direction, use, layers and shapes")
    if open(args.reference, "rb").read() == open(args.candidate, "rb").read():
        print("compare-lef: the two files are byte-identical")
        return 0
    layers = sorted(set(reference["obstructions"]) | set(candidate["obstructions"]))
    for layer in layers:
        before = reference["obstructions"].get(layer)
        after = candidate["obstructions"].get(layer)
        if before != after:
            print(f"compare-lef: obstruction on {layer}: {len(before or [])} shapes in the reference, "
                  f"{len(after or [])} in the candidate")
    print("compare-lef: no other line of the macro differs")
    if outside_macro(args.reference) != outside_macro(args.candidate):
        print("compare-lef: lines outside the macro differ too")
    return 0


if __name__ == "__main__":
    sys.exit(main())
