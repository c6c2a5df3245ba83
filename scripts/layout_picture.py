# Render the final GDS to a small PNG for the README
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG

import pya

layer_props = "$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyp"

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layer_props.replace("$FLOW_HOME", __import__("os").environ["FLOW_HOME"]))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Hide fill and the densest lower layers so that macros, straps and channels read
for props in view.each_layer():
    name = props.source
    if any(name.startswith(prefix) for prefix in ("1/", "5/", "6/", "8/0", "31/")):
        props.visible = False

view.zoom_fit()
view.save_image(png, 800, 660)
print(f"layout_picture: wrote {png}")
