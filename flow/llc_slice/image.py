# ----------------------------------------------------------------------------
# image.py  Picture of the placed slice top
# ----------------------------------------------------------------------------
# klayout -zz -r flow/llc_slice/image.py -rd boxes=FILE -rd out=PNG
# Draws the banks, and the cells coloured by the top unit that holds them.
import pya

UNIT_COLOURS = {
    "u_request_port": 0xd62728, "u_hazard_table": 0xff7f0e, "u_scheduler": 0xe6b800,
    "u_return_path": 0x2ca02c, "u_merge_xbar": 0x17becf, "u_fill_buffer": 0x1f77b4,
    "u_write_buffer": 0x9467bd, "u_victim_encoder": 0x8c564b, "u_read_port": 0xe377c2,
    "u_csr": 0x7f7f7f, "u_axi_port": 0xbcbd22, "top": 0x000000,
}
OTHER_COLOUR = 0x555555

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("llc_slice")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


with open(boxes) as handle:  # noqa: F821 (set by -rd)
    for line in handle:
        kind, group, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            top.shapes(layer("die")).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                        pya.DPoint(box.right, box.bottom), box.p1], 1.0))
            continue
        name = {"cell": group, "bank": "bank", "pin": "pin"}[kind]
        top.shapes(layer(name)).insert(box)
        if kind == "bank":
            label = pya.DText("bank " + group.split("[")[1].split("]")[0], box.center().x, box.center().y)
            label.halign = pya.HAlign.HAlignCenter
            label.valign = pya.VAlign.VAlignCenter
            top.shapes(layer("label")).insert(label)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("default-text-size", "16")
view.show_layout(layout, False)
view.clear_layers()
for number, (name, index) in enumerate(layers.items(), start=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    colour = {"die": 0x000000, "bank": 0xb0b0b0, "pin": 0x000000, "label": 0x000000}.get(
        name, UNIT_COLOURS.get(name, OTHER_COLOUR))
    node.fill_color = colour
    node.frame_color = 0x404040 if name == "bank" else colour
    node.dither_pattern = 0
    node.width = 1
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, 400, 800)  # noqa: F821 (set by -rd)
