import glob
import math
import os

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
