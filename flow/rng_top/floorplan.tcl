source [file join [file dirname [info script]] .. setup.tcl]
source $project/flow/outline_rules.tcl
source $project/flow/outline.tcl

read_corner_libraries
read_db $build/1_scan.odb
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline: 2:1, four channel strips between the west spine and the east column
lassign $top_die die_width die_height
set core_x1 $top_margin_x
set core_y1 $top_margin_y
set core_x2 [expr {$die_width - $top_margin_x}]
set core_y2 [expr {$die_height - $top_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $project/flow/tracks.tcl
# The core as initialize_floorplan snapped it to the site grid: the nominal
# east edge lies 0.36 um east of the last site, and an SRAM placed against
# the nominal edge overhung the core by 0.30 um.
set core_box [$block getCoreArea]
set core_east [expr {double([$core_box xMax]) / $dbu}]
set core_north [expr {double([$core_box yMax]) / $dbu}]
puts "core snapped to [expr {double([$core_box xMin]) / $dbu}] [expr {double([$core_box yMin]) / $dbu}] $core_east $core_north"

# channel strips: u_channel0 at the north, all in R0 so that the four see
# the same clock and IF wiring from the spine
set strip_x [expr {$core_x1 + $spine_width + $strip_halo}]
foreach index {0 1 2 3} {
  set inst [$block findInst u_channel$index]
  if {$inst eq "NULL"} { error "no u_channel$index" }
  set strip_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set strip_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set y [expr {$core_y2 - ($index + 1) * $strip_height - $index * $plain_channel}]
  place_macro -macro_name u_channel$index -location [list $strip_x $y] -orientation R0 -exact
}
set column_x [expr {$strip_x + $strip_width + $strip_halo}]

# SRAMs of the east column, turned a quarter so that each stands upright
# against the east edge with its pins facing west into the column's logic.
# Flat, a 416.64 um macro filled the column's width: at its ends it faced
# the east pins of the end channels across 25 um of rows, and level with
# the plain channels it cut the column's north-south routes, and global
# routing overflowed either way (Physical design, section Top floorplan).
# Upright, the 512-word SRAMs leave a 250 um strip of rows beside them for
# the whole height. The carrier predicts stand at the north end, the range
# predicts at the south end and the result FIFO between them.
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} { lappend srams $inst }
}
if {[llength $srams] != 3} { error "expected three SRAMs, found [llength $srams]" }
foreach inst $srams {
  set name [$inst getName]
  set width [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set height [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {$core_x1 + 0.48 * floor(($core_east - $width - $core_x1) / 0.48)}]
  if {[string match *fifo* $name]} {
    set y [expr {$core_y1 + $row_height * round((($core_y1 + $core_y2 - $height) / 2 - $core_y1) / $row_height)}]
    set fifo_y $y
    set fifo_top [expr {$y + $height}]
  } elseif {[string match *carrier* $name]} {
    set y [expr {$core_north - $height}]
    set carrier_y $y
  } else {
    set y $core_y1
    set range_top [expr {$y + $height}]
  }
  # place_macro checks the core against the unturned outline
  $inst setOrient R270
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "placed $name R270 at [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}

# keep-outs, then no rows under the macros or their halos
set halo [expr {round($top_sram_halo * $dbu)}]
foreach inst [concat $srams [lmap index {0 1 2 3} {$block findInst u_channel$index}]] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $top_sram_halo -halo_width_y $top_sram_halo

# The plain channels between the strips carry the trunks from the spine to
# the column. Soft blockages keep logic out of them; repair buffers may
# still go there.
foreach index {0 1 2} {
  set upper [[$block findInst u_channel$index] getBBox]
  set lower [[$block findInst u_channel[expr {$index + 1}]] getBBox]
  create_blockage -soft -region [list [expr {double([$upper xMin]) / $dbu}] [expr {double([$lower yMax]) / $dbu}] \
    [expr {double([$upper xMax]) / $dbu}] [expr {double([$upper yMin]) / $dbu}]]
}

# signals on Metal2 to TopMetal1; TopMetal2 is the chip's
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Root gates and test muxes at the clk_fast pin, at the mouth of the middle
# plain channel, one clock a row. Left to the placer they drifted 330 um
# south with the divider flops, and every trunk would start there.
set root_row [expr {int(($die_height / 2 - $core_y1) / 3.78)}]
foreach clock {quarter fast half} offset {-1 0 1} {
  set y [expr {$core_y1 + ($root_row + $offset) * 3.78}]
  set orientation R0
  foreach row [$block getRows] {
    if {abs([lindex [$row getOrigin] 1] - round($y * $dbu)) < 10} { set orientation [$row getOrient] }
  }
  place_inst -name u_clock_gen/u_${clock}_gate/u_gate -location [list $core_x1 $y] -orientation $orientation -status FIRM
  place_inst -name u_clock_gen/u_${clock}_mux/u_mux -location [list [expr {$core_x1 + 8.64}] $y] -orientation $orientation -status FIRM
}

# Pins: clk_fast at the middle of the west edge with the IF pins around it,
# records south of the FIFO and the ring north of it on the east edge,
# between the SRAMs, which stand against that edge.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [get_ports clk_fast] -region left:[expr {$middle - 3}]-[expr {$middle + 3}]
set_io_pin_constraint -pin_names [get_ports {adc_* rst_n}] -region left:[expr {$middle - 40}]-[expr {$middle + 40}]
set_io_pin_constraint -pin_names [get_ports {test_clk scan_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports rec_*] -region right:[expr {$range_top + $top_sram_halo}]-[expr {$fifo_y - $top_sram_halo}]
set_io_pin_constraint -pin_names [get_ports ring_*] -region right:[expr {$fifo_top + $top_sram_halo}]-[expr {$carrier_y - $top_sram_halo}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# The placement stage's buffer_ports leaves clock ports alone, so the
# clk_fast pin met the root gates, test muxes and divider directly, which
# sign-off's electrical check fails (record Top sign-off on the turned
# column). The pin gets a buffer of its own, fixed beside it, ahead of every
# clk_fast load, so that all three trees move together.
# It stands in the clk_fast gate's row, east of that row's test mux.
set y [expr {$core_y1 + $root_row * 3.78}]
set orientation R0
foreach row [$block getRows] {
  if {abs([lindex [$row getOrigin] 1] - round($y * $dbu)) < 10} { set orientation [$row getOrient] }
}
set port_net [[$block findBTerm clk_fast] getNet]
set buffered [odb::dbNet_create $block clk_fast_buffered]
$buffered setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_fast_port_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $buffered
place_inst -name clk_fast_port_buffer -location [list [expr {$core_x1 + 24.0}] $y] -orientation $orientation -status FIRM

# The clk_quarter reset synchronizer stands at the west edge beside the
# rst_n pin. Left to the placer it went to the column's south end, 3 mm
# away, and rst_n missed its 5.555 ns bound to the synchronizer by 0.416 ns
# at global route (record Closure on the turned column); its own output
# has the rest of a clk_quarter period to reach the domain's registers.
# (The placer's regions count every macro into a region's area, GPL-0302,
# so the cells are placed and fixed here, one a row from the pin's row up.)
set pin_box [[$block findBTerm rst_n] getBBox]
set pin_y [expr {double([$pin_box yMin]) / $dbu}]
set row_index [expr {int(($pin_y - $core_y1) / 3.78)}]
set members 0
foreach inst [$block getInsts] {
  if {![string match u_quarter_reset/* [$inst getName]]} continue
  set y [expr {$core_y1 + ($row_index + $members) * 3.78}]
  set orientation R0
  foreach row [$block getRows] {
    if {abs([lindex [$row getOrigin] 1] - round($y * $dbu)) < 10} { set orientation [$row getOrient] }
  }
  place_inst -name [$inst getName] -location [list $core_x1 $y] -orientation $orientation -status FIRM
  incr members
}
if {$members < 2} { error "u_quarter_reset has $members cells" }
puts "quarter reset synchronizer: $members cells fixed beside rst_n from y [format %.2f [expr {$core_y1 + $row_index * 3.78}]]"

write_stage 2_floorplan
