include = ["signoff/ppe_tile.limits.toml", "signoff/ppe_tile.common.toml"]
name = "ppe_tile-hash-metal"
design = "designs/ppe_tile_hash_metal.json"

# metal revision 1 of the flow-hash revision, from its release 1.3 layout
[vars]
flow = "build/hash_metal"
base = "build/hash"

[files]
synth = "$flow/synth/ppe_tile.synth.v"
def = "$flow/final/ppe_tile.def"
gds = "$flow/final/ppe_tile.gds"

[frozen]
start = "$base/final/ppe_tile.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell, fill and pin of the release 1.3 layout, whose rebuild matches eco/base_layers_hash.txt"
