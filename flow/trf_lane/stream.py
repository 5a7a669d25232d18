import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")

# READER SETTINGS
# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so the kit's LEFs are named here by full path instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    os.path.join(kit, "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit, "lef", "sky130_fd_sc_hd.lef"),
]
config.read_lef_with_def = False

# Cells take their layout from the kit's GDS, not their LEF outlines.
cells = pya.Layout()
cells.read(os.path.join(kit, "gds", "sky130_fd_sc_hd.gds"))
config.macro_layouts = [cells]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# PINS
# The DEF's pins land on the pin datatype (16) alone. The top's wires end on
# drawn metal, so every pin shape is copied to the drawing datatype (20).
copied = 0
for metal in (67, 68, 69, 70, 71):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
layout.write(gds_file)
print(f"stream: {top.name} from {def_file}, {layout.cells()} cells, {copied} pin shapes copied to datatype 20, "
      f"{len(missing)} empty cells{': ' + ' '.join(missing[:10]) if missing else ''}")
if missing:
    raise SystemExit(1)
