# Derivative D: revision C with a 32-line cache on 512 x 32 banks, laid out afresh with its own outline, spare clusters and port buffers.
include = ["signoff/loach_tmu_d.limits.toml", "signoff/loach_tmu_d.power.toml"]
design = "designs/loach_tmu_d.json"

[vars]
level = "build/loach_tmu_d"
pipe = "build/tmu_pipe_d"
pipe_signoff = "build/signoff/tmu_pipe_d/report.json"

[[mode]]
name = "func"
sdc = ["constraints/loach_tmu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loach_tmu.shift.sdc"]

# Budgets that the specification leaves open: the scan ports in function take
# the quarter of the period that the tester keeps in shift, and the functional
# ports keep their own figures while the unit shifts.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "frag_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[files]
synth = "$level/synth/loach_tmu.v"
def = "$level/final.def"
gds = "$level/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tmu_pipe"
lef = "$pipe/tmu_pipe.lef"
gds = "$pipe/final.gds"
report = "$pipe_signoff"
lib = { slow = "$pipe/tmu_pipe_slow.lib", typical = "$pipe/tmu_pipe_typ.lib", fast = "$pipe/tmu_pipe_fast.lib" }

# The top has over 10,000 cells, where a release also leaves out the kit's
# extra rules. They run on one core over the whole 4 mm2 die.
[decks]
extra_rules = false

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one INCR burst of 16 beats of 16 bytes, so ARLEN, ARSIZE and ARBURST are tied to 15, 4 and 1"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
         "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]"]
reason = "a read fetches one line of 256 bytes from a line address, so the low eight bits of ARADDR are zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become scan flops in layout and fill scan_in and scan_out bits 27 to 20, which the RTL leaves open"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin, asserted asynchronously and released through the top's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes rst_n past the synchronizers to every flop, so that the tester controls reset"
