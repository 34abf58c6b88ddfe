import os
import sys

import pya

# Writes the README's layout picture from a GDS, with the kit's layer colours.
# klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd picture=PNG
tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
gds_file = gds  # noqa: F821, given by klayout -rd
picture_file = picture  # noqa: F821, given by klayout -rd

if not os.path.isfile(gds_file):
    sys.exit(f"no GDS {gds_file}")

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(tech_dir, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# WHOLE BLOCK
# Cell fill and the lower metals are hidden, so that the macros, channels and upper grid can be seen. A
# window (-rd window=X1,Y1,X2,Y2 in um) shows Activ, GatPoly and Metal1 to Metal3 instead, with their fill,
# so that cells, wires and fill can be told apart.
if "window" in globals():
    x1, y1, x2, y2 = (float(value) for value in window.split(","))  # noqa: F821, given by klayout -rd
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
    width, height = 1000, round(1000 * (y2 - y1) / (x2 - x1))
    shown = {"Activ", "GatPoly", "Metal1", "Metal2", "Metal3"}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.name.split(".")[0] not in shown:
            properties.visible = False
            view.set_layer_properties(iterator, properties)
        iterator.next()
else:
    hidden = {"Activ", "GatPoly", "Cont", "pSD", "nSD", "NWell", "Metal1", "Via1", "Metal2", "Via2"}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_name in hidden or properties.name.split(".")[0] in hidden:
            properties.visible = False
            view.set_layer_properties(iterator, properties)
        iterator.next()
    width, height = 500, 1000

view.save_image(picture_file, width, height)
if not os.path.isfile(picture_file):
    sys.exit(f"{picture_file} was not written")
print(f"wrote {picture_file}")
