import collections
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x34.lef"]
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

MACRO_ROLES = [
    ("collocated bank", "*col_store*", 4, "col", "#d9c6ec", "#6a3d9a"),
    ("window bank", "*g_bank*", 4, "win", "#c6dbef", "#2166ac"),
    ("original bank", "*original_sram*", 1, "org", "#fdd9b5", "#b35806"),
]

# units by instance name, the first match taken
UNITS = [
    ("filter lanes", ["u_predictor.g_lane"], "#1f77b4"),
    ("sequencer, shuffle, window FIFOs", ["u_predictor.u_sequencer", "u_predictor.u_shuffle",
                                          "u_predictor.u_window_store"], "#17becf"),
    ("SATD", ["u_predictor.u_satd"], "#ff7f0e"),
    ("cost", ["u_predictor.u_cost"], "#d62728"),
    ("builder", ["u_builder."], "#2ca02c"),
    ("scaler", ["u_scaler."], "#bcbd22"),
    ("collocated store logic", ["u_col_store."], "#9467bd"),
    ("AHB slave, registers, jobs", ["u_ahb.", "u_regs.", "u_jobs.", "u_reset_sync.", "queue_", "core_reset"],
     "#8c564b"),
]
BUFFERS = [
    ("clock tree and gates", ["clkbuf_", "clock_sram_", "u_builder_gate.", "u_predictor.u_lane_gate"], "#e377c2"),
    ("port and scan buffers", ["input", "output", "scan_"], "#525252"),
]
OTHER = ("not attributed", "#c8c8c8")

PINS = [
    ("job, col (west)", ["job_*", "col_*"], "#00897b"),
    ("win, org (north)", ["win_*", "org_*"], "#1a237e"),
    ("res (east)", ["res_*"], "#c62828"),
    ("ahb, scan (south)", ["ahb_*", "hclk", "hresetn", "scan_*", "test_mode"], "#558b2f"),
    ("clk, rst_n", ["clk", "rst_n"], "#000000"),
]

# nets wider than this are clocks, resets and scan enables, which say nothing about a unit
LOCAL_NET = 24
SCAN_PINS = {"SI", "SE"}


def fail(message):
    raise RuntimeError(f"layout_picture: {message}")


def read_lefs(kit):
    sizes = {}
    classes = {}
    for name in LEFS:
        path = os.path.join(kit, "lef", name)
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
    return sizes, classes


def statements(handle, end):
    text = ""
    for line in handle:
        if line.startswith(end):
            return
        text += line
        if ";" in line:
            yield " ".join(text.split())
            text = ""
    fail(f"DEF ends without {end}")


def read_def(path):
    design = {"name": None, "units": None, "die": None, "rows": [], "components": [], "pins": [], "blockages": [],
              "nets": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    fail(f"die area is not a rectangle: {line.strip()}")
                design["die"] = numbers
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                for text in statements(handle, "END COMPONENTS"):
                    found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not found:
                        fail(f"component not placed: {text[:120]}")
                    name, master, x, y, orient = found.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
            elif words[0] == "PINS":
                for text in statements(handle, "END PINS"):
                    name = text.split()[1]
                    if "+ USE POWER" in text or "+ USE GROUND" in text:
                        continue
                    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if not found:
                        fail(f"pin {name} not placed")
                    design["pins"].append((name, int(found.group(1)), int(found.group(2))))
            elif words[0] == "BLOCKAGES":
                for text in statements(handle, "END BLOCKAGES"):
                    found = re.match(r"- (LAYER \S+|PLACEMENT) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$",
                                     text)
                    if not found or "POLYGON" in text:
                        fail(f"blockage not read: {text[:120]}")
                    kind = found.group(1).split()[-1]
                    design["blockages"].append((kind, [int(value) for value in found.groups()[1:]]))
            elif words[0] == "NETS":
                read_nets(handle, design["nets"])
    if design["units"] is None or design["die"] is None:
        fail(f"{path} has no units or die area")
    if not design["rows"] or not design["components"]:
        fail(f"{path} has no rows or no components")
    return design


def read_nets(handle, nets):
    # connections fill the head of a net and may wrap, the routing follows the first +
    connections = None
    for line in handle:
        if line.startswith("END NETS"):
            return
        stripped = line.strip()
        if stripped.startswith("- "):
            connections = []
            nets.append(connections)
            stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
        elif connections is None or not stripped.startswith("("):
            connections = None
            continue
        head = re.split(r"(?:^|\s)[+;]", stripped)[0]
        connections.extend(re.findall(r"\( (\S+) (\S+) \)", head))
        if head != stripped:
            connections = None
    fail("DEF ends without END NETS")


def first_match(name, groups):
    for label, prefixes, colour in groups:
        if any(name.startswith(prefix) for prefix in prefixes):
            return label
    return None


def attribute_units(cells, nets):
    unit = {}
    for name in cells:
        unit[name] = first_match(name, UNITS) or first_match(name, BUFFERS)

    # cells without a hierarchical name take the unit most of their neighbours have, and buffers give no vote,
    # because a port or clock buffer would otherwise pass its class on to the logic it drives
    buffers = {label for label, _, _ in BUFFERS}
    neighbours = collections.defaultdict(list)
    for connections in nets:
        members = [name for name, pin in connections if name in cells and pin not in SCAN_PINS]
        if len(members) < 2 or len(members) > LOCAL_NET:
            continue
        for name in members:
            if unit[name] is None:
                neighbours[name].extend(other for other in members if other != name)
    pending = set(neighbours)
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter(unit[other] for other in neighbours[name]
                                        if unit[other] is not None and unit[other] not in buffers)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        pending -= set(found)
    return unit


def is_marked(pattern, name, master, cells):
    if pattern.startswith("master:"):
        return fnmatch.fnmatchcase(master, pattern[len("master:"):])
    if pattern.startswith("check:"):
        return name in checked_cells(pattern[len("check:"):], cells)
    return fnmatch.fnmatchcase(name.replace("\\", ""), pattern)


# the SLVT cells are taken from the SLVT check, so that the legend gives the count that the limit holds
def checked_cells(kind, cells):
    if kind != "slvt":
        fail(f"no check counts cells of kind {kind}")
    if kind not in CHECKED:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        from check_targets import slvt_cells
        try:
            names = set(slvt_cells(def_file, kit))
        except ValueError as error:
            fail(f"SLVT check: {error}")
        missing = names - set(cells)
        if missing:
            fail(f"{len(missing)} SLVT cells of the check are not drawn, {' '.join(sorted(missing)[:5])}")
        CHECKED[kind] = names
    return CHECKED[kind]


def role_of(name):
    roles = [role for role in MACRO_ROLES if fnmatch.fnmatchcase(name, role[1])]
    return roles[0] if len(roles) == 1 else None


def hex_colour(text):
    return int(text[1:], 16)


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, pattern=0, width=1, transparent=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, fill, frame or fill, pattern, width, transparent))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def text(self, layer, string, x, y, height, vertical=False):
        region = self.font.text(string, self.layout.dbu, height / self.font.dheight())
        box = region.bbox()
        if vertical:
            region.transform(db.ICplxTrans(1.0, 90.0, False, 0, 0))
        region.move(db.DVector(x, y).to_itype(self.layout.dbu))
        self.top.shapes(layer).insert(region)
        return box.width() * self.layout.dbu

    def save(self, path, window, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        # drawn oversampled, because at one sample a pixel the legend's 0 and S read as 8
        view.set_config("bitmap-oversampling", str(OVERSAMPLING))
        index = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame, pattern, line, transparent in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@{index + 1}"
            node.fill_color = hex_colour(fill)
            node.frame_color = hex_colour(frame)
            node.dither_pattern = pattern
            node.width = line
            node.transparent = transparent
            view.insert_layer(view.end_layers(), node)
        height = round(width * window.height() / window.width())
        view.save_image_with_options(path, width, height, 0, OVERSAMPLING, 0, window, False)


def main():
    if not os.path.isfile(def_file):
        fail(f"no DEF {def_file}")
    sizes, classes = read_lefs(kit)
    design = read_def(def_file)
    micron = 1.0 / design["units"]
    die_x1, die_y1, die_x2, die_y2 = [value * micron for value in design["die"]]

    # macros by role, every one of them expected
    macros = []
    cells = {}
    masters = {}
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            fail(f"{name} has master {master}, which none of the LEFs holds")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x * micron, y * micron, x * micron + width, y * micron + height)
        if classes.get(master) == "BLOCK":
            macros.append((name, role_of(name), box))
        elif not master.startswith(PHYSICAL):
            cells[name] = box
            masters[name] = master
    roles = collections.Counter(role[0] for _, role, _ in macros if role)
    unknown = [name for name, role, _ in macros if role is None]
    expected = {role[0]: role[2] for role in MACRO_ROLES}
    if unknown or roles != expected:
        fail(f"macros by role {dict(roles)}, expected {expected}" + (f", unmatched {unknown}" if unknown else ""))
    if not cells:
        fail("no standard cells placed")

    unit = attribute_units(cells, design["nets"])

    # core from the rows
    rows = design["rows"]
    heights = sorted({y for _, y, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core_box = db.Box(min(x for x, _, _ in rows), heights[0], max(x2 for _, _, x2 in rows), heights[-1] + row_height)
    core_x1, core_y1, core_x2, core_y2 = [value * micron for value in
                                          (core_box.left, core_box.bottom, core_box.right, core_box.top)]

    # keep-outs: the placement blockages, and around the macros the core that no row covers
    placement = db.Region()
    routing = collections.defaultdict(db.Region)
    for kind, box in design["blockages"]:
        if kind == "PLACEMENT":
            placement.insert(db.Box(*box))
        else:
            routing[kind].insert(db.Box(*box))
    if placement.is_empty():
        fail("no placement blockage in the DEF")
    rows_region = db.Region()
    for x1, y1, x2 in rows:
        rows_region.insert(db.Box(x1, y1, x2, y1 + row_height))
    macro_region = db.Region()
    for _, _, box in macros:
        macro_region.insert(db.DBox(*box).to_itype(micron))
    halo = (db.Region(core_box) - rows_region - macro_region - placement).merged()

    # routing blockages that cover every macro are named in the legend, others drawn
    macro_blocked = [kind for kind, region in sorted(routing.items()) if (macro_region - region).is_empty()]
    stray = db.Region()
    for region in routing.values():
        stray += region - macro_region
    stray.merge()

    picture = Picture(micron)
    halo_layer = picture.layer("#707070", "#707070", 5)
    picture.top.shapes(halo_layer).insert(halo)
    blockage_layer = picture.layer("#e31a1c", "#e31a1c", 9, 1)
    picture.top.shapes(blockage_layer).insert(placement)
    stray_layer = picture.layer("#6a3d9a", "#6a3d9a", 13, 1)
    picture.top.shapes(stray_layer).insert(stray)

    # cells by unit
    groups = [(label, colour) for label, _, colour in UNITS + BUFFERS] + [OTHER]
    layers = {label: picture.layer(colour) for label, colour in groups}
    counts = collections.Counter()
    for name, box in cells.items():
        label = unit[name] or OTHER[0]
        counts[label] += 1
        picture.box(layers[label], *box)

    # cells marked by name, drawn larger over their unit's colour
    mark_layers = []
    mark_counts = []
    for label, patterns, colour in MARKS:
        layer = picture.layer(colour)
        marked = [box for name, box in cells.items() if any(
            is_marked(pattern, name, masters[name], cells) for pattern in patterns)]
        if not marked:
            fail(f"no cell named like {' '.join(patterns)} to mark as {label}")
        for x1, y1, x2, y2 in marked:
            picture.box(layer, x1 - MARK_GROWTH, y1 - MARK_GROWTH, x2 + MARK_GROWTH, y2 + MARK_GROWTH)
        mark_layers.append((layer, f"{label} ({len(marked):,})"))
        mark_counts.append((label, len(marked)))

    # macros and their labels
    macro_layers = {}
    for role in MACRO_ROLES:
        macro_layers[role[0]] = (picture.layer(role[4], role[5], 0, 2), picture.layer(role[5]))
    for name, role, (x1, y1, x2, y2) in macros:
        fill, ink = macro_layers[role[0]]
        picture.box(fill, x1, y1, x2, y2)
        index = re.findall(r"\\?\[(\d+)\\?\]", name)
        label = f"{role[3]} {index[-1]}" if index and role[2] > 1 else role[3]
        size = min(0.55 * (x2 - x1), 5.0)
        picture.text(ink, label, (x1 + x2) / 2 + size / 2, (y1 + y2) / 2 - len(label) * size * 0.375, size,
                     vertical=True)

    # die and core
    outline = picture.layer("#ffffff", "#202020", 1, 2, True)
    picture.box(outline, die_x1, die_y1, die_x2, die_y2)
    core_layer = picture.layer("#ffffff", "#a0a0a0", 1, 1, True)
    picture.box(core_layer, core_x1, core_y1, core_x2, core_y2)

    # pins as ticks out of the die edge
    tick = 3.0
    half = 0.35
    pin_layers = {label: picture.layer(colour) for label, _, colour in PINS}
    sides = collections.Counter()
    for name, x, y in design["pins"]:
        bare = name.split("[")[0]
        matches = [label for label, patterns, _ in PINS
                   if any(fnmatch.fnmatchcase(bare, pattern) for pattern in patterns)]
        if not matches:
            fail(f"pin {name} belongs to no interface")
        layer = pin_layers[matches[0]]
        x, y = x * micron, y * micron
        distances = {"west": x - die_x1, "east": die_x2 - x, "south": y - die_y1, "north": die_y2 - y}
        side = min(distances, key=distances.get)
        sides[(matches[0], side)] += 1
        if side == "west":
            picture.box(layer, die_x1 - tick, y - half, die_x1, y + half)
        elif side == "east":
            picture.box(layer, die_x2, y - half, die_x2 + tick, y + half)
        elif side == "south":
            picture.box(layer, x - half, die_y1 - tick, x + half, die_y1)
        else:
            picture.box(layer, x - half, die_y2, x + half, die_y2 + tick)

    # scale bar
    ink = picture.layer("#202020")
    text_height = 3.6
    bar = 20.0
    bar_y = die_y1 - tick - 7.0
    picture.box(ink, die_x1, bar_y, die_x1 + bar, bar_y + 0.8)
    picture.box(ink, die_x1, bar_y - 1.0, die_x1 + 0.6, bar_y + 1.8)
    picture.box(ink, die_x1 + bar - 0.6, bar_y - 1.0, die_x1 + bar, bar_y + 1.8)
    picture.text(ink, f"{bar:.0f} um", die_x1 + bar + 2.0, bar_y - 1.0, text_height)
    picture.text(ink, f"die {die_x2 - die_x1:.2f} x {die_y2 - die_y1:.2f} um, core {core_x2 - core_x1:.2f} x "
                      f"{core_y2 - core_y1:.2f} um", die_x1 + bar + 24.0, bar_y - 1.0, text_height)

    # legend
    left = die_x2 + tick + 8.0
    y = die_y2 + tick
    step = 5.4
    right = left

    def line(layer, string, height, swatch=True):
        nonlocal y, right
        if swatch:
            picture.box(layer, left, y - text_height, left + 4.0, y)
        indent = 6.0 if swatch else 0.0
        width = picture.text(ink, string, left + indent, y - text_height, height)
        right = max(right, left + indent + width)
        y -= step

    def heading(string):
        nonlocal y
        y -= step * 0.3
        line(ink, string, text_height * 1.1, swatch=False)

    heading(f"{design['name']} final layout")
    blocked = f", {layer_span(macro_blocked)} blocked" if macro_blocked else ""
    heading(f"SRAM macros{blocked}")
    for label, _, count, short, _, _ in MACRO_ROLES:
        line(macro_layers[label][0], f"{short}  {label}s" if count > 1 else f"{short}  {label}", text_height)
    heading("cells by unit")
    for label, _ in groups:
        line(layers[label], f"{label} ({counts[label]:,})", text_height)
    if mark_layers:
        heading("marked cells")
        for layer, string in mark_layers:
            line(layer, string, text_height)
    heading("keep-outs")
    line(blockage_layer, "placement blockage", text_height)
    line(halo_layer, "macro halo (no rows)", text_height)
    if not stray.is_empty():
        line(stray_layer, "routing blockage", text_height)
    heading("pins")
    for label, _, _ in PINS:
        line(pin_layers[label], label, text_height)
    if y < bar_y:
        fail("legend longer than the die")

    window = db.DBox(die_x1 - tick - 3.0, bar_y - 3.0, right + 3.0, die_y2 + tick + 3.0)
    picture.save(out, window, int(image_width))

    for label, _ in groups:
        print(f"layout_picture: {label:36s} {counts[label]:6d} cells")
    for label, count in mark_counts:
        print(f"layout_picture: marked {label:28s} {count:6d} cells")
    for (label, side), count in sorted(sides.items()):
        print(f"layout_picture: {label:20s} {side:5s} {count:4d} pins")
    attributed = sum(count for label, count in counts.items() if label != OTHER[0])
    print(f"layout_picture: {out} from {def_file}, {len(macros)} macros {dict(roles)}, {len(cells)} cells "
          f"of which {attributed} attributed to a unit, {len(design['pins'])} pins")


def layer_span(names):
    return names[0] if len(names) == 1 else f"{names[0]}-{names[-1]}"


# marks as "label=pattern,pattern;label=pattern", each label in the next colour, a pattern of instance names,
# after "master:" of cell names, or "check:slvt" for the SLVT cells that the SLVT check counts
MARK_COLOURS = ["#ffd700", "#ff00ff", "#00e5ff"]
MARK_GROWTH = 0.8
OVERSAMPLING = 3
CHECKED = {}
MARKS = []
for index, item in enumerate(part for part in globals().get("marks", "").split(";") if part.strip()):
    label, _, patterns = item.partition("=")
    if not patterns.strip() or index >= len(MARK_COLOURS):
        fail(f"mark not read: {item}")
    MARKS.append((label.strip(), patterns.replace(",", " ").split(), MARK_COLOURS[index]))

image_width = globals().get("image_width", "1200")
main()
