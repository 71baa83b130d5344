# Clock arrivals at each channel's clock pins in flat timing, with the
# SDC's derates, and the skew that they put on the channel's crossings:
# for hold the late capture clock against the early launch clock, for setup
# the late launch clock against the early capture clock. The channel's own
# constraints (constraints/rng_channel.func.sdc) time its three clock pins
# as arriving together, so these figures are what its inter-clock
# uncertainty must carry. Run as the flat timing script is, with CORNER
# set (sta -exit scripts/channel_pin_arrivals.tcl).
set load_only 1
set ::env(MODE) func
set ::env(CLOCKS) propagated
source [file join [file dirname [info script]] flat_timing.tcl]
source $project/flow/reports.tcl
sta::find_timing_cmd 1
puts "clock arrivals at the channel pins, func mode, $corner corner (ns)"
foreach channel {u_channel0 u_channel1 u_channel2 u_channel3} {
  set row $channel
  foreach clock {clk_fast clk_half clk_quarter} {
    set early ""
    set late ""
    foreach pin [get_pins -of_objects [get_nets $channel/$clock] -filter "direction==input"] {
      set times [arrivals $pin $clock]
      if {![llength $times]} continue
      lassign $times first last
      if {$early eq "" || $first < $early} { set early $first }
      if {$late eq "" || $last > $late} { set late $last }
    }
    if {$early eq ""} { fail "$clock does not reach $channel" }
    set arrival(early,$clock) $early
    set arrival(late,$clock) $late
    append row [format "  %s %.3f to %.3f" $clock $early $late]
  }
  puts $row
  foreach {launch capture} {clk_fast clk_half clk_quarter clk_fast clk_quarter clk_half clk_half clk_quarter} {
    puts [format "  %-11s -> %-11s hold %+.3f  setup %+.3f" $launch $capture \
      [expr {$arrival(late,$capture) - $arrival(early,$launch)}] \
      [expr {$arrival(late,$launch) - $arrival(early,$capture)}]]
  }
}
