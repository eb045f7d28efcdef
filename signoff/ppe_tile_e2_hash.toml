include = ["signoff/ppe_tile_e2.limits.toml", "signoff/ppe_tile.common.toml"]
name = "ppe_tile_e2-hash"
design = "designs/ppe_tile_e2_hash.json"

# two-engine derivative, flow-hash revision
[vars]
flow = "build/e2_hash"
base = "build/e2"

[files]
synth = "$flow/synth/ppe_tile.synth.v"
def = "$flow/final/ppe_tile.def"
gds = "$flow/final/ppe_tile.gds"

# the flow-hash revision keeps the derivative base's outline and pins
[frozen]
start = "$base/final/ppe_tile.def"
keep = ["outline", "pins", "pin_order"]
reason = "both revisions of the derivative stand in one array slot with one pin list"
