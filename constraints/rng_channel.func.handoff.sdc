# The flow writes the mean arrival of each port clock at this corner ahead
# of this text, and every port budget counts from it.

# the three clocks on their own ports, rising together on the coincident edge
create_clock -name clk_fast -period 5.555 -waveform {0 2.7775} [get_ports clk_fast]
create_clock -name clk_half -period 11.11 -waveform {0 2.7775} [get_ports clk_half]
create_clock -name clk_quarter -period 22.22 -waveform {0 2.7775} [get_ports clk_quarter]

set_clock_uncertainty -setup 0.167 [get_clocks clk_fast]
set_clock_uncertainty -setup 0.333 [get_clocks clk_half]
set_clock_uncertainty -setup 0.667 [get_clocks clk_quarter]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_fast clk_half clk_quarter}]

# skew between the top's trunks at the channel pins
set_clock_uncertainty -setup 0.653 -from [get_clocks clk_fast] -to [get_clocks clk_half]
set_clock_uncertainty -setup 0.307 -from [get_clocks clk_quarter] -to [get_clocks clk_fast]
set_clock_uncertainty -setup 0.673 -from [get_clocks clk_quarter] -to [get_clocks clk_half]
set_clock_uncertainty -hold 0.25 -from [get_clocks clk_fast] -to [get_clocks clk_half]
set_clock_uncertainty -hold 0.11 -from [get_clocks clk_quarter] -to [get_clocks clk_fast]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_half] -to [get_clocks clk_quarter]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary loads and drivers
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_fast clk_half clk_quarter rst_n if_* div_phase* cfg_* pred_* loop_* bank_rd_valid bank_rd_addr* scan_mode scan_en scan_in*}]

# IF path from the top's clk_fast fanout registers
set_input_delay -clock clk_fast -max [expr {$clk_fast_arrival + 2.0}] [get_ports {if_data* if_epoch if_epoch_offset* div_phase*}]
set_input_delay -clock clk_fast -min [expr {$clk_fast_arrival - 0.08}] [get_ports {if_data* if_epoch if_epoch_offset* div_phase*}]

# east inputs and outputs, at the top's clk_quarter port registers
set_input_delay -clock clk_quarter -max [expr {$clk_quarter_arrival + 2.0}] [get_ports {cfg_* pred_* loop_* bank_rd_valid bank_rd_addr*}]
set_input_delay -clock clk_quarter -min [expr {$clk_quarter_arrival + 0.0}] [get_ports {cfg_* pred_* loop_* bank_rd_valid bank_rd_addr*}]
set_output_delay -clock clk_quarter -max [expr {2.9 - $clk_quarter_arrival}] [get_ports {bank_rd_ack bank_rd_error bank_rd_data_* dump_* stat_*}]
set_output_delay -clock clk_quarter -min [expr {-0.19 - $clk_quarter_arrival}] [get_ports {bank_rd_ack bank_rd_error bank_rd_data_* dump_* stat_*}]

# rst_n is asserted asynchronously and keeps the bound of one clk_fast
# period. The recovery arcs of the Liberty view already count the clock
# latency inside the block, so the bound is not taken without latency here.
set_input_delay -clock clk_fast -max [expr {$clk_fast_arrival + 1.65}] [get_ports rst_n]
set_input_delay -clock clk_fast -min [expr {$clk_fast_arrival + 0.0}] [get_ports rst_n]
set_max_delay 5.555 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# quiet in this mode
set_input_delay -clock clk_fast -max [expr {$clk_fast_arrival + 2.7}] [get_ports scan_in*]
set_input_delay -clock clk_fast -min [expr {$clk_fast_arrival + 0.0}] [get_ports scan_in*]
set_output_delay -clock clk_fast -max [expr {1.1 - $clk_fast_arrival}] [get_ports scan_out*]
set_output_delay -clock clk_fast -min [expr {0.0 - $clk_fast_arrival}] [get_ports scan_out*]
