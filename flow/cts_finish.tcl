# After the clock tree

set block [ord::get_db_block]

# tree evened out
# The tree builder holds its own skew to about 44 ps, which routing took to 61 ps at the slow corner (run p11). A
# tighter -max_skew (25 or 32) built a deeper tree whose latency ran over the 380 ps cap. Two rounds of
# evening out here gave 50 ps among the flops after routing.
source [file dirname [info script]]/../tools/hooks/tree_even.tcl

# register-file branches
# The register files' clock pins still land about 25 ps before the flops' mean at the slow corner, so each
# register file's own clock buffer gets one more buffer ahead of it, after the tree is evened out: put in
# before, it left the evening out nothing to gain.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set macro_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *_clock_buffer]
unset_dont_touch [get_cells *_clock_buffer]
foreach buffer [lmap name $macro_buffers {$block findInst $name}] {
  set input [$buffer findITerm A]
  set tree_net [$input getNet]
  set name [$buffer getName]_delay
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block $delay_master $name]
  [$delay findITerm A] connect $tree_net
  [$delay findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$buffer getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}
set_dont_touch [get_cells {*_clock_buffer *_clock_buffer_delay}]
puts "clock: [llength $macro_buffers] register-file clock buffers behind one more buffer"

# clock input buffer
# The neighbours clock their registers at 380 ps at the slow corner, and every port budget counts from this
# tree's mean arrival, so a tree that comes out early costs output hold at the neighbours. Its latency moves
# with the placement by some 20 ps: trial p21 came out 20 ps earlier than run r1 and missed the port
# check by 8.0 ps on the cfg outputs at the fast corner. A buffer at the clock pin takes over the wire to the
# tree's root and is sized so that the latest sink at the slow corner comes nearest 352 ps on estimated wires
# (run r1: 348 ps estimated, 360 ps routed). Standing at the pin, it also leaves the clock port a load that a
# Liberty view describes exactly.
set latency_target 352.0
set input_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
  BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root_pins [$port_net getITerms]
if {[llength $root_pins] != 1} {
  error "clock: the clock port drives [llength $root_pins] pins, where the tree's root alone is expected"
}
set root_pin [lindex $root_pins 0]
set root_net [odb::dbNet_create $block clk_input]
$root_net setSigType CLOCK
set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $input_masters 0]] clk_input_buffer]
[$input_buffer findITerm A] connect $port_net
$root_pin disconnect
$root_pin connect $root_net
[$input_buffer findITerm Y] connect $root_net
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
$input_buffer setLocation [$pin_box xMin] [$core yMin]
$input_buffer setPlacementStatus PLACED
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc latest_sink {} {
  with_output_to_variable text {report_clock_latency -corner slow -digits 2}
  if {![regexp -line {^\s*[-0-9.]+\s+([-0-9.]+) latency$} $text -> latest]} {
    error "clock: no latency in the report:\n$text"
  }
  return $latest
}
set best {}
foreach name $input_masters {
  $input_buffer swapMaster [[ord::get_db] findMaster $name]
  set latest [latest_sink]
  puts "clock: input buffer $name, latest sink [format %.1f $latest] ps"
  if {![llength $best] || abs($latest - $latency_target) < abs([lindex $best 1] - $latency_target)} {
    set best [list $name $latest]
  }
}
$input_buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
set_dont_touch [get_cells clk_input_buffer]
puts "clock: input buffer [lindex $best 0] at the clock pin, latest sink [format %.1f [lindex $best 1]] ps estimated"

# timing repair on the built tree
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper
detailed_placement
check_placement -verbose
