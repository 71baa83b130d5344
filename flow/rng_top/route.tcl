source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] .. diodes.tcl]

# Twelve threads: the top's detailed routing is the longest step of make
# signoff (three hours at eight threads in the release run with registered
# forwarding), and only the channel's sign-off, at eight, runs beside it
# for its first 20 minutes on this 15-core machine. The count is pinned,
# so a rerun repeats the route.
set_thread_count 12
set ::clock_tree_built 1
load_stage $build/5_cts_shift.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
rename_net_named_instances

# Antenna protection at the channel boundary. The channel's abstract gives
# each pin's gate, diffusion and metal areas, but not the metal that joins
# them, and a gate is protected on a layer only by diffusion that the metal
# up to that layer joins to it. So a diode goes beside each of the channel's
# inputs, just outside its halo, and beside each gate that the channel
# drives; inside, the channel has one beside each gate that an input drives.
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

# a diode beside each SRAM input pin (flow/diodes.tcl)
set sram_diodes 0
foreach site [sram_input_diode_sites] {
  lassign $site net x y
  add_diode $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  incr sram_diodes
}
puts "SRAM input diodes: $sram_diodes"

# The record port's data is timed against rec_clk, which the tree balances
# to the column's registers, so its hold margin is only the FIFO register's
# clock-to-output and the port buffer, less the spread of the column's
# branches: sign-off read -0.102 ns at the slow corner and -0.075 ns at the
# fast on 21 and 33 of the 62 bits (record Closure on the turned column).
# Hold repair leaves these ports out (hold_record_port), so each bit gets
# one delay cell ahead of its port buffer: about 0.6 ns at the slow corner
# and 0.25 ns at the fast, against a setup budget of 11.1 ns less the
# output delay.
set record_delays 0
foreach bterm [$block getBTerms] {
  if {![string match {rec_data*} [$bterm getName]] && [$bterm getName] ne "rec_valid"} continue
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set net [$input getNet]
  set delayed [odb::dbNet_create $block record_delay_[incr record_delays]]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] record_delay_${record_delays}_cell]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  $input disconnect
  $input connect $delayed
  $cell setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
  $cell setPlacementStatus PLACED
}
puts "record port delay cells: $record_delays"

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

# Repair on global-route parasitics. The capacitance margin covers the
# detours of detailed routing: without one the routed top had an SRAM output
# at 80.9 fF (limit 64 fF) and a record register at 317 fF (limit 300 fF),
# and with 20% u_register_file/g_channel[3].int_len_value[10] still reached
# 309.2 fF (record Closure on the turned column), so the margin is 30%.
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
  repair_design -slew_margin 30 -cap_margin 30
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
repair_design_all_nets
global_route -start_incremental
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
# The SRAMs get no extra hold uncertainty. The line that gave them 0.2 ns
# more named */u_macro/A_CLK, which matches no pin at the top (the SRAM
# instances are named ...g_512.u_macro), and sign-off passed hold into
# every SRAM of the releases with registered forwarding and with the ECO
# stage without it; with the pattern corrected, the ECO's session read
# -0.115 ns on SRAM inputs that sign-off passes (record ECO on the routed
# databases).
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

# No antenna repair on the global routes: every antenna net goes to the ECO
# stage on the routed database. With the estimator's job slots in the
# column, diode rounds here moved cells and routed their nets again for
# about an hour each, and the third stopped with GRT-0232; jumpers alone
# (168 nets to 88) left guides that the detailed router refused as
# congested (DRT-0352), where the global route before them had no edge
# over (record Layout and sign-off after the register file and estimator
# repairs). Without a repair here the round after detailed routing met 162
# nets in record Closure on the turned column.
check_placement -verbose

global_connect
check_supply_pins

file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter 64 -verbose 1

set markers [router_markers $reports/route_drc.rpt]
puts "router markers after detailed routing $markers"

# Spot rounds, for markers that 64 passes leave. The top's detailed
# routing converges slowly at one spot, (3030 to 3100, 600 to 660) um,
# where the estimator's record multiplexer (a22oi and nand2 cells beside
# their scan flops) fills about 90% of the rows under the links' wires to
# the channels. The top of the run of 62d13fd stayed at 97 markers there
# from its tenth pass to its twelfth, and reached 0 in its thirteenth when
# run again on a scratch build; the run of adaa293 had 19 left after 16
# passes (77, 40, 20 from the eleventh on), and spot rounds after those 16
# passes, which restart the router's schedule, ended at 46 and then 73
# markers (record Release run with the channel's ECO stage). So detailed
# routing gets its 64 passes, and only what they leave goes to the spot
# rounds: up to three times, every standard cell within 5 um of a marker
# gets two sites of padding on each side, the legalizer moves those cells
# alone, and their nets and the markers' own nets are routed again
# incrementally (flow/eco_routing.tcl). A marker over a macro has no cell
# near it; its nets are routed again all the same. On the stalled top of
# the run of 62d13fd, one such round from its 97 markers left 0 (same
# record).
source $project/flow/eco_routing.tcl
proc marker_nets {report} {
  global block
  set nets [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} {
        puts "spot: marker net $name not found, not routed again"
        continue
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set nets $name $net
    }
  }
  close $file
  return [dict values $nets]
}
proc marker_cells {report reach} {
  global block dbu
  set tiles [dict create]
  set tile [expr {round(5 * $dbu)}]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
    for {set x [expr {int(floor(($x1 - $reach) * $dbu / $tile))}]} {$x <= int(floor(($x2 + $reach) * $dbu / $tile))} {incr x} {
      for {set y [expr {int(floor(($y1 - $reach) * $dbu / $tile))}]} {$y <= int(floor(($y2 + $reach) * $dbu / $tile))} {incr y} {
        dict set tiles "$x $y" 1
      }
    }
  }
  close $file
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set found 0
    for {set x [expr {[$box xMin] / $tile}]} {$x <= [$box xMax] / $tile && !$found} {incr x} {
      for {set y [expr {[$box yMin] / $tile}]} {$y <= [$box yMax] / $tile} {incr y} {
        if {[dict exists $tiles "$x $y"]} { set found 1; break }
      }
    }
    if {$found} { lappend cells $inst }
  }
  return $cells
}
set spot_report $reports/route_drc.rpt
for {set spot 1} {$markers > 0 && $spot <= 3} {incr spot} {
  set cells [marker_cells $spot_report 5.0]
  set nets [marker_nets $spot_report]
  puts "spot $spot: $markers markers on [llength $nets] nets, [llength $cells] cells within 5 um padded by two sites"
  take_snapshot
  global_route -start_incremental
  foreach inst $cells { dpl::set_padding_inst $inst 2 2 }
  set markers [route_changes spot_$spot $cells $nets]
  foreach inst $cells { dpl::set_padding_inst $inst 0 0 }
  set spot_report $reports/eco_spot_${spot}_drc.rpt
}
puts "router markers after the spot rounds $markers"
set violations [check_antennas -report_file $reports/antenna_route_detail.rpt]
puts "antenna violations after detailed routing $violations"
write_stage 6_route

# parasitics from the routed wires, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
report_stage_timing route
report_clock_sinks route
report_design_area

# Antennas that the detailed wires break again are left to the ECO stage
# (eco.tcl), whose functional round repairs them with up to two more
# passes and routes only the changed nets. The round that stood here
# started the detailed router again from about 10,000 markers and ended
# its 12 passes at 61, so its route was not kept (record Release run with
# registered forwarding), while the ECO took the same route's 102 nets to
# none (record ECO on the routed databases). Leaving it out saves about an
# hour of make signoff.
