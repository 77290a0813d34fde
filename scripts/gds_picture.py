# ==================================================================
# gds_picture.py   PNG of the final GDS, for the README and runs
# ==================================================================
#
# Run as: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE
#             -rd lyp=LAYER_PROPERTIES

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1000, 1100)
