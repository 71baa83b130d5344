source [file join [file dirname [info script]] .. setup.tcl]

# one corner a session, so that each view gets its own corner's delays
set corner $::env(CORNER)
read_corner_libraries [list $corner]
read_db $build/final.odb

# The views come from the functional constraints less the driving cell on
# the clock ports, which write_timing_model would count into every arc.
set file [open $sdc_func]
set text [read $file]
close $file
regsub -all {\\\n\s*} $text { } text
set lines {}
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" $line]} {
    regsub -all {\m(clk_fast|ring_clk|test_clk)\M\s*} $line {} line
  }
  lappend lines $line
}
set sdc_views $build/rng_top_views.sdc
set file [open $sdc_views w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_constraints $sdc_views
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/final.spef

write_timing_model -library_name rng_top_$corner -cell_name rng_top $build/handoff/rng_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/handoff/rng_top.lef
}
