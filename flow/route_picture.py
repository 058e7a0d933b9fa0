# Routed layout picture

import re
import sys

import klayout.lay as lay

gds, properties, picture = sys.argv[1:4]

# metal and cut layers of the routed block, drawn from the kit's layer properties
SHOWN = re.compile(r"^(Metal[1-5]|TopMetal1|Via[1-4]|TopVia1)\.drawing$")

view = lay.LayoutView()
view.set_config("background-color", "#18181c")
view.set_config("grid-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(properties)
view.max_hier()

shown = 0
for layer in view.each_layer():
    visible = bool(SHOWN.match(layer.name or ""))
    layer.visible = visible
    shown += visible
if shown == 0:
    sys.exit("no metal layer found in " + properties)

view.zoom_fit()
view.save_image(picture, 1600, 1240)
print("wrote", picture, "with", shown, "layers shown")
