# Derivative D: revision C with a 32-line cache on 512 x 32 banks, laid out afresh with its own outline.
include = "signoff/tmu_pipe_d.limits.toml"
design = "designs/tmu_pipe_d.json"

[vars]
level = "build/tmu_pipe_d"

[[mode]]
name = "func"
sdc = ["constraints/tmu_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_pipe.shift.sdc"]

# The top keeps 70% of the period on each side of the boundary, in both modes.
[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_2"
load_ff = 20

[files]
synth = "$level/synth/tmu_pipe.v"
def = "$level/final.def"
gds = "$level/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched by placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's synchronized reset is synchronized again by the partition's own two flops"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes rst_n past the synchronizer to every flop, so that the tester controls reset"
