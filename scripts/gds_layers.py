import re

import pya

# gds layer names from the kit's layer properties, as "M2 drawing"
names = {}
for name, source in re.findall(r"<name>(.*?)</name>\s*<source>(\d+/\d+)@1</source>", open(lyp).read()):
    layer, datatype = source.split("/")
    names[(int(layer), int(datatype))] = " ".join(name.split()[3:]) or name

layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
if layouts[0].top_cell().name != layouts[1].top_cell().name:
    raise RuntimeError("gds_layers: the two streams have different top cells")

# every layer of either stream, flattened from the top cell and compared by xor in the hierarchy
store = pya.DeepShapeStore()
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
changed = []
print(f"gds_layers: {before} against {after}")
print(f"gds_layers: {'layer':<20} {'gds':>7} {'polygons before':>16} {'polygons after':>15} {'xor area (um2)':>15}")
for key in keys:
    regions = []
    for layout in layouts:
        index = layout.find_layer(key[0], key[1])
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu ** 2
    state = "differs" if not difference.is_empty() else "same"
    if state == "differs":
        changed.append(names.get(key, f"{key[0]}/{key[1]}"))
    print(f"gds_layers: {names.get(key, '?'):<20} {key[0]:>4}/{key[1]:<3} {regions[0].count():>15} "
          f"{regions[1].count():>15} {area:>15.4f} {state}")
print(f"gds_layers: {len(keys)} layers, {len(changed)} differ: {', '.join(changed) or 'none'}")
