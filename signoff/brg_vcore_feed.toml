# static IR drop of the routed block at chip feeds other than the sign-off
# one: -D pitch=400 or 800 reads signoff/brg_vcore.power400.toml or
# power800.toml, and no pitch the sign-off feed of 200 um
include = ["signoff/brg_vcore.limits.toml", "signoff/brg_vcore.power$pitch.toml", "signoff/brg_vcore.common.toml"]
name = "brg_vcore-feed$pitch"
design = "design.json"

[vars]
build = "build/brg_vcore"
pitch = ""

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"
