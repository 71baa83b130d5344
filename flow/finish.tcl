source [file join [file dirname [info script]] setup.tcl]
source $project/flow/backend.tcl

set_thread_count 4
set ::clock_tree_built 1
load_stage $build/6_eco.odb
set_propagated_clock [all_clocks]

# filler without decap: the kit's decap cells break Metal1 rules once
# placed after routing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antenna_violations [check_antennas -report_file $reports/final_antenna.rpt]

# the database and DEF are written before extraction, which drops the
# router's patches
write_stage final
write_def $build/final.def
write_verilog $build/final.v

# timing on extracted parasitics, the same file at both corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
report_slack final

set file [open $reports/final.txt w]
puts $file "antenna_violations $antenna_violations"
puts $file "cells [llength [get_cells -hierarchical *]]"
puts $file "standard_cell_area_um2 [format %.1f [standard_cell_area]]"
close $file
report_design_area
report_clock_skew -setup -digits 3
