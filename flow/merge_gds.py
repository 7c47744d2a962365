import collections

import pya

# the layer map of the kit's technology, with its lef files named in place
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# cells come from their gds, never from lef geometry
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts of the kit
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, merge)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# the srams have no layout in the kit, so they stay empty cells, named as in the database
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not any(cell.name.startswith(prefix) for prefix in allow_empty.split()):
            raise RuntimeError(f"merge_gds: {cell.name} has no layout")
        cell.ghost_cell = False
        empty.append(cell.name)
layout.write(out)

# read it back and count what it holds
check = pya.Layout()
check.read(out)
if check.top_cell().name != top.name:
    raise RuntimeError(f"merge_gds: top cell {check.top_cell().name}, expected {top.name}")
placed = collections.Counter(check.cell(each.cell_index).name for each in check.top_cell().each_inst())
macros = sum(count for name, count in placed.items() if name in empty)
if macros != int(expected_macros) or sum(placed.values()) - macros == 0:
    raise RuntimeError(f"merge_gds: {macros} macros and {sum(placed.values()) - macros} cells placed")
print(f"merge_gds: {out}, top cell {top.name}, {sum(placed.values())} instances of {len(placed)} cells, "
      f"{macros} of them macros without layout ({', '.join(sorted(set(empty)))})")
