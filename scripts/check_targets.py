#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def read_lefs(kit):
    masters = {}
    sites = {}
    for path in sorted(glob.glob(os.path.join(kit, "lef", "*.lef"))):
        name = None
        kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind = words[0]
                name = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "SITE":
                    sites[name] = size
                else:
                    masters.setdefault(name, {})["size"] = size
            elif name and kind == "MACRO" and words[0] == "CLASS":
                masters.setdefault(name, {})["class"] = " ".join(w for w in words[1:] if w != ";")
    return masters, sites


def read_def(path):
    units = None
    rows = []
    components = []
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("ROW "):
                words = line.split()
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                             int(words[11]), int(words[12])))
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += line
                if ";" in line:
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+)", pending)
                    if found:
                        components.append((found.group(1), found.group(2)))
                    pending = ""
    return units, rows, components


def group_of(master):
    kind = master.get("class", "CORE")
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE WELLTAP":
        return "tap"
    if kind == "CORE SPACER":
        return "fill"
    return "logic"


# the limit counts standard cells only, so SLVT fill and decap cells that the fill stage places are left out
def is_slvt(group, master):
    return group == "logic" and master.endswith("_SL")


# instance names of the SLVT cells that the limit counts, for the layout picture
def slvt_cells(def_file, kit):
    masters, _ = read_lefs(kit)
    _, _, components = read_def(def_file)
    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        raise ValueError(f"masters in no LEF: {' '.join(unknown)}")
    return [name for name, master in components if is_slvt(group_of(masters[master]), master)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="percent of counted cells")
    parser.add_argument("--max-utilization", type=float, default=70.0, help="percent of the core")
    args = parser.parse_args()

    kit = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    if not Path(args.def_file).exists():
        print(f"check-targets: FAIL {args.def_file} is missing")
        return 1
    masters, sites = read_lefs(kit)
    units, rows, components = read_def(args.def_file)
    if not units or not rows or not components:
        print(f"check-targets: FAIL {args.def_file} has no units, rows or components")
        return 1

    # core: the box around every row
    left = bottom = None
    right = top = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            print(f"check-targets: FAIL site {site} is in no LEF")
            return 1
        width, height = sites[site]
        x_end = x + (count_x - 1) * step_x + round(width * units)
        y_end = y + (count_y - 1) * step_y + round(height * units)
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = x_end if right is None else max(right, x_end)
        top = y_end if top is None else max(top, y_end)
    core_area = (right - left) * (top - bottom) / units / units

    # cells by kind
    area = {"logic": 0.0, "tap": 0.0, "fill": 0.0, "macro": 0.0}
    count = {"logic": 0, "tap": 0, "fill": 0, "macro": 0}
    slvt_count = 0
    slvt_area = 0.0
    unknown = set()
    for name, master in components:
        if master not in masters or "size" not in masters[master]:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        group = group_of(masters[master])
        count[group] += 1
        area[group] += width * height
        if is_slvt(group, master):
            slvt_count += 1
            slvt_area += width * height
    if unknown:
        print(f"check-targets: FAIL masters in no LEF: {' '.join(sorted(unknown))}")
        return 1

    settings = open(ROOT / "flow" / "settings.tcl").read()
    found = re.search(r"^set utilization\s+([\d.]+)", settings, re.M)
    target = float(found.group(1)) * 100 if found else None

    slvt_share = 100.0 * slvt_count / count["logic"] if count["logic"] else 0.0
    slvt_area_share = 100.0 * slvt_area / area["logic"] if area["logic"] else 0.0
    utilization = 100.0 * (area["logic"] + area["tap"] + area["macro"]) / core_area
    failures = 0

    print(f"check-targets: {args.def_file}")
    print(f"check-targets: core {(right - left) / units:.3f} x {(top - bottom) / units:.3f} um, "
          f"{core_area:.0f} um2")
    print(f"check-targets: {count['logic']} standard cells ({area['logic']:.0f} um2), {count['tap']} taps "
          f"({area['tap']:.0f} um2), {count['macro']} macros ({area['macro']:.0f} um2), "
          f"{count['fill']} fill and decap cells left out ({area['fill']:.0f} um2)")
    text = (f"SLVT {slvt_count} of {count['logic']} standard cells, {slvt_share:.2f}% "
            f"({slvt_area_share:.2f}% of their area), limit {args.max_slvt:g}%")
    if slvt_share <= args.max_slvt:
        print(f"check-targets: ok   {text}")
    else:
        print(f"check-targets: FAIL {text}")
        failures += 1
    floorplan = f", floorplan target {target:g}%" if target is not None else ""
    text = (f"utilization {utilization:.2f}% (standard cells, taps and macros over the core){floorplan}, "
            f"limit {args.max_utilization:g}%")
    if utilization <= args.max_utilization:
        print(f"check-targets: ok   {text}")
    else:
        print(f"check-targets: FAIL {text}")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
