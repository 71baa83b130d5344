source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

set_thread_count 8
set ::clock_tree_built 1
load_stage $build/5_cts.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Antenna protection at the channel boundary. The channel's abstract has no
# antenna values, so a diode goes beside each of its inputs, just outside
# its halo, and beside each gate that it drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes dbu
  incr diodes
  set inst [odb::dbInst_create $block $diode boundary_diode_$diodes]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
foreach index {0 1 2 3} {
  set channel [$block findInst u_channel$index]
  set box [$channel getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$channel getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] ok x y
    if {[$iterm isInputSignal]} {
      set outside [expr {$x < $middle ? [$box xMin] - 13000 : [$box xMax] + 11000}]
      add_diode $net [expr {double($outside) / $dbu}] [expr {double($y) / $dbu}]
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $channel || ![$load isInputSignal]} continue
      lassign [$load getAvgXY] ok x y
      add_diode $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    }
  }
}

# the chip's wires to the top's own inputs are not known here
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lassign [$bterm getFirstPinLocation] ok x y
  if {!$ok} continue
  add_diode $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
puts "boundary diodes: $diodes"
global_connect

# On the 56% column the diodes beside the channels' east inputs fill the
# rows at the column's west edge, and five flops found no site within 100
# rows (DPL-0036), and after repair diodes and buffers did not either.
# Every legalization of this stage searches 400 rows.
detailed_placement -max_displacement {1000 400}
check_placement -verbose

# Global routing. The column's vertical tracks bind: with adjustments of
# 0.65, 0.5 and 0.15 the router overflowed beside the FIFO, so Metal2 and
# Metal3 give up less. Clock nets stay on Metal4 and above, the wire the
# tree was built for.
# On the turned column, detailed routing converged slowly at one spot
# below the FIFO, where 234 of 281 markers were Metal2 (record Release
# sign-off), while global routing used Metal5 at 12%. Metal2 gives up half
# its tracks: on a probe placement of the same floorplan global routing
# still left no overflow and Metal2's demand fell by 21% (74,583 to 58,674
# tracks, wire 6% longer); at 0.65 it overflowed (record Closure on the
# turned column).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
pin_access
# With the 50 diodes at the top's inputs, 50 extra iterations left two
# gcells in the column one track over, and 100 left ten. Overflow that is
# left, here and after each repair, is reported and passed on to the
# detailed router.
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $reports/congestion_route.rpt -verbose

# Repair on global-route parasitics. The 20% capacitance margin covers the
# detours of detailed routing: without it the routed top had an SRAM output
# at 80.9 fF (limit 64 fF) and a record register at 317 fF (limit 300 fF).
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# scan_en and scan_mode are held by case analysis in this mode, and
# repair_design leaves such nets alone: their fanout trees from the tree
# stage kept groups of eight spread over a band, and sign-off read 2.734 ns
# against 2.507 ns on nine scan_en pins at the slow corner (record Top
# sign-off on the turned column). The case analysis is lifted while the
# design is repaired, and set again for timing repair.
proc repair_design_all_nets {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 30 -cap_margin 20
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
repair_design_all_nets
global_route -start_incremental
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
hold_record_port 1
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 30
hold_record_port 0

# Hold buffers are weak drivers: before this second pass three SRAM data
# inputs behind them saw 0.68 to 0.72 ns edges (limit 0.595 ns).
repair_design_all_nets
global_route -start_incremental
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

# No antenna repair on the global routes: with the routed channels' views,
# which block Metal2 to Metal5 over the strips, its incremental routing
# stopped on congestion in the column (GRT-0232). Diodes go in after
# detailed routing instead.
check_placement -verbose

# fill before detailed routing, no decap cells
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter 64 -verbose 1

check_antennas -report_file $reports/antenna_route_detail.rpt
write_stage 6_route

# The detailed wires differ from the global ones, so long nets break the
# antenna rule again. One round takes the fill out to make room for the
# diodes and routes the changed nets again. Its incremental global route
# can leave guides that the detailed router refuses as congested
# (DRT-0352); the database written above then stands.
set violations [check_antennas]
if {$violations} {
  remove_fillers
  set failed [catch {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    detailed_placement -max_displacement {1000 400}
    check_placement -verbose
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/route_drc_antenna.rpt -verbose 1
  } message]
  if {$failed} {
    puts "antenna round stopped: $message"
    exit
  }
  check_antennas -report_file $reports/antenna_route.rpt
  write_stage 6_route
}

# parasitics from the routed wires, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
report_stage_timing route
report_clock_sinks route
report_design_area
