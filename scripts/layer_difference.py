# klayout -b -rd first=GDS -rd second=GDS -rd allowed="LAYER/DATATYPE ..." -r layer_difference.py
# Both layouts take their cells from the same kit, so the cells placed and the top
# cell's own shapes decide every difference.
import sys

import pya

layouts = []
for path in (first, second):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)

allowed_layers = set(allowed.split()) if allowed else set()
failures = 0
changed = 0

# Placements that differ, vias included, are compared flat in a window around them,
# and the top cell's own shapes everywhere.
placements = []
for layout in layouts:
    top = layout.top_cell()
    placements.append(set((layout.cell(inst.cell_index).name, str(inst.trans), inst.bbox().to_s())
                          for inst in top.each_inst()))
moved = placements[0] ^ placements[1]
window = pya.Box()
for name, trans, box in moved:
    window += pya.Box.from_s(box)
print("cells: %d and %d placed, %d placements differ (%s)" % (len(placements[0]), len(placements[1]), len(moved),
      ", ".join(sorted(set(name for name, _, _ in moved))) or "none"))
if not window.empty():
    window = window.enlarged(pya.Vector(1000, 1000))

layers = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

for number, datatype in sorted(layers):
    regions = []
    for layout in layouts:
        index = layout.find_layer(number, datatype)
        region = pya.Region()
        if index is not None:
            region = pya.Region(layout.top_cell().shapes(index))
            if not window.empty():
                region += pya.Region(layout.top_cell().begin_shapes_rec_touching(index, window)) & pya.Region(window)
            region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        continue
    changed += 1
    name = "%d/%d" % (number, datatype)
    verdict = "allowed" if name in allowed_layers else "NOT ALLOWED"
    if name not in allowed_layers:
        failures += 1
    print("layer %s: %d shapes differ (%s)" % (name, difference.count(), verdict))

print("layers: %d compared, %d changed, %d changed outside the allowed layers" % (len(layers), changed, failures))
print("LAYERS %s" % ("FAIL" if failures or not changed else "PASS"))
sys.exit(1 if failures or not changed else 0)
