# Hold in scan shift, after the tree and before routing. The other stages
# read the functional constraints, in which scan_en and scan_mode are held
# at 0, so paths that exist in one clock only in shift are never repaired:
# the ring segment into the register file (access_request into its
# synchronizer, access_address and access_write_data into their registers)
# and to the ring_out ports, where test_clk clocks both sides, missed hold
# by up to 0.120 ns at the fast corner at sign-off, on 48 endpoints (record
# Closure on the turned column). No other shift path missed.
#
# This session reads the shift constraints and repairs hold on the paths
# that the ring segment's registers launch, on placement parasitics. On
# the placement of that build those paths read 0.001 to 0.008 ns where
# sign-off read down to -0.120 ns, so the margin is 0.2 ns. The other
# paths are left out: with the channels' timing views and every scan path
# taken, a margin of 0.15 ns found 1,800 endpoints and inserted 1,734
# buffers, most of them on channel outputs that pass in the flat sign-off
# (record Hold repair before routing).
#
# A repair after routing was tried first and cannot be used: the detailed
# router, reading back the wires that it wrote, stops with DRT-1010 on
# segments that end at a pin with a zero extension (same record).
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

set_thread_count 4
set ::clock_tree_built 1
load_stage $build/5_cts.odb $project/constraints/rng_top.shift.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing shift_before_repair

set others {}
foreach register [all_registers] {
  if {![string match u_ring_segment/* [get_full_name $register]]} { lappend others $register }
}
set_false_path -hold -from $others
set_false_path -hold -from [all_inputs]
set_false_path -hold -from [get_cells u_channel*]
repair_timing -hold -hold_margin 0.2 -max_buffer_percent 10
detailed_placement -max_displacement {500 100}
check_placement -verbose
global_connect
check_supply_pins

# the report after the repair counts only the paths left in by the
# exceptions above
estimate_parasitics -placement
report_stage_timing shift_repaired
report_design_area
write_stage 5_cts_shift
