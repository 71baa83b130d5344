# ECO on the routed top, one round a mode: ROUND=func reads 6_route.odb
# and writes 6_eco_func.odb, ROUND=shift reads that and writes 6_eco.odb,
# which the finishing stage reads. Each round is two sessions:
# STEP=extract writes the round's parasitics from its input database and
# saves no database; STEP=repair reads them, repairs, and routes again only
# the nets whose pins were added, moved or resized. STEP=check reads them
# and reports what a repair would start from.
#
# The extraction has a session of its own because it rewrites the wires
# that it reads: it joins each net's segments into ordered paths, and the
# detailed router, reading those paths back, pairs the start of one
# segment with the end of the next where a turn leads into a point with an
# extension, and stops with DRT-1010 ("Unsupported non-orthogonal wire").
# On the routed top of the release run with registered forwarding, a
# detailed route straight after read_db found no error and 0 violations,
# and one after extract_parasitics in the same session stopped with
# DRT-1010 on scan_out[0], if_data[36] and others (record ECO on the routed
# databases).
#
# What each round repairs, on the extracted wires:
# - func: the clock branches' arrivals, capacitance and slew by driver,
#   hold, and antennas (with up to two more passes for the antennas of the
#   nets routed again);
# - shift: capacitance and slew again, hold, on the paths that exist in
#   one clock only in shift, and antennas.
# A shift round with nothing over its margin changes nothing and passes
# its input on. A round whose detailed routing leaves a marker is not kept:
# its input is passed on, and the log says so.
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

set round $::env(ROUND)
set step $::env(STEP)
array set round_input {func 6_route shift 6_eco_func}
array set round_output {func 6_eco_func shift 6_eco}
set input $round_input($round)
set output $round_output($round)
set spef $build/eco_${round}_input.spef

# Twelve threads: the top's detailed routing is the longest step of make
# signoff (three hours at eight threads in the release run with registered
# forwarding), and only the channel's sign-off, at eight, runs beside it
# for its first 20 minutes on this 15-core machine. The count is pinned,
# so a rerun repeats the route.
set_thread_count 12
set ::clock_tree_built 1
load_stage $build/$input.odb $project/constraints/rng_top.$round.sdc
set block [ord::get_db_block]
rename_net_named_instances

# parasitics from the routed wires, one rule set for both corners, as the
# route stage reads them
proc extract_routed {file} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $file
}

if {$step eq "extract"} {
  extract_routed $spef
  exit
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
read_spef $spef

# The forwarded record clock's latency mixes the corners in a session that
# holds both (hold_record_port in stages.tcl): its data outputs, and the
# rec_ready input that rec_clk also times, read hold misses here that
# sign-off, one corner at a time, does not: on the routed top of the
# release run with registered forwarding, -2.029 ns on rec_data[0] and
# -0.166 ns from rec_ready into the FIFO at the slow corner, where sign-off
# passed both. Both are set aside while hold is repaired.
#
# The SRAMs get no extra hold uncertainty here. The route stage's
# set_clock_uncertainty on */u_macro/A_CLK matches no pin at the top (the
# SRAM instances are named ...g_512.u_macro), and with no extra margin
# sign-off passed hold into every SRAM of the release run with registered
# forwarding. With the pattern corrected, this session read -0.115 ns at
# the fast corner on SRAM inputs that sign-off passes.
hold_record_port 1
set_false_path -hold -from [get_ports rec_ready]

# The margin covers the difference between this extraction and sign-off's
# own at the fast corner: on the route above, this session read -0.019 ns
# at clk_quarter where sign-off read -0.014 ns.
set hold_margin 0.05

# Slew and capacitance with a margin, by driver. repair_design is not used
# here: on the routed top it repaired only fanout (the kit's limit of 8),
# with sg13g2_buf_1 cells sized on wire-load models (EST-0027) that then
# drove 375 fF at a 2.356 ns edge and broke a synchronizer's maximum
# delay by 0.889 ns (record ECO on the routed databases). This extraction reads
# less than sign-off's: sign-off read 317.3 fF and 2.718 ns where it reads
# 0.29 pF and 2.43 ns. A driver over (1 - margin) of a limit is given the
# next drive strength of its cell; a channel output or a port, or a cell
# without a stronger one, gets a buffer beside the driver.
set electrical_margin 0.15
proc library_limits {} {
  global platform
  set file [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set cell ""
  set pin ""
  set limits [dict create]
  set default_cap ""
  set default_slew ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.]+)} $line -> value]} { set default_cap $value }
    if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)} $line -> value]} { set default_slew $value }
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} { dict set limits $cell/$pin $value }
  }
  close $file
  if {$default_cap eq "" || $default_slew eq ""} {
    error "eco: the library's default capacitance or transition limit was not found"
  }
  return [list $default_cap $default_slew $limits]
}

proc violations_by_kind {cap_limit slew_limit} {
  set_max_capacitance $cap_limit [current_design]
  set_max_transition $slew_limit [current_design]
  tee -variable report -quiet { report_check_types -max_slew -max_capacitance -violators }
  set kind ""
  set found {}
  foreach line [split $report \n] {
    if {[regexp -nocase {max slew} $line]} { set kind slew }
    if {[regexp -nocase {max capacitance} $line]} { set kind cap }
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
      if {$kind eq ""} { error "eco: violation line outside a section: $line" }
      lappend found [list $kind $pin $value]
    }
  }
  return $found
}

proc stronger_master {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> base drive]} { return "" }
  set best ""
  foreach cell [get_lib_cells ${base}*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base](\[0-9\]+)\$" $name -> other]} continue
    if {$other > $drive && ($best eq "" || $other < [lindex $best 1])} { set best [list $name $other] }
  }
  return [lindex $best 0]
}

# The nets whose driver is over (1 - margin) of a limit. The design-level
# limits set here are taken with each pin's own, the smaller one counting,
# so they are lifted again afterwards (a value far over any pin's).
proc electrical_nets {margin} {
  lassign [library_limits] default_cap default_slew limits
  set found [violations_by_kind [expr {(1 - $margin) * $default_cap}] [expr {(1 - $margin) * $default_slew}]]
  set_max_capacitance 1000 [current_design]
  set_max_transition 1000 [current_design]
  set nets [dict create]
  foreach item $found {
    lassign $item kind pin value
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [net_driver $net]
    if {$kind eq "cap"} {
      # the flagged pin is the driver; its own limit decides
      if {$driver eq ""} continue
      set master [[$driver getInst] getMaster]
      set key [$master getName]/[[$driver getMTerm] getName]
      set limit [expr {[dict exists $limits $key] ? [dict get $limits $key] : $default_cap}]
      if {$value <= (1 - $margin) * $limit} continue
    }
    dict set nets [$net getName] $net
  }
  puts "eco electrical: [llength $found] pins over (1 - $margin) of the library's default limits, [dict size $nets] nets over (1 - $margin) of their own"
  return $nets
}

# A buffer for the loads more than 100 um from (x, y), at the given
# fraction of the way from there to their centroid. Returns 0 where no load
# is that far.
proc buffer_far_loads {net x y fraction} {
  global electrical_buffers
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] ok load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) < 100 * $dbu} continue
    lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
  }
  if {![llength $far]} { return 0 }
  set index [incr electrical_buffers]
  set buffer_x [expr {($x + $fraction * (double($sum_x) / [llength $far] - $x)) / $dbu}]
  set buffer_y [expr {($y + $fraction * (double($sum_y) / [llength $far] - $y)) / $dbu}]
  puts [format "eco electrical: buffer on %s for its %d far loads at (%.1f, %.1f)" [$net getName] [llength $far] $buffer_x $buffer_y]
  insert_buffer -net [get_nets [$net getName]] -load_pins $far -buffer_cell [lindex [get_lib_cells sg13g2_buf_8] 0] \
    -location [list $buffer_x $buffer_y] -buffer_name eco_electrical_$index -net_name eco_electrical_net_$index
  return 1
}

set electrical_buffers 0
proc repair_electrical {nets} {
  global electrical_buffers resized_drivers
  set resized_drivers {}
  dict for {name net} $nets {
    set driver [net_driver $net]
    set master ""
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![[$inst getMaster] isBlock]} { set master [stronger_master [[$inst getMaster] getName]] }
    }
    if {$master ne ""} {
      puts "eco electrical: [$inst getName] [[$inst getMaster] getName] -> $master (net $name)"
      lappend resized_drivers [list $inst [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $net]
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $master] 0]
      continue
    }
    if {$driver ne ""} {
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      lassign [$driver getAvgXY] ok x y
      set index [incr electrical_buffers]
      puts "eco electrical: buffer on $name beside its driver"
      insert_buffer -net [get_nets $name] -buffer_cell [lindex [get_lib_cells sg13g2_buf_8] 0] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_electrical_$index -net_name eco_electrical_net_$index
      continue
    }
    # An input port's net is long where its loads are far from the pin:
    # scan_en runs 3 mm from the west edge to its eight fanout buffers in
    # the column. A buffer beside the pin drove that wire at 3.29 ns on a
    # scratch run, so the buffer goes to the centroid of the loads more
    # than 100 um from the pin, and the diodes beside the pin stay.
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    buffer_far_loads $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 1.0
  }
  puts "eco electrical: [llength $resized_drivers] drivers resized, $electrical_buffers buffers"
}

# The column's rows are nearly full, and a driver that grows there can be
# moved far: on the route of the estimator's job slots the legalizer took
# sg13g2_sdfrbpq_2 flops of the register file up to 389 um away, each with
# its clock, scan and data wires. The resized drivers are legalized alone
# first, and one that moves more than 10 um keeps its cell and place while
# its far loads get a buffer halfway to them.
proc settle_resized_drivers {} {
  global resized_drivers
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set locked [lock_placed]
  detailed_placement -max_displacement {1000 200}
  unlock $locked
  foreach item $resized_drivers {
    lassign $item inst master location orient net
    lassign [$inst getLocation] x y
    lassign $location old_x old_y
    set distance [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
    if {$distance <= 10} continue
    set new_master [[$inst getMaster] getName]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $master] 0]
    $inst setOrient $orient
    $inst setLocation $old_x $old_y
    lassign [[net_driver $net] getAvgXY] ok x y
    if {[buffer_far_loads $net $x $y 0.5]} {
      puts [format "eco electrical: %s stays %s, moved %.1f um as %s" [$inst getName] $master $distance $new_master]
    } else {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $new_master] 0]
      puts [format "eco electrical: %s moves %.1f um as %s, no far loads to buffer" [$inst getName] $distance $new_master]
    }
  }
}

set before [worst_slack -min]
# The func round's diodes and rerouted wires add load after its electrical
# repair: in the release run with the estimator spot held to 55%, its 157
# diodes left sign-off reading six pins over the slew limit and one over
# the capacitance limit. The shift round repairs both again.
set electrical [electrical_nets $electrical_margin]
set antennas [check_antennas -report_file $reports/antenna_eco_${round}_before.rpt]
puts [format "eco %s: worst hold %.3f ns, %d nets over the slew and capacitance margin, %d antenna nets" \
  $round $before [dict size $electrical] $antennas]
report_stage_timing eco_${round}_before
# STEP=check reports and changes nothing
if {$step eq "check"} { exit }

if {$round ne "func" && $before >= $hold_margin && [dict size $electrical] == 0 && $antennas == 0} {
  puts "eco $round: nothing over the margin, the database is the round's input"
  write_stage $output
  exit
}

source $project/flow/eco_routing.tcl

# Resizing and buffering leave some nets of untouched cells without their
# wires (a driver taken back to its cell keeps its place and pins), so every
# net without a wire is routed again with the changed ones.
proc unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} { lappend nets $net }
  }
  return $nets
}

proc keep_input {} {
  global build input output round
  puts "eco $round: not kept, router markers left; the database is the round's input"
  file copy -force $build/$input.odb $build/$output.odb
  exit
}

# Hold buffers and diodes go to free sites while the placed cells stay put.
# Legalized among movable cells on the route of the estimator's job slots,
# they moved placed cells of the column, and the round routed 894 nets
# again, against 410 with the placed cells locked.
proc lock_placed {} {
  global old_place
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![info exists old_place([$inst getName])]} continue
    if {[[$inst getMaster] getName] ne [lindex $old_place([$inst getName]) 1]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

take_snapshot
global_route -start_incremental

# The func round first brings the clock branches together on the routed
# wires (flow/rng_top/balance.tcl). The tree stage balances them on its
# wire estimate, and the column's trees, routed through its full rows,
# arrived 0.4 to 0.7 ns after the spine's taps and the channels' clk_fast
# and clk_half legs, which that estimate had put level with them.
if {$round eq "func"} {
  source $project/flow/rng_top/balance.tcl
  puts "eco func: clock pads [pad_early_branches clock_balance]"
}
repair_electrical $electrical
settle_resized_drivers
set locked [lock_placed]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
# The diodes' incremental routing may find a congested gcell in the column,
# which stopped the route stage's diode round with GRT-0232. Congestion
# left over goes to the detailed router, which reports what it cannot route.
if {$antennas} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
}
unlock $locked
# The column's rows are 80 to 100% full, and the round's diodes land among
# its wires. On the route of the estimator's job slots the round's router
# read 16233, 5232, 4762, 2922 and 2676 markers in its first five passes,
# where the route stage itself took 22 passes to reach 0, so the rounds get
# the route stage's schedule.
set passes 64
if {[route_changes $round {} [unwired_nets] $passes]} { keep_input }
set remaining [check_antennas -report_file $reports/antenna_eco_$round.rpt]
puts "eco $round: antenna nets after the round $remaining"

# The nets routed again can break the antenna rule in their turn: on the
# release run with registered forwarding, 102 nets went to 5. Up to two
# more rounds take the diodes that are left, each on the routed wires.
set pass 1
while {$remaining && $pass <= 2} {
  take_snapshot
  global_route -start_incremental
  set locked [lock_placed]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
  unlock $locked
  if {[route_changes ${round}_antenna_$pass {} [unwired_nets] $passes]} { keep_input }
  set remaining [check_antennas -report_file $reports/antenna_eco_${round}_antenna_$pass.rpt]
  puts "eco $round: antenna nets after antenna pass $pass: $remaining"
  incr pass
}
write_stage $output

# the report after the round, on its own extraction (the database is
# written above, before the extraction rewrites the wires)
extract_routed $build/eco_${round}_output.spef
read_spef $build/eco_${round}_output.spef
puts [format "eco %s: worst hold after %.3f ns, %d nets over a slew or capacitance limit, %d over the margin" \
  $round [worst_slack -min] [dict size [electrical_nets 0]] [dict size [electrical_nets $electrical_margin]]]
report_stage_timing eco_$round
report_design_area
