# The top's layout against the kit's main and extra design rules, which a
# release of over 10,000 cells leaves out and which take over an hour on the
# whole die. make drc-extra runs only the drc check of this configuration, on
# the frozen top and, with the variables set, on the changed one.
include = ["signoff/loach_tmu.limits.toml", "signoff/loach_tmu.power.toml"]
design = "design.json"

[vars]
top = "build/loach_tmu"
pipe = "build/tmu_pipe"
pipe_report = "build/signoff/tmu_pipe/report.json"

[[mode]]
name = "func"
sdc = ["constraints/loach_tmu.func.sdc"]

[files]
synth = "build/loach_tmu/synth/loach_tmu.v"
def = "$top/final.def"
gds = "$top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "tmu_pipe"
lef = "$pipe/tmu_pipe.lef"
gds = "$pipe/final.gds"
report = "$pipe_report"
lib = { slow = "$pipe/tmu_pipe_slow.lib", typical = "$pipe/tmu_pipe_typ.lib", fast = "$pipe/tmu_pipe_fast.lib" }

[decks]
extra_rules = true
