# The three clocks arrive on their own ports from the top's root gates. They
# share one time base: clk_half and clk_quarter rise with clk_fast on the
# coincident edge and stay high for half a clk_fast period.
create_clock -name clk_fast -period 5.555 -waveform {0 2.7775} [get_ports clk_fast]
create_clock -name clk_half -period 11.11 -waveform {0 2.7775} [get_ports clk_half]
create_clock -name clk_quarter -period 22.22 -waveform {0 2.7775} [get_ports clk_quarter]

set_clock_uncertainty -setup 0.167 [get_clocks clk_fast]
set_clock_uncertainty -setup 0.333 [get_clocks clk_half]
set_clock_uncertainty -setup 0.667 [get_clocks clk_quarter]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_fast clk_half clk_quarter}]

# Each clock reaches the channel on its own trunk from the top's root gates,
# so a crossing inside the channel sees the skew between two trunks, which
# no common clock path removes. Each pair adds the widest such skew that flat
# timing found at the channel pins: setup at the slow corner, hold at the
# fast corner, which is the corner that binds hold.
# clk_fast trunk up to 0.32 ns later than clk_half's (decimator to banks),
# on an earlier top; on the top of record Release run with the SRAM cluster
# at the west end clk_half arrives later at every channel, which helps setup
set_clock_uncertainty -setup 0.653 -from [get_clocks clk_fast] -to [get_clocks clk_half]
# clk_half trunk up to 0.16 ns later than clk_fast's at the fast corner
# (decimator to banks, same record), with 0.04 ns kept for a top balanced
# to a rebuilt channel
set_clock_uncertainty -hold 0.25 -from [get_clocks clk_fast] -to [get_clocks clk_half]
# clk_quarter trunk up to 0.14 ns later than clk_fast's (predict segments)
set_clock_uncertainty -setup 0.307 -from [get_clocks clk_quarter] -to [get_clocks clk_fast]
# clk_quarter trunk up to 0.34 ns later than clk_half's (loop corrections)
set_clock_uncertainty -setup 0.673 -from [get_clocks clk_quarter] -to [get_clocks clk_half]
# clk_quarter trunk up to 0.06 ns earlier than clk_fast's at the fast corner
set_clock_uncertainty -hold 0.11 -from [get_clocks clk_quarter] -to [get_clocks clk_fast]
# clk_half trunk up to 0.10 ns earlier than clk_quarter's at the fast corner (dumps)
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_half] -to [get_clocks clk_quarter]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: scan muxes select the data inputs and the reset
# synchronizers are in the path
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary loads and drivers
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_fast clk_half clk_quarter rst_n if_* div_phase* cfg_* pred_* loop_* bank_rd_valid bank_rd_addr* scan_mode scan_en scan_in*}]

source /opt/signoff/sdc.tcl

# IF path from the top's clk_fast fanout registers
set fast_outside [at_mean_arrival clk_fast]
set if_inputs [get_ports {if_data* if_epoch if_epoch_offset* div_phase*}]
set_input_delay {*}$fast_outside -max 2.0 $if_inputs
# the top's IF fanout registers launch up to 0.08 ns ahead of the mean here
set_input_delay {*}$fast_outside -min -0.08 $if_inputs

# east inputs, launched by the top's clk_quarter port registers
set quarter_outside [at_mean_arrival clk_quarter]
set east_inputs [get_ports {cfg_* pred_* loop_* bank_rd_valid bank_rd_addr*}]
set_input_delay {*}$quarter_outside -max 2.0 $east_inputs
set_input_delay {*}$quarter_outside -min 0.0 $east_inputs

# east outputs, captured by the top's clk_quarter port registers
set east_outputs [get_ports {bank_rd_ack bank_rd_error bank_rd_data_* dump_* stat_*}]
# The top's capturing registers are clocked up to 0.85 ns (slow, setup)
# and 0.19 ns (fast, hold, beyond the trunk skew above) away from this
# channel's clk_quarter mean.
set_output_delay {*}$quarter_outside -max 2.9 $east_outputs
set_output_delay {*}$quarter_outside -min -0.19 $east_outputs

# rst_n is asserted asynchronously and released through a two-stage
# synchronizer in each domain. It keeps a bound of one clk_fast period to
# every synchronizer and no hold check.
# Its 1.65 ns is the top's part of the bound: the reference register lies
# behind the 1.06 ns clk_fast trunk and the top's reset net adds 0.57 ns.
set_input_delay {*}$fast_outside -max 1.65 [get_ports rst_n]
set_input_delay {*}$fast_outside -min 0.0 [get_ports rst_n]
set_max_delay 5.555 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan ports are quiet in this mode, and scan_en = 0 deselects every scan
# data pin (whose checks the kit's scan flops keep regardless). A delay of
# 1 ns describes a port and takes only a small part of the period. The top
# feeds scan_in from its own chains through 1.7 ns more, and the clk_quarter
# registers before scan_out launch 0.1 ns later than the trunk skew covers.
set_input_delay {*}$fast_outside -max 2.7 [get_ports scan_in*]
set_input_delay {*}$fast_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$fast_outside -max 1.1 [get_ports scan_out*]
set_output_delay {*}$fast_outside -min 0.0 [get_ports scan_out*]
