include = ["signoff/ppe_tile_e2.limits.toml", "signoff/ppe_tile.common.toml"]
name = "ppe_tile_e2"
design = "designs/ppe_tile_e2.json"

# two-engine derivative, base revision
# it reads the write strobes and answers SLVERR, so the one-engine response
# allowances are left out
[vars]
flow = "build/e2"

[files]
synth = "$flow/synth/ppe_tile.synth.v"
def = "$flow/final/ppe_tile.def"
gds = "$flow/final/ppe_tile.gds"
