"""Put the wiring of the nets named in a list from one DEF into another.

usage: splice_nets.py LAYOUT.def ROUTED.def NETS.txt OUT.def

LAYOUT.def is the whole layout, ROUTED.def a session that routed the listed nets
and held every other net as special wiring. Each listed net keeps the pins that
LAYOUT.def gives it and takes the wiring of ROUTED.def, and vias that only
ROUTED.def defines are added. The supply pins are listed last.
"""

import re
import sys


def sections(lines):
    """Start and end line of each DEF section by its keyword."""
    found = {}
    start = None
    for number, line in enumerate(lines):
        word = line.split()[0] if line.split() else ""
        if word in ("VIAS", "NETS") and start is None:
            start = (word, number)
        elif word == "END" and start and line.split()[1:2] == [start[0]]:
            found[start[0]] = (start[1], number)
            start = None
    return found


def statements(lines, first, last):
    """The statements between two lines, each '- NAME ... ;', by name."""
    found = {}
    name = None
    for line in lines[first + 1:last]:
        match = re.match(r"\s*- (\S+)", line)
        if name is None and match:
            name = match.group(1)
            body = []
        if name is not None:
            body.append(line)
            if line.rstrip().endswith(";"):
                found[name] = body
                name = None
    if name is not None:
        raise SystemExit(f"splice: statement {name} has no end")
    return found


def pins(body):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0] if body else ""))


def main():
    layout_path, routed_path, list_path, out_path = sys.argv[1:5]
    layout = open(layout_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    names = [line.strip() for line in open(list_path) if line.strip()]

    layout_sections = sections(layout)
    routed_sections = sections(routed)
    for name, found in (("layout", layout_sections), ("routed", routed_sections)):
        if "NETS" not in found:
            raise SystemExit(f"splice: no NETS section in the {name} DEF")
    layout_nets = statements(layout, *layout_sections["NETS"])
    routed_nets = statements(routed, *routed_sections["NETS"])

    # each listed net, with its connections unchanged and wiring in the routed session
    replace = {}
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = escaped if escaped in layout_nets else name
        if key not in layout_nets or key not in routed_nets:
            raise SystemExit(f"splice: net {name} is missing from a DEF")
        before = " ".join(layout_nets[key])
        after = " ".join(routed_nets[key])
        if pins([before.split("+")[0]]) != pins([after.split("+")[0]]):
            raise SystemExit(f"splice: net {name} has other pins in the routed DEF")
        if "ROUTED" not in after:
            raise SystemExit(f"splice: net {name} has no wiring in the routed DEF")
        replace[key] = routed_nets[key]

    # vias of the routed session that the layout lacks
    added_vias = []
    if "VIAS" in routed_sections:
        routed_vias = statements(routed, *routed_sections["VIAS"])
        layout_vias = statements(layout, *layout_sections["VIAS"]) if "VIAS" in layout_sections else {}
        used = set()
        for body in replace.values():
            used.update(" ".join(body).replace(";", " ").split())
        for via in sorted(used & set(routed_vias) - set(layout_vias)):
            added_vias.extend(routed_vias[via])

    out = []
    name = None
    first, last = layout_sections["NETS"]
    for number, line in enumerate(layout):
        if first < number < last:
            match = re.match(r"\s*- (\S+)", line)
            if name is None and match:
                name = match.group(1)
            if name in replace:
                if line.rstrip().endswith(";"):
                    out.extend(replace[name])
                    name = None
                continue
            if name is not None and line.rstrip().endswith(";"):
                name = None
            out.append(line)
        elif added_vias and "VIAS" in layout_sections and number == layout_sections["VIAS"][1]:
            out.extend(added_vias)
            out.append(line)
        elif added_vias and "VIAS" in layout_sections and number == layout_sections["VIAS"][0]:
            count = int(line.split()[1]) + sum(1 for via_line in added_vias if re.match(r"\s*- ", via_line))
            out.append(f"VIAS {count} ;")
        else:
            out.append(line)
    if added_vias and "VIAS" not in layout_sections:
        raise SystemExit("splice: the routed DEF defines vias and the layout has no VIAS section")

    # a database that reads this DEF makes its ports in the order of PINS, which lists the supply pins first; the
    # grid stage made them after the signal pins, so they go last, and the abstract written from the database lists
    # the pins in the order of the start layout's
    first = next(number for number, line in enumerate(out) if line.startswith("PINS "))
    last = next(number for number, line in enumerate(out) if line.startswith("END PINS"))
    pins_found = statements(out, first, last)
    supply = [name for name, body in pins_found.items() if re.search(r"\+ USE (POWER|GROUND)", " ".join(body))]
    if supply:
        kept = [line for name, body in pins_found.items() if name not in supply for line in body]
        moved = [line for name in supply for line in pins_found[name]]
        out[first + 1:last] = kept + moved

    open(out_path, "w").write("\n".join(out))
    print(f"splice: {len(replace)} nets, {len(added_vias) and len(set(added_vias))} via lines added, {out_path}")


if __name__ == "__main__":
    main()
