include = ["signoff/brg_vcore.limits.toml", "signoff/brg_vcore.power.toml", "signoff/brg_vcore.common.toml"]
design = "design.json"

[vars]
build = "build/brg_vcore"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"
