include = "signoff/rng_channel.limits.toml"
design = "designs/rng_channel.json"
patience = 4
related_clocks = [["clk_fast", "clk_half"], ["clk_fast", "clk_quarter"], ["clk_half", "clk_quarter"]]

[files]
synth = "build/channel/1_synth.v"
odb = "build/channel/final.odb"
gds = "build/channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rng_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rng_channel.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# memories of the top, which the bench simulates around the channel
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock tree to the next"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each clock domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL ties scan_out low"

# Port budgets of the partition, derived in Physical design, section Channel
# boundary budgets: every port is registered next to its pin on both sides,
# so 2.0 ns covers the top's clock-to-output and the wire across the boundary.
[[timing.port]]
name = "if_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "div_phase*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pred_*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "loop_*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bank_rd_valid"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bank_rd_addr*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bank_rd_ack"
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bank_rd_error"
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bank_rd_data_*"
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dump_*"
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

# the IF inputs carry data in shift too, launched by test_clk
[[timing.port]]
name = "if_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "div_phase*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

# reset: a bound of one clk_fast period in func, a scan-driven input in shift
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan data: quiet in func (1 ns keeps the scan pins timed), 15 ns of the 40 ns test_clk period in shift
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

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clock ports are driven by the top's trunk buffers
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"
load_ff = 20
