import json
import os
import re
import sys

import pya

# KIT FILES
# The LEFs are named by absolute path. Left to the technology, KLayout looks for them beside the DEF, and a
# DEF streamed from another folder then loses its vias with only a warning.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
stdcell = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
top_name = "tdp_top"
folder = build_dir  # noqa: F821, given by klayout -rd
# The final stage's DEF by default; -rd stage=NAME streams NAME.def, as the fill's window floor does with
# the setup ECO stage's DEF before fill (flow/fill.tcl).
stage = globals().get("stage", "final")
def_file = os.path.join(folder, stage + ".def")
gds_file = os.path.join(folder, stage + ".gds")

# The SRAM views hold empty placeholder cells of their bit-cell kit.
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# DEF
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(stdcell, "lef", "sg13g2_tech.lef"), os.path.join(stdcell, "lef", "sg13g2_stdcell.lef")] \
    + [os.path.join(sram, "lef", name + ".lef") for name in srams]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_file} holds no cell {top_name}")

# FILL
# The DEF reader puts the FILLS section into a cell of its own, and the decks want fill in the top cell.
with open(def_file) as handle:
    fills = re.search(r"^FILLS \d+ ;$(.*?)^END FILLS$", handle.read(), re.M | re.S)
fill_rects = fills[1].count("RECT") if fills else 0
fill = layout.cell(top_name + "_DEF_FILL")
fill_shapes = 0
if fill is not None:
    fill_shapes = sum(fill.shapes(index).size() for index in layout.layer_indexes())
    for instance in list(top.each_inst()):
        if instance.cell_index == fill.cell_index():
            instance.flatten()
    layout.delete_cell(fill.cell_index())
print(f"fill shapes: {fill_rects} in the DEF, {fill_shapes} read")

# CELL VIEWS
# The abstracts from the LEFs are cleared and filled from the kit's GDS. Via cells from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [os.path.join(stdcell, "gds", "sg13g2_stdcell.gds")] + [os.path.join(sram, "gds", name + ".gds") for name in srams]:
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# ACTIV FILL
# Activ fill squares of the kit's fill size and pitch go where no cell or macro stands: the die margin and
# the open band of the SRAM column. Each keeps the kit's spacing of Activ fill to contacts and poly (the
# largest of its spacings) from every cell outline, and from the block's edge. The database has no Activ
# layer, so this fill exists in the GDS alone.
with open(os.path.join(tech_dir, "drc", "rule_decks", "sg13g2_tech_default.json")) as handle:
    rules = json.load(handle)["drc_rules"]
size = round(rules["AFil_size_x"] / merged.dbu)
pitch = size + round(rules["AFil_space"] / merged.dbu)
clearance = round(max(rules["AFil_c"], rules["AFil_d"], rules["AFil_e"]) / merged.dbu)
outlines = pya.Region()
for instance in merged_top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        outlines.insert(instance.bbox())
die = merged_top.bbox()
room = pya.Region(die.enlarged(-clearance, -clearance)) - outlines.sized(clearance)
squares = pya.Region()
for x in range(die.left + clearance, die.right - clearance - size + 1, pitch):
    for y in range(die.bottom + clearance, die.top - clearance - size + 1, pitch):
        squares.insert(pya.Box(x, y, x + size, y + size))
activ_fill = squares.inside(room)
merged_top.shapes(merged.layer(1, 22)).insert(activ_fill)
print(f"Activ fill squares: {activ_fill.count()}")

# CHECKS
errors = []
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")

vias = 0
for instance in merged_top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        vias += instance.size()
print(f"signal and supply vias from the DEF: {vias}")
if vias == 0:
    errors.append("the DEF's vias did not come through")
if fill_shapes != fill_rects:
    errors.append(f"{fill_rects - fill_shapes} of the DEF's fill shapes did not come through")

for error in errors:
    print(f"GDS ERROR: {error}")
if errors:
    sys.exit(1)

merged.write(gds_file)
print(f"wrote {gds_file}")
