source [file join [file dirname [info script]] setup.tcl]

load_stage $build/3_pdn.odb

# cell area over every row, the placer's starting point
set utilization [expr {[standard_cell_area] / [placement_row_area]}]
puts "utilization over all rows [format %.3f $utilization]"

# Between the two SRAM rows the placer packed the fold bank, the range NCO
# and the half-band filter to 85-98% of the rows once repair and the tree
# were in, and the shorts and DRC errors of the first routed channel sat
# there. A partial blockage holds the gap to 55% of the placement density
# while the cells spread, and goes again before repair. On the 117 um gap
# of the present outline, 65% left 44 gcell edges over in global routing
# and 55% left 14, each one track over.
set partial_blockage {}
if {$level eq "rng_channel"} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set gap_x1 {}; set gap_x2 {}; set gap_y1 {}; set gap_y2 {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend gap_x1 [expr {[$box xMin] - [$halo xMin]}]
    lappend gap_x2 [expr {[$box xMax] + [$halo xMax]}]
    if {[$box yMax] < $middle} {
      lappend gap_y1 [expr {[$box yMax] + [$halo yMax]}]
    } else {
      lappend gap_y2 [expr {[$box yMin] - [$halo yMin]}]
    }
  }
  set gap_x1 [tcl::mathfunc::min {*}$gap_x1]
  set gap_x2 [tcl::mathfunc::max {*}$gap_x2]
  set gap_y1 [tcl::mathfunc::max {*}$gap_y1]
  set gap_y2 [tcl::mathfunc::min {*}$gap_y2]
  set partial_blockage [odb::dbBlockage_create $block $gap_x1 $gap_y1 $gap_x2 $gap_y2]
  $partial_blockage setMaxDensity 55
  puts [format "gap between the SRAM rows %.2f %.2f %.2f %.2f um" \
    [expr {double($gap_x1) / $dbu}] [expr {double($gap_y1) / $dbu}] \
    [expr {double($gap_x2) / $dbu}] [expr {double($gap_y2) / $dbu}]]
}

# At the top the estimator's record registers gathered at 80% of the rows
# around (3030 to 3100, 600 to 660) um, under the links' wires to the
# channels, and the clock tree's leaf buffers took the spot to 95%. In the
# release builds of 24ca586, 62d13fd and adaa293 detailed routing converged
# slowly there. A partial blockage holds the spot to 55% while the cells
# spread: on a probe it came out at 41% placed and 49% with the tree in.
if {$level eq "rng_top"} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set partial_blockage [odb::dbBlockage_create $block [expr {3000 * $dbu}] [expr {570 * $dbu}] [expr {3140 * $dbu}] [expr {690 * $dbu}]]
  $partial_blockage setMaxDensity 55
}

# Global placement. The density target leaves room for repair and the tree
# above the starting utilization. Cells are not padded: a site each side
# spread the carrier NCO's adders and cost clk_fast 0.6 ns.
global_placement -timing_driven -routability_driven -skip_io \
  -density [expr {min(0.9, $utilization + 0.19)}]
if {$partial_blockage ne ""} { odb::dbBlockage_destroy $partial_blockage }

source $project/flow/stitch.tcl
global_connect

# every endpoint is constrained once the chains exist
check_constraints

# ports get their own buffers, then slew, capacitance and fanout repair
estimate_parasitics -placement
buffer_ports

# Slew, capacitance and fanout repair. The kit's 2.5 ns slew limit lets a
# small gate drive a long wire: in the channel the fold bank's saturation
# nand4_1 took 1.9 ns on a 2.3 ns edge. A 30% margin buffers such nets. A
# 60% margin added 790 buffers (15,700 um2) more than the plain repair,
# most of them on wires over the SRAMs that legalization pushed into the
# gap between the SRAM rows. The top keeps 60%: its SRAM inputs still came
# out 22% over their 0.595 ns limit after routing.
repair_design -slew_margin [expr {$level eq "rng_top" ? 60 : 30}]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Setup repair without new buffers: with buffering allowed, repair_timing
# strung chains of dozens of rebuffer cells along the carrier NCO's adders
# and left clk_fast 2 ns worse than it found it.
repair_timing -setup -skip_last_gasp -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"

# legal placement; repeaters that repair put over a channel strip at the
# top must travel to the nearest rows, so the search reaches past a strip
detailed_placement -max_displacement {1000 500}
optimize_mirroring
check_placement -verbose

# every cell on both supplies, and both grids whole
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
set file [open $reports/place.txt w]
puts $file "cells [llength [get_cells -hierarchical *]]"
puts $file "standard_cell_area_um2 [format %.1f [standard_cell_area]]"
puts $file "all_rows_utilization_before_repair [format %.3f $utilization]"
puts $file "all_rows_utilization_placed [format %.3f [expr {[standard_cell_area] / [placement_row_area]}]]"
close $file

write_stage 4_place
