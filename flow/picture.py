# layout picture of a placed or routed DEF, drawn by KLayout:
#   klayout -zz -r flow/picture.py -rd def=IN.def -rd png=OUT.png -rd extra_lefs="A.lef B.lef" -rd size=600x560
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"
lefs = [platform + "sky130_fd_sc_hd.tlef", platform + "sky130_fd_sc_hd_merged.lef"]
lefs += [os.path.abspath(path) for path in globals().get("extra_lefs", "").split()]
width, height = [int(part) for part in globals().get("size", "600x560").split("x")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()

# plain white page without labels
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png, width, height)
