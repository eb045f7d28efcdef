include = ["signoff/ppe_tile.limits.toml", "signoff/ppe_tile.common.toml", "signoff/ppe_tile.responses.toml"]
name = "ppe_tile"
design = "design.json"

# a run can judge a frozen copy of the layout: -D flow=build/snap
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/ppe_tile.synth.v"
def = "$flow/final/ppe_tile.def"
gds = "$flow/final/ppe_tile.gds"
