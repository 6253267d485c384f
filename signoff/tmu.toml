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

# Function at 1 GHz, and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
