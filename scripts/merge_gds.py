# GDS of a routed block: its DEF streamed with the kit's layer map, cell and macro layouts merged in.
# Run with KLayout in batch mode:
#   klayout -b -r scripts/merge_gds.py -rd design=BLOCK.def -rd output=BLOCK.gds -rd layer_map=KIT.map \
#       -rd lefs="TECH.lef CELLS.lef ..." -rd layouts="CELLS.gds MACRO.gds ..."
# The kit's map sends DEF pins to the pin datatype (2) and their names to the text datatype (25)
# of each metal, which the kit's rule decks read. The run fails when a placed cell has no layout.
import sys

import pya

arguments = {name: globals().get(name) for name in ("design", "output", "layer_map", "lefs", "layouts")}
missing = [name for name, value in arguments.items() if not value]
if missing:
    sys.exit("merge_gds: missing -rd " + ", ".join(missing))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = arguments["layer_map"]
config.lef_files = arguments["lefs"].split()
config.read_lef_with_def = False
config.macro_layout_files = arguments["layouts"].split()
# Every cell and macro is taken from its layout, never from the abstract in its LEF.
config.macro_resolution_mode = 2
config.produce_pins = True
config.produce_labels = True

layout = pya.Layout()
layout.read(arguments["design"], options)

top = layout.top_cell()
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    sys.exit("merge_gds: no layout for %d cells: %s" % (len(empty), " ".join(sorted(empty)[:10])))

pins = {}
for info in layout.layer_infos():
    if info.datatype in (2, 25):
        shapes = top.shapes(layout.layer(info))
        pins[str(info)] = shapes.size()
# Fixed library name and zero dates in BGNLIB and BGNSTR, so that one DEF always gives the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.gds2_libname = top.name
layout.write(arguments["output"], save)
print("merge_gds: %s with %d cells under %s, pin and text shapes %s" % (
    arguments["output"], len(list(top.each_child_cell())), top.name,
    ", ".join("%s %d" % (name, count) for name, count in sorted(pins.items()))))
