# Small picture of the routed GDS in the kit's layer colours
# klayout -b -zz -r flow/gds_picture.py -rd gds_path=final.gds -rd png_path=final.png
import os

import pya

view = pya.LayoutView()
view.load_layout(gds_path, 0)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_path, 900, 580)
