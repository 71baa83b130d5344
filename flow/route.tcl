source [file join [file dirname [info script]] setup.tcl]
source $project/flow/backend.tcl
source $project/flow/diodes.tcl

# four threads for global routing; detailed routing is pinned at eight
set_thread_count [expr {$::env(STEP) eq "global" ? 4 : 8}]
set ::clock_tree_built 1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The clock pins of the registers that the east inputs reach through
# buffers and other combinational cells, found forward from the ports in
# the database, up to eight cells deep
proc east_input_capture_clocks {} {
  set block [ord::get_db_block]
  set front {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(cfg_|pred_|loop_|bank_rd_valid|bank_rd_addr)} [$bterm getName]]} continue
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    lappend front [$bterm getNet]
  }
  set clocks [dict create]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
          dict set clocks [$inst getName] 1
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  set pins {}
  foreach name [dict keys $clocks] {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} { lappend pins $pin }
    }
  }
  return $pins
}

# global routing and its repairs, saved as 5_grt; detailed routing from there
if {$::env(STEP) eq "global"} {
  load_stage $build/5_cts.odb
  set_propagated_clock [all_clocks]

  # Global routing. Metal5 is the only layer that runs over the SRAMs, and
  # the nets of the east pins cross them to port registers spread along the
  # strip, so Metal3 and Metal5 keep their whole capacity: with 0.05 on
  # Metal3 the gap between the SRAM rows overflowed by 198, and
  # reserving 0.5 of Metal3 and 0.15 above left 12,190 overflows over the
  # SRAMs. Half of Metal2 is kept for pin access, which moves vertical runs
  # to Metal4: with 0.2 the first detailed pass left 4,188 Metal2 shorts.
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.0
  set_global_routing_layer_adjustment Metal4 0.05
  set_global_routing_layer_adjustment Metal5 0.0
  pin_access

  # With the gap held to 65% the router left four gcell edges one track
  # over in front of the Q column's address pins, where 100 iterations did
  # no better than 50. They are reported and passed to the detailed router.
  global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_slack route_global

  # Repair on global-route parasitics: slew and capacitance with the
  # placement's slew margin and a capacitance margin for the detours of
  # detailed routing, setup without new buffers, hold with a smaller margin
  # than after the tree, then slew again behind the weak hold buffers. The
  # repairs run outside incremental routing, which stops on the edges left
  # over (GRT-0232), and the changed nets are routed again after each
  # legalization.
  repair_design -slew_margin 30 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -skip_last_gasp -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
  # The flow's single RC set puts the SRAMs' clock leaves about 0.2 ns later
  # than sign-off's fast extraction does, which hid hold misses of up to
  # 0.04 ns on the address inputs (record Channel constraints against flat
  # timing). Hold into the SRAMs is repaired with that much more.
  set_clock_uncertainty -hold 0.20 [get_pins -hierarchical */u_memory/*_CLK]
  # The registers that capture the east inputs get 0.35 ns more. On the
  # channel with the SRAM cluster at the west end sign-off read -0.073 ns
  # at the fast corner on 23 of them (loop_phase, loop_rate, pred_carrier
  # and pred_range into the channel port's clk_half capture registers),
  # which this repair had left at its margin or above; with 0.1 ns more it
  # still read -0.052 ns on 21, and with 0.25 ns more -0.008 ns on 3
  # (pred_carrier[8] into carrier_word_data[8]), so sign-off sees these
  # paths up to about 0.3 ns shorter than this stage does (record ECO on
  # the routed databases). They get 0.35 ns more.
  set capture_clocks [east_input_capture_clocks]
  puts "east input capture registers: [llength $capture_clocks]"
  set_clock_uncertainty -hold 0.35 $capture_clocks
  # An inter-clock uncertainty takes the place of a pin's: the east inputs
  # that clk_fast captures (pred_carrier into carrier_word_data) kept the
  # SDC's 0.11 ns from clk_quarter to clk_fast, and sign-off read -0.006 ns
  # into carrier_word_data[9] (record Release run with the SRAM cluster at
  # the west end), so that pair gets the 0.35 ns on top of its 0.11 ns.
  # From clk_fast to clk_half the two trees part after their port buffers,
  # and after routing the flow's own extraction read -0.009 and -0.005 ns
  # into u_range_nco/event_seen and event_seen_take where sign-off read
  # -0.003 ns in both modes (same record): that pair is repaired with
  # 0.05 ns over the SDC's 0.25 ns. Both return to the SDC's values after
  # the repair.
  set_clock_uncertainty -hold 0.46 -from [get_clocks clk_quarter] -to [get_clocks clk_fast]
  set_clock_uncertainty -hold 0.30 -from [get_clocks clk_fast] -to [get_clocks clk_half]
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
  set_clock_uncertainty -hold 0.11 -from [get_clocks clk_quarter] -to [get_clocks clk_fast]
  set_clock_uncertainty -hold 0.25 -from [get_clocks clk_fast] -to [get_clocks clk_half]
  repair_design -slew_margin 30 -cap_margin 20

  # Diodes on the port nets and the SRAM inputs (flow/diodes.tcl). The top's
  # wire joins an input at the channel's pin, with metal that this level
  # does not see, and a gate is protected on a layer only by diffusion that
  # the metal up to that layer joins to it. So every gate that an input
  # drives gets a diode beside it, joined on the lowest metal. They go in
  # after the repairs, which put delay cells between an input and its
  # gates: placed before the hold repair, the diodes stood beside gates
  # that delay cells then drove, and the top's route-stage GDS read 36
  # gates inside the channels over 220, worst 410.8 on Metal3, each a delay
  # cell or input buffer on an east input (record Antenna diodes and the
  # strict GDS check).
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  set sram_diodes 0
  proc add_port_diode {net x y name} {
    upvar block block diode_master diode_master
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    return $diode
  }

  # Each gate gets three free sites on its west side, its diode is fixed
  # there, and the gates are fixed while the other cells are legalized
  # round them. Legalized with the rest, 197 of the 241 diodes ended more
  # than 20 um from their gates, where the rows at the east inputs are
  # full of input buffers and delay cells, and joined them only through
  # Metal4; fixed at the nearest free spot without that room, 152 still
  # ended over 5 um away.
  set gates {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { lappend gates [list $net [$iterm getInst]] }
    }
  }
  set gates [lsort -unique $gates]
  foreach entry $gates { dpl::set_padding_inst [lindex $entry 1] 3 0 }
  detailed_placement -max_displacement {1000 500}
  foreach entry $gates { dpl::set_padding_inst [lindex $entry 1] 0 0 }
  set taken [taken_spans [lsort -unique [lmap entry $gates {lindex $entry 1}]]]
  set apart 0
  set pairs {}
  foreach entry $gates {
    lassign $entry net gate
    set box [$gate getBBox]
    set diode [add_port_diode $net [$box xMin] [$box yMin] "port_diode_[incr diodes]"]
    lappend pairs [list $gate $diode]
    if {![place_diode_beside $diode $gate taken 40]} {
      incr apart
      puts "port diode for [$gate getName]: no free spot within 40 sites, legalized"
    }
  }
  foreach site [sram_input_diode_sites] {
    lassign $site net x y
    add_port_diode $net $x $y "sram_diode_[incr sram_diodes]"
  }
  puts "port diodes $diodes ([expr {$diodes - $apart}] fixed beside their gates), SRAM input diodes $sram_diodes"
  set fixed_gates {}
  foreach entry $gates {
    set gate [lindex $entry 1]
    if {[$gate getPlacementStatus] eq "PLACED"} {
      $gate setPlacementStatus FIRM
      lappend fixed_gates $gate
    }
  }
  global_route -start_incremental
  detailed_placement -max_displacement {1000 500}
  foreach gate [lsort -unique $fixed_gates] { $gate setPlacementStatus PLACED }
  set farthest 0.0
  set near 0
  foreach pair $pairs {
    lassign $pair gate diode
    set distance [expr {double(abs([[$gate getBBox] xMin] - [[$diode getBBox] xMin]) + abs([[$gate getBBox] yMin] - [[$diode getBBox] yMin])) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance <= 5.0} { incr near }
  }
  puts [format "port diodes: %d of %d within 5 um of their gates, farthest %.1f um" $near [llength $pairs] $farthest]
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_slack route_repaired

  # Jumpers and diodes on the global routes, with a 20% margin on the
  # ratio, so that the round after detailed routing has little left to do.
  # Its incremental routing runs on where global routing left an edge over:
  # with 13 edges one track over it was still in the maze router after
  # 13 minutes. With overflow left by the first global route, the round
  # after detailed routing takes every net.
  # The global router writes its congestion report only when it leaves
  # edges over; the last route's report counts.
  set overflow 0
  if {[file exists $reports/route_congestion_repair.rpt]} {
    set file [open $reports/route_congestion_repair.rpt]
    set overflow [regexp -all {violation type} [read $file]]
    close $file
  }
  if {$overflow == 0} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  } else {
    puts "antenna repair on the global routes left out: $overflow gcell edges over"
  }
  check_placement -verbose
  global_connect
  write_stage 5_grt
} else {
  load_stage $build/5_grt.odb
  set_propagated_clock [all_clocks]
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

  # The passes are bounded so that a spot the router cannot clear costs
  # minutes, not hours. With the SRAM cluster 120 um from the east edge the
  # fold bank's I/Q join kept 1,772 markers after the eighth pass and 969
  # after the tenth, at 5 to 12 minutes a pass from the seventh on; with the
  # cluster at the west end the route was clean after five passes (record
  # ECO on the routed databases).
  detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 24 -verbose 1
  set markers 0
  if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set markers [regexp -all {violation type} [read $file]]
    close $file
  }
  puts "router markers after detailed routing $markers"

  # Antenna rounds: diodes where the routed nets still break the ratio,
  # then the router again on the changed nets, up to three rounds while
  # nets remain and the route stays clean. One round with one repair
  # iteration took the scratch channel with the SRAM cluster at the west
  # end from 62 nets to 5 in 4 minutes, and the 5 (ratio up to 474 on
  # output1345/A) were left to sign-off (record ECO on the routed
  # databases). On a route with markers left a round would spend its
  # passes on the same spot, so none runs there.
  set violations [check_antennas -report_file $reports/route_antenna.rpt]
  puts "antenna violations after detailed routing $violations"
  if {$violations && $markers != 0} {
    puts "antenna round left out: $markers router markers"
  }
  set round 0
  while {$violations && $markers == 0 && $round < 3} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    detailed_placement
    check_placement -verbose
    global_connect
    file delete -force $reports/route_drc_antenna.rpt
    detailed_route -output_drc $reports/route_drc_antenna.rpt -drc_report_iter_step 1 \
      -droute_end_iter 8 -verbose 1
    set markers 0
    if {[file exists $reports/route_drc_antenna.rpt]} {
      set file [open $reports/route_drc_antenna.rpt]
      set markers [regexp -all {violation type} [read $file]]
      close $file
    }
    set violations [check_antennas -report_file $reports/route_antenna_repaired.rpt]
    puts "antenna round $round: $markers router markers, $violations antenna violations"
  }
  write_stage 6_route

  # slack on extracted parasitics, after the database is written because
  # extraction drops the router's patches
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res
  report_slack route
}
