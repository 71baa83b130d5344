# ECO on the routed channel: STEP=extract writes the flow's extraction of
# 6_route.odb and saves no database; STEP=repair reads it, repairs setup by
# sizing and hold by buffers, each with a margin, routes again only the
# nets whose pins were added, moved or resized, and writes 6_eco.odb, which
# the finishing stage reads.
#
# The extraction has a session of its own because it rewrites the wires
# that it reads, and a detailed route in the same session then stops with
# DRT-1010 (record ECO on the routed databases).
#
# The route stage repairs on global-route parasitics, and sign-off, on the
# routed channel of record Release run with the top's pin skew in the
# channel's constraints, still read setup -0.052 ns at the slow corner on
# the carrier NCO's rate path (rate_rate into rate_tap, 3 endpoints) and
# hold -0.008 ns at the fast corner from scan_in[1] into a scan data pin of
# u_range_nco/aid_rate. A round with nothing over its margins changes
# nothing and passes its input on; a round whose detailed routing leaves a
# marker is not kept, and the log says so.
source [file join [file dirname [info script]] .. setup.tcl]
source $project/flow/backend.tcl
source $project/flow/eco_routing.tcl

set step $::env(STEP)
set input 6_route
set output 6_eco
set spef $build/eco_input.spef

set_thread_count 8
set ::clock_tree_built 1
load_stage $build/$input.odb

# The routed wires extracted with the rules' own resistance, as sign-off
# extracts them, written once as they are and once for each corner with
# the capacitance unit scaled as sign-off reads the kit's nominal rules:
# 1.12 at the slow corner, 0.88 at the fast one (its corners check: "max
# and min RC are its capacitance times 1.12 and 0.88"). With the LEF's
# resistance (-lef_res) instead, on the routed channel of record Antenna
# diodes and the strict GDS check, this stage read hold +0.045 ns from
# u_channel_port/readout_address[3] into u_fold_bank/clear_address[3] and
# +0.313 ns from scan_in[3] into a scan data pin of u_range_nco/stage_rate,
# where sign-off read -0.008 and -0.009 ns; with the rules' resistance it
# read both as sign-off did, within 0.005 ns.
array set capacitance_scale {slow 1.12 fast 0.88}
proc corner_spef {file corner} {
  return [file rootname $file]_$corner.spef
}
proc extract_routed {file} {
  global platform capacitance_scale
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  foreach corner {slow fast} {
    set in [open $file]
    set out [open [corner_spef $file $corner] w]
    set replaced 0
    while {[gets $in line] >= 0} {
      if {!$replaced && [regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $capacitance_scale($corner) PF"
        set replaced 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$replaced} { error "eco: no '*C_UNIT 1 PF' line in $file" }
  }
}
proc read_routed {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $file $corner]
  }
}

if {$step eq "extract"} {
  extract_routed $spef
  exit
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]

# With SIGNOFF_PARASITICS naming the parasitics folder of a sign-off run
# on this routed database, each corner reads that run's own SPEF. Without
# it, each corner reads this stage's extraction with its capacitance
# scaled as sign-off's is. Either way the margins only cover the wires
# that the round changes.
if {[info exists ::env(SIGNOFF_PARASITICS)] && $::env(SIGNOFF_PARASITICS) ne ""} {
  array set signoff_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
  foreach corner {slow fast} {
    set file $::env(SIGNOFF_PARASITICS)/$signoff_corner($corner).spef
    if {![file exists $file]} { error "eco: no sign-off parasitics at $file" }
    read_spef -corner $corner $file
  }
  set setup_margin 0.03
  set hold_margin 0.03
} else {
  read_routed $spef
  set setup_margin 0.03
  set hold_margin 0.03
}
puts "eco: setup margin $setup_margin ns, hold margin $hold_margin ns"

proc round_figures {name} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set antennas [check_antennas -report_file $::reports/antenna_eco_$name.rpt]
  puts [format "eco %s: worst setup %.3f ns, worst hold %.3f ns, %d antenna nets" $name $setup $hold $antennas]
  return [list $setup $hold $antennas]
}

lassign [round_figures before] setup_before hold_before antennas_before
report_slack eco_before
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin && $antennas_before == 0} {
  puts "eco: nothing over the margins, the database is the stage's input"
  write_stage $output
  exit
}

proc keep_input {} {
  global build input output
  puts "eco: not kept, router markers left; the database is the stage's input"
  file copy -force $build/$input.odb $build/$output.odb
  exit
}

take_snapshot
global_route -start_incremental
# The kit's nand3, nand4 and o21ai come in one size only, so sizing leaves
# a path whose weak driver sees a long net: on the channel of the fold
# bank's read refusal, u_fold_bank/_2390_ (sg13g2_nand3_1, 75 fF, 1.04 ns
# edge) and _2392_ (sg13g2_o21ai_1, 62 fF) into the SRAM's A_MEN kept
# clk_half at -0.350 ns after sizing. Each driver on a path short of the
# setup margin whose edge is over 0.5 ns first gets a sg13g2_buf_4 beside
# it that takes all its loads. This comes ahead of sizing, which reads the
# nets it resizes on placement estimates: there the carrier NCO's rate
# paths passed after sizing, and this stage's extraction after routing
# read them at -0.093 ns.
set repeaters {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 50 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= 0.5} continue
    set name [get_full_name $pin]
    if {[dict exists $repeaters $name]} continue
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] ok x y
    set index [dict size $repeaters]
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell [lindex [get_lib_cells sg13g2_buf_4] 0] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_repeater_$index -net_name eco_repeater_net_$index
    dict set repeaters $name $slew
    puts [format "eco setup: repeater after %s (%.3f ns edge)" $name $slew]
  }
}
puts "eco setup: [dict size $repeaters] repeaters"

# then setup by sizing and pin swaps, and hold by buffers, a few at most
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 100 -sequence "sizeup,swap"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
# repair_timing leaves some endpoints (RSZ-0064), among them the scan data
# pins that scan_in drives straight from its ports: each endpoint still
# under the hold margin, up to twenty, gets a chain of delay cells in front
# of it, one for each 0.085 ns that it lacks, three at most, counted from
# this reading, since the session reads the new nets without wires. On the
# routed channel of record Antenna diodes and the strict GDS check a chained
# sg13g2_dlygate4sd1_1 added 0.082 to 0.089 ns at the fast corner and 0.25
# to 0.27 ns at the slow one; scan_in[1] into
# u_halfband/outer_quadrature[2]/SCD read -0.071 ns, where one cell left
# +0.00006 ns at sign-off and three +0.166 ns here, and scan_in[3] into
# u_range_nco/stage_rate[59]/SCD read -0.011 ns, where three cells left
# setup at -0.046 ns.
# Paths from the input ports get a wider margin. Their input delays count
# from the mean clock arrival at the registers, which this session reads
# later than sign-off does: on the release channel of record Release run
# with the top's pin skew in the channel's constraints, after this stage,
# scan_in[1] into u_range_nco/aid_rate[20]/SCD read +0.075 ns here (input
# delay 0.926 ns) and -0.008 ns at sign-off (0.869 ns).
set port_hold_margin 0.12
proc hold_short_endpoints {margin args} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 20 -endpoint_path_count 1 {*}$args] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    dict set pins [get_full_name $pin] [get_property $path slack]
  }
  return $pins
}
set short_pins {}
foreach {margin options} [list $hold_margin {} $port_hold_margin [list -from [all_inputs]]] {
  dict for {name slack} [hold_short_endpoints $margin {*}$options] {
    set lacking [expr {$margin - $slack}]
    if {![dict exists $short_pins $name] || [dict get $short_pins $name] < $lacking} {
      dict set short_pins $name $lacking
    }
  }
}
set short 0
dict for {name lacking} $short_pins {
  set cells [expr {min(3, max(1, int(ceil($lacking / 0.085))))}]
  puts [format "eco hold: %d delay cells before %s (%.3f ns short of its margin)" $cells $name $lacking]
  for {set cell 0} {$cell < $cells} {incr cell} {
    insert_buffer -load_pins [get_pins $name] -buffer_cell [lindex [get_lib_cells sg13g2_dlygate4sd1_1] 0] \
      -buffer_name eco_hold_$short -net_name eco_hold_net_$short
    incr short
  }
}
puts "eco hold: $short delay cells"
if {$antennas_before} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
}
if {[route_changes channel]} { keep_input }

# The nets routed again can break the antenna rule in their turn: up to two
# more rounds take the diodes that are left, each on the routed wires.
set remaining [check_antennas -report_file $reports/antenna_eco_channel.rpt]
set pass 1
while {$remaining && $pass <= 2} {
  take_snapshot
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  if {[route_changes channel_antenna_$pass]} { keep_input }
  set remaining [check_antennas -report_file $reports/antenna_eco_channel_antenna_$pass.rpt]
  puts "eco: antenna nets after antenna pass $pass: $remaining"
  incr pass
}
write_stage $output

# the figures after the round, on this stage's own extraction (the
# database is written above, before the extraction rewrites the wires)
extract_routed $build/eco_output.spef
read_routed $build/eco_output.spef
round_figures after
report_slack eco_after
