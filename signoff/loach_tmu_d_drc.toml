# D's top against the kit's main and extra design rules, which a release of
# over 10,000 cells leaves out. make drc-extra-d runs only the drc check of
# this configuration.
include = ["signoff/loach_tmu_d.limits.toml", "signoff/loach_tmu_d.power.toml"]
design = "designs/loach_tmu_d.json"

[vars]
top = "build/loach_tmu_d"
pipe = "build/tmu_pipe_d"
pipe_report = "build/signoff/tmu_pipe_d/report.json"

[[mode]]
name = "func"
sdc = ["constraints/loach_tmu.func.sdc"]

[files]
synth = "$top/synth/loach_tmu.v"
def = "$top/final.def"
gds = "$top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tmu_pipe"
lef = "$pipe/tmu_pipe.lef"
gds = "$pipe/final.gds"
report = "$pipe_report"
lib = { slow = "$pipe/tmu_pipe_slow.lib", typical = "$pipe/tmu_pipe_typ.lib", fast = "$pipe/tmu_pipe_fast.lib" }

[decks]
extra_rules = true
