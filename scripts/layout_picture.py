# placement picture by unit: klayout -zz -r layout_picture.py -rd boxes=FILE -rd png=FILE [-rd width=1400]
import pya

colors = {
    "macro": 0xB0B0B0, "u_solver": 0xD62728, "u_equalizer": 0x1F77B4, "u_buffer": 0x2CA02C,
    "u_scheduler": 0xFF7F0E, "u_ingest": 0x9467BD, "u_store": 0x8C564B, "u_csr_regs": 0xE377C2,
    "u_csr_front": 0xE377C2, "u_throughbus": 0x17BECF, "top": 0x7F7F7F, "pin": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("beq")
layers = {}
numbers = {}
with open(boxes) as handle:
    header = handle.readline().split()
    scale = 1000.0 / float(header[5])
    die = pya.Box(*[int(float(value) * scale) for value in header[1:5]])
    for line in handle:
        unit, *values = line.split()
        if unit not in colors:
            unit = "top"
        if unit not in layers:
            numbers[len(layers) + 1] = unit
            layers[unit] = layout.layer(len(layers) + 1, 0)
        box = pya.Box(*[int(float(value) * scale) for value in values])
        top.shapes(layers[unit]).insert(box)
numbers[100] = "die"
top.shapes(layout.layer(100, 0)).insert(die)

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "beq"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()

# one solid colour for each unit, macros grey, die outline only
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    unit = numbers.get(props.source_layer, "top")
    color = colors.get(unit, 0x000000)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if unit == "die" else 0
    props.width = 1
    view.set_layer_properties(layer, props)
    layer.next()

view.max_hier()
view.zoom_fit()
width = int(globals().get("width", "1400"))
view.save_image(png, width, int(width * 0.66))
