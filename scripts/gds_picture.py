# Layout picture of a GDS
import os
import sys

import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Draw every layer with the platform's colours
print(f"gds_picture: reading {gds_path}", flush=True)
view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
view.set_config("text-visible", "false")

# Show the signal metals M2 to M7 only
# The wells, implants and the M8 and M9 straps would cover the routing.
shown = {20, 30, 40, 50, 60, 70}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    layer.next()

# Save a strip three times as wide as high
view.save_image(png_path, width, width // 3)
if not os.path.exists(png_path) or os.path.getsize(png_path) == 0:
    sys.exit(f"gds_picture: FAIL, no picture written to {png_path}")
print(f"gds_picture: wrote {png_path}", flush=True)
