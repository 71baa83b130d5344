source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
load_stage $build/6_eco.odb
set_propagated_clock [all_clocks]

rename_net_named_instances

# fill after routing, as in the channel, without decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# the routed database as signoff reads it, with its DEF and netlist
global_connect
check_supply_pins
check_placement -verbose
check_antennas -report_file $reports/antenna_final.rpt
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage_timing final
report_clock_sinks final
report_design_area
