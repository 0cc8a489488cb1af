# Revision B1: B0 with the alpha change made in metal alone, from B0's spare cells.
include = "signoff/tmu_pipe_b1.limits.toml"
design = "designs/tmu_pipe_b1.json"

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
synth = "build/revb/b1/synth/tmu_pipe.v"
def = "build/tmu_pipe_b1/final.def"
gds = "build/tmu_pipe_b1/final.gds"

# Metal-only: every cell of B0 in its place, fill included, the pins and
# outline, and the supply grid on TopMetal1 and TopVia1. The changed nets are
# routed on Metal1 to Metal4, and the other nets keep B0's wiring.
[frozen]
start = "build/tmu_pipe_b0/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = []
reason = "B1 changes only metal and via layers: spare cells of B0 are rewired and no cell is added, removed, resized or moved"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
