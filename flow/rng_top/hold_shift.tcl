# Hold in scan shift, after the tree and before routing. The other stages
# read the functional constraints, in which scan_en and scan_mode are held
# at 0, so paths that exist in one clock only in shift are never repaired:
# the ring segment into the register file (access_request into its
# synchronizer, access_address into the address register), where test_clk
# clocks both sides, missed hold by 0.120 ns at the fast corner at
# sign-off (record Closure on the turned column). This session reads the
# shift constraints and repairs hold on placement parasitics, with a margin
# for the difference from the extracted wires; setup in shift has over
# 7 ns to spare.
#
# A repair after routing was tried first and cannot be used: the detailed
# router, reading back the wires that it wrote, stops with DRT-1010 on
# segments that end at a pin with a zero extension (record Hold repair
# before routing).
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

set_thread_count 4
set ::clock_tree_built 1
load_stage $build/5_cts.odb $project/constraints/rng_top.shift.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing shift_before_repair

repair_timing -hold -hold_margin 0.15 -max_buffer_percent 10
detailed_placement -max_displacement {500 100}
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_stage_timing shift_repaired
report_design_area
write_stage 5_cts_shift
