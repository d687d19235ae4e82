# Placement picture from a DEF, for the README (klayout -zz -r)
import os
import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
lefs = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram_256x64.lef",
)]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()

# Cell and macro outlines only: the power grid hides everything else
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = "OUTLINE" in properties.source or properties.source_layer == 1000
    layer.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 600, 900)
