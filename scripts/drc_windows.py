import fnmatch
import glob
import math
import os
import re

import pya

# the die is cut evenly into windows of at most 10 um, and a window file holds every shape that comes within 0.6 um
# of its window, whole; the middle 98% of its small shapes' centres lies about the window's centre
window_um = 10.0
small_um = 2.0

die_width, die_height = (float(value) for value in die.split())
columns = math.ceil(die_width / window_um)
lines = math.ceil(die_height / window_um)
pitch_x = die_width / columns
pitch_y = die_height / lines


def window_of(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            if box.width() < small_um and box.height() < small_um:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if len(xs) < 100:
        raise RuntimeError(f"drc windows: {len(xs)} small shapes in {path}")
    xs.sort()
    ys.sort()
    low = len(xs) // 100
    centre_x = (xs[low] + xs[-1 - low]) / 2
    centre_y = (ys[low] + ys[-1 - low]) / 2
    return min(int(centre_x // pitch_x), columns - 1), min(int(centre_y // pitch_y), lines - 1)


covered = {}
for run in runs.split():
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        raise RuntimeError(f"drc windows: no window files in {run}/drc")
    drawn = {window_of(path) for path in files}
    if len(drawn) != len(files):
        raise RuntimeError(f"drc windows: {len(files)} files in {run} but {len(drawn)} distinct windows")
    new = drawn - set(covered)
    for window in drawn:
        covered.setdefault(window, run)
    print(f"{run}: {len(drawn)} windows, {len(new)} not checked before, {len(covered)} of {columns * lines} so far")

# map with north at the top: the number of the first run that checked a window, or '.'
order = {run: index for index, run in enumerate(runs.split())}
for line in reversed(range(lines)):
    print("".join(str(order[covered[(column, line)]]) if (column, line) in covered else "." for column in range(columns)))
print(f"drc windows: {len(covered)} of {columns * lines} windows checked")


# windows that hold cells of the given name patterns in a placed DEF, and whether a run checked each
def placed_cells(path, patterns, names=frozenset()):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise RuntimeError(f"drc windows: no units or components in {path}")
    scale = float(units.group(1))
    cells = []
    for found in re.finditer(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        name = found.group(1).replace("\\", "")
        if name in names or any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            cells.append((name, int(found.group(2)) / scale, int(found.group(3)) / scale))
    return cells


# a pattern @FILE stands for the names listed in FILE, one a line
if globals().get("def_file"):
    patterns = []
    names = set()
    for pattern in cells.split():
        if pattern.startswith("@"):
            listed = {line.strip() for line in open(pattern[1:]) if line.strip()}
            if not listed:
                raise RuntimeError(f"drc windows: no names in {pattern[1:]}")
            names |= listed
        else:
            patterns.append(pattern)
    held = {}
    placed = placed_cells(def_file, patterns, names)
    unplaced = names - {name for name, x, y in placed}
    if unplaced:
        raise RuntimeError(f"drc windows: {len(unplaced)} listed cells not placed in {def_file}, such as {min(unplaced)}")
    for name, x, y in placed:
        window = (min(int(x // pitch_x), columns - 1), min(int(y // pitch_y), lines - 1))
        held.setdefault(window, []).append(name)
    if not held:
        raise RuntimeError(f"drc windows: no cell of {cells} in {def_file}")
    missed = sorted(window for window in held if window not in covered)
    for window in sorted(held):
        where = f"checked by {covered[window]}" if window in covered else "not checked"
        print(f"window {window[0]},{window[1]}: {len(held[window])} cells of {cells}, {where}")
    print(f"drc windows: {len(held) - len(missed)} of {len(held)} windows with cells of {cells} checked")


# windows that the wiring of the nets named in a file crosses in a routed DEF, and whether a run checked each
def routed_nets(path, names):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        raise RuntimeError(f"drc windows: no units or nets in {path}")
    scale = float(units.group(1))
    boxes = {}
    for found in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name = found.group(1).replace("\\", "")
        if name not in names:
            continue
        for path_text in re.split(r"\bNEW\b|\bROUTED\b", found.group(2))[1:]:
            # a patch gives its corners relative to the point before it, and lies within the wire's window
            path_text = re.sub(r"RECT\s*\([^)]*\)", "", path_text)
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", path_text):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
            if points:
                xs = [x for x, y in points]
                ys = [y for x, y in points]
                boxes.setdefault(name, []).append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


if globals().get("nets_file"):
    names = {line.strip() for line in open(nets_file) if line.strip()}
    boxes = routed_nets(routed_def, names)
    missing = sorted(names - set(boxes))
    if missing:
        raise RuntimeError(f"drc windows: no wiring of {' '.join(missing)} in {routed_def}")
    crossed = {}
    for name, segments in boxes.items():
        for x1, y1, x2, y2 in segments:
            for column in range(int(x1 // pitch_x), min(int(x2 // pitch_x), columns - 1) + 1):
                for line in range(int(y1 // pitch_y), min(int(y2 // pitch_y), lines - 1) + 1):
                    crossed.setdefault((column, line), set()).add(name)
    missed = sorted(window for window in crossed if window not in covered)
    for window in sorted(crossed):
        where = f"checked by {covered[window]}" if window in covered else "not checked"
        print(f"window {window[0]},{window[1]}: {len(crossed[window])} routed nets of {nets_file}, {where}")
    print(f"drc windows: {len(crossed) - len(missed)} of {len(crossed)} windows with routed nets of {nets_file} checked")
