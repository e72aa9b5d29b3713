# ----------------------------------------------------------------------------
# picture_routed.py  Layout picture of the routed slice from its GDS
# ----------------------------------------------------------------------------
# Run by KLayout: klayout -zz -r flow/llc_slice/picture_routed.py
#   -rd gds=build/llc_slice/6_final.gds -rd lyp=LAYER_PROPERTIES -rd out=PNG
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Metal M6 and M7 (60 and 70/0) with the outline (100/0): the lower layers
# and the vias make the picture grey at this size
shown = {(60, 0), (70, 0), (100, 0)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(out, 394, 800)
