# power and static IR drop of the routed block while the memory self-test runs on all eight SRAMs:
# the first test of the wuxga2 run, from the start write to the read of done
include = ["signoff/brg_vcore.limits.toml", "signoff/brg_vcore.power.toml", "signoff/brg_vcore.common.toml"]
name = "brg_vcore-bist"
design = "design.json"

[vars]
build = "build/brg_vcore"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[power]
workload = "test=wuxga2"
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"
