include = ["signoff/rng_top.limits.toml", "signoff/rng_top.power.toml"]
design = "designs/rng_top.json"
patience = 8

# The gate-level runs simulate each rng_channel as its final netlist, so
# that the whole design runs as gates: as its RTL, a channel whose reset is
# low from time zero never sees a falling edge, and its reset synchronizers
# and gated port registers keep their random start values (design review
# G1), where the netlist's flip-flops are cleared as the silicon's are. The
# function checks that run without a built channel name its RTL instead
# (make ci).
[vars]
channel_model = "build/channel/final.v"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rng_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rng_top.shift.sdc"]

# With the kit's extra rules the DRC deck took 7,088 s of the top's 1 h 58 min
# run (record Top sign-off). A release of over 10,000 cells leaves them out,
# so the top runs the main rules as its release does, and each channel runs
# both sets in its own run.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rng_channel"
lef = "build/channel/rng_channel.lef"
gds = "build/channel/final.gds"
lib = { slow = "build/channel/rng_channel_slow.lib", fast = "build/channel/rng_channel_fast.lib", typical = "build/channel/rng_channel_typ.lib" }
model = ["$channel_model"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock tree to the next"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_channel*.rst_n"]
reason = "each channel releases rst_n through its own reset synchronizers, checked in the channel's own run"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_segment.access_request", "u_register_file.core_ack", "u_quarter_reset.stage2", "u_ring_reset.stage2"]
reason = "four-phase request and acknowledge between the ring and the register file, and each side's reset state, through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_segment.access_address", "u_ring_segment.access_write_data", "u_ring_segment.access_write"]
reason = "held by the ring segment from request to acknowledge, and taken by the register file after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.core_read_data", "u_register_file.core_error", "u_register_file.core_refused"]
reason = "held by the register file while it acknowledges, and taken by the ring segment after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL ties scan_out low"

# Ports and modes that the specification's budgets leave open. The shift
# entries repeat the functional budgets, since the SDC of shift keeps them.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rec_data*"
modes = ["shift"]
output_ns = [0.0, 11.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rec_valid"
modes = ["shift"]
output_ns = [0.0, 11.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rec_ready"
modes = ["shift"]
input_ns = [0.0, 11.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan data is quiet in func; 1 ns keeps the scan pins timed
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

# the forwarded clock drives the host interface's input
[[timing.port]]
name = "rec_clk"
output_ns = [0.0, 11.1]
driver = "sg13g2_buf_4"
load_ff = 20

# resets are bounded by set_max_delay, the mode pins are static
[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_rst_n"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk_fast"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_clk"
driver = "sg13g2_buf_4"
load_ff = 20

# idle clock ports: described by a delay that times nothing
[[timing.port]]
name = "test_clk"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "clk_fast"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "ring_clk"
modes = ["shift"]
input_ns = [0.0, 1.0]

# the tester drives both resets in shift, timed like the scan inputs
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]
