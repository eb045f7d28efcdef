include = ["signoff/ppe_tile.limits.toml", "signoff/ppe_tile.common.toml", "signoff/ppe_tile.responses.toml"]
name = "ppe_tile-hash"
design = "designs/ppe_tile_hash.json"

# a run can judge a frozen copy of the layout: -D flow=build/snap_hash
[vars]
flow = "build/hash"
base = "build/flow"

[files]
synth = "$flow/synth/ppe_tile.synth.v"
def = "$flow/final/ppe_tile.def"
gds = "$flow/final/ppe_tile.gds"

# the flow-hash revision keeps the base revision's outline and pins
[frozen]
start = "$base/final/ppe_tile.def"
keep = ["outline", "pins", "pin_order"]
reason = "both revisions stand in one array slot with one pin list"
