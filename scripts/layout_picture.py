import os

import pya

# Run as: klayout -zz -r scripts/layout_picture.py -rd gds_file=GDS -rd png_file=PNG -rd size=PIXELS
platform = os.environ["PLATFORM_DIR"]
pixels = int(size)

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()

# Fill and the cells' own outlines hide the floorplan at this scale.
for layer in view.each_layer():
    if layer.source_datatype in (22, 4) or layer.source_layer in (189, 63):
        layer.visible = False

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, pixels, pixels)
print(f"picture: {png_file}")
