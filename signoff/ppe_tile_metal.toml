include = ["signoff/ppe_tile.limits.toml", "signoff/ppe_tile.common.toml"]
name = "ppe_tile-metal"
design = "designs/ppe_tile_metal.json"

# metal revision 1 of the base revision: the release 1.3 layout with the
# change made by reconnecting spares and tie cells
[vars]
flow = "build/metal"
base = "build/flow"

[files]
synth = "$flow/synth/ppe_tile.synth.v"
def = "$flow/final/ppe_tile.def"
gds = "$flow/final/ppe_tile.gds"

[frozen]
start = "$base/final/ppe_tile.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell, fill and pin of the release 1.3 layout, whose rebuild matches eco/base_layers_base.txt"
