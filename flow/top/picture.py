# Placement picture of llc_slice from the rectangles that picture.tcl writes
# Run as: klayout -zz -r picture.py -rd boxes=BOXES -rd png=PNG
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("llc_slice")
styles = {
    "die": (0, 0xffffff, 0x000000),
    "bank": (1, 0xb8cce4, 0x1f4e79),
    "sram": (2, 0xf4b183, 0xc55a11),
    "cell": (3, 0x404040, 0x404040),
    "pin": (4, 0xc00000, 0xc00000),
}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}

with open(boxes) as lines:
    for line in lines:
        kind, *coordinates = line.split()
        x0, y0, x1, y1 = (int(value) for value in coordinates)
        if kind == "pin":
            # Pins are a few tens of nm, so draw each as a 2 um mark
            x0, y0, x1, y1 = x0 - 1000, y0 - 1000, x1 + 1000, y1 + 1000
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

# Render through a scratch GDS beside the picture, so the view makes one layer per kind
scratch = png.rsplit(".", 1)[0] + ".gds"
layout.write(scratch)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
colours = {number: (fill, frame) for number, fill, frame in styles.values()}
shown = view.begin_layers()
while not shown.at_end():
    properties = shown.current()
    fill, frame = colours[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if properties.source_layer == 0 else 0
    shown.next()
view.zoom_fit()
view.save_image(png, 2400, 980)
