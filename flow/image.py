# Layout picture

import glob
import os

import pya

flow = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
source = os.environ.get("DPI_DEF", "build/flow/placed.def")
image = os.environ.get("DPI_IMAGE", "build/flow/placed.png")

# Read the placed DEF over the technology, cell and SRAM abstracts.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [flow + "/lef/sg13g2_tech.lef", flow + "/lef/sg13g2_stdcell.lef"]
lefdef.lef_files += sorted(glob.glob(sram + "/RM_IHPSG13_*.lef"))
lefdef.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(source, options, True)
view.set_config("text-visible", "false")
view.max_hier()

# Hide the signal metals and cuts so that cells, SRAMs (Metal4) and the top
# straps show, unless DPI_LAYERS names others.
kept = os.environ.get("DPI_LAYERS", "TopMetal1,Metal4,OUTLINE,Activ,GatPoly").split(",")
layer = view.begin_layers()
while not layer.at_end():
    name = layer.current().source
    if not any(keep in name for keep in kept):
        props = layer.current().dup()
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(image, 2400, 1610)
print(f"image: {image}")
