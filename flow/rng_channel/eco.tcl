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

# the finishing stage's extraction, one file for both corners
proc extract_routed {file} {
  global platform
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res
  write_spef $file
}

if {$step eq "extract"} {
  extract_routed $spef
  exit
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Sign-off reads the slow corner with 1.12 and the fast corner with 0.88
# times the extracted capacitance, where this stage reads the extraction
# as it is at both (record ECO on the routed databases): setup is repaired to
# 0.10 ns and hold to 0.05 ns, so that sign-off's reading lands above zero.
set setup_margin 0.10
set hold_margin 0.05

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
# setup by sizing and pin swaps alone, so that no net changes but those of
# the resized cells; then hold by buffers, a few at most
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 100 -sequence "sizeup,swap"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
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

# the figures after the round, on its own extraction (the database is
# written above, before the extraction rewrites the wires)
extract_routed $build/eco_output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_output.spef
}
round_figures after
report_slack eco_after
