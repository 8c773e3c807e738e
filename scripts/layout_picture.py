# Layout picture
# Usage: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE [-rd width=800]
import pya

gds = globals().get("gds")
png = globals().get("png")
width = int(globals().get("width", "800"))
if not gds or not png:
    raise SystemExit("layout_picture: give -rd gds=FILE -rd png=FILE")

# Load the layout with its layers
view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "false")

# Show metal layers only, lightly
layout = view.cellview(0).layout()
view.clear_layers()
colors = {30: "#c0a060", 40: "#c07070",
          50: "#70a0c0", 60: "#b080c0", 70: "#60b0b0", 80: "#d0a0a0", 90: "#a0a0d0"}
for info in layout.layer_infos():
    if info.datatype != 0 or info.layer not in colors:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(colors[info.layer][1:], 16)
    props.frame_color = int(colors[info.layer][1:], 16)
    props.dither_pattern = 2
    view.insert_layer(view.end_layers(), props)

# Write the picture at the die's aspect
view.zoom_fit()
box = layout.top_cell().bbox()
height = max(1, int(width * box.height() / max(1, box.width())))
view.save_image(png, width, height)
print(f"layout_picture: wrote {png} ({width} x {height})")
