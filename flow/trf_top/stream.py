import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
srams = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# READER SETTINGS
# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so every LEF is named here by full path instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    os.path.join(kit, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
] + [os.path.abspath(os.path.join("build", "trf_top", "views", f"{sram}.lef")) for sram in srams] + [os.path.abspath(lane_lef)]
config.read_lef_with_def = False

# MACRO LAYOUTS
# Cells, SRAMs and the lane take their layout from their GDS, not their LEF
# outlines.
layouts = []
for path in [os.path.join(kit, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")] + \
        [os.path.join(kit, "sky130_sram_macros", "gds", f"{sram}.gds") for sram in srams] + [lane_gds]:
    macro = pya.Layout()
    macro.read(path)
    layouts.append(macro)
config.macro_layouts = layouts
# The SRAMs' LEFs name no FOREIGN cell, and the reader would draw them from
# their LEF pins and obstructions. Every macro is taken from the layouts
# above instead.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# PINS
# The DEF's pins land on the pin datatype (16) alone; they are copied to the
# drawing datatype (20), as in the lane.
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
print(f"stream: {top.name} from {def_file} with the lane from {lane_gds}, {layout.cells()} cells, "
      f"{copied} pin shapes copied to datatype 20, "
      f"{len(missing)} empty cells{': ' + ' '.join(missing[:10]) if missing else ''}")
if missing:
    raise SystemExit(1)
