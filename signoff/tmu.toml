include = ["signoff/tmu.limits.toml", "signoff/tmu.common.toml"]
design = "design.json"

# The layout under judgement; -D layout=... and -D gds=... pick another stage's or another build's
[vars]
layout = "build/flow/final.def"
gds = "build/flow/final.gds"
synth = "build/synth/tmu.v"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

