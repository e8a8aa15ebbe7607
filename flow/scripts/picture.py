import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += os.environ["ADDITIONAL_LEFS"].split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# outline, cells, macros and pins on layers of their own
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("keitele_tlc")
layers = {name: picture.layer(number, 0) for number, name in enumerate(["outline", "decap", "cells", "macros", "pins"], 1)}

cells = pya.Region()
decap = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        canvas.shapes(layers["macros"]).insert(box)
    elif name.startswith("sg13g2_decap"):
        decap.insert(box.enlarged(2000, 2000))
    elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
        cells.insert(box.enlarged(2000, 2000))
canvas.shapes(layers["decap"]).insert(decap.merged().sized(-2000))
canvas.shapes(layers["cells"]).insert(cells.merged().sized(-2000))
canvas.shapes(layers["outline"]).insert(top.bbox())
for index in placed.layer_indexes():
    info = placed.get_info(index)
    if info.name in ("Metal2.PIN", "Metal3.PIN"):
        canvas.shapes(layers["pins"]).insert(pya.Region(top.begin_shapes_rec(index)).sized(6000))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = [("outline", "#000000", 1), ("decap", "#c5e1a5", 0), ("cells", "#2e7d32", 0),
          ("macros", "#455a64", 0), ("pins", "#e65100", 0)]
for name, color, stipple in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = stipple
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 760)
