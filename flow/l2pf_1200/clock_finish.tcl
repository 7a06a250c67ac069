# After the clock leaves

set block [ord::get_db_block]
set db [ord::get_db]

# tree evened out
source $::env(PROJECT_DIR)/tools/hooks/tree_even.tcl

# sinks below each trunk end
proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_property $cell ref_name]
    if {[string match fakeregfile* $cell_name] || [regexp {^S?DFF|^SDF} $cell_name]} {
      lappend sinks $pin
    } else {
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend sinks {*}[clock_sinks [get_nets -of_objects $output]]
      }
    }
  }
  return $sinks
}

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late
  return $late
}

proc arrival_range {pins} {
  set times [lmap pin $pins {rise_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set end_cells [lsort [lmap cell [get_cells clock_trunk_*] {
  expr {[regexp {_(root|west|east|column[0-9]+)$} [get_name $cell]] ? [continue] : [get_name $cell]}
}]]
estimate_parasitics -placement
set ranges {}
foreach name $end_cells {
  dict set ranges $name [arrival_range [clock_sinks [get_nets ${name}_clock]]]
}

proc spread {ranges} {
  set lows [lmap {name range} $ranges {lindex $range 0}]
  set highs [lmap {name range} $ranges {lindex $range 1}]
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}
puts "clock: sinks of the trunk ends at [spread $ranges] before the trunk is evened out"

# trunk evened out
# Each end's leaves come out with a depth of their own, set by the deepest branch behind a clock gate, and the
# east end lies farther from the root than the banks. So the trunk's buffers, hubs first and ends last, each
# take the size that brings the middle of the arrivals below them nearest the median of the ends, as long as
# their own slew stays under 45 ps.
set middles [lsort -real [lmap {name range} $ranges {expr {([lindex $range 0] + [lindex $range 1]) / 2.0}}]]
set target [lindex $middles [expr {[llength $middles] / 2}]]

# The port registers stand under the ends of the west strip and the east end. Inputs arrive at the neighbours'
# 380 ps and outputs leave with 90 ps of hold to spare at the slow corner (run g5), so those ends aim later
# than the rest by the offset below, which every input path gains.
set port_end_offset 10.0
proc end_target {name target offset} {
  return [expr {[regexp {_(west|east)[0-9]+$} $name] ? $target + $offset : $target}]
}
set trunk_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set slew_limit 45.0
set levels [list {clock_trunk_west clock_trunk_east} \
  [lsort [lmap cell [get_cells clock_trunk_column*] {get_name $cell}]] $end_cells]
unset_dont_touch [get_cells clock_trunk_*]
foreach level $levels {
  foreach name $level {
    set inst [$block findInst $name]
    set sinks [clock_sinks [get_nets ${name}_clock]]
    set best {}
    foreach size $trunk_sizes {
      $inst swapMaster [$db findMaster ${size}_ASAP7_75t_R]
      if {[get_property [get_pins $name/Y] slew_max] > $slew_limit} {
        continue
      }
      lassign [arrival_range $sinks] low high
      set miss [expr {abs(($low + $high) / 2.0 - [end_target $name $target $port_end_offset])}]
      if {![llength $best] || $miss < [lindex $best 1]} {
        set best [list $size $miss $low $high]
      }
    }
    $inst swapMaster [$db findMaster [lindex $best 0]_ASAP7_75t_R]
    puts [format "clock: %s %s, sinks at %.1f to %.1f ps" $name [lindex $best 0] {*}[lrange $best 2 3]]
  }
}
set_dont_touch [get_cells clock_trunk_*]
foreach name $end_cells {
  dict set ranges $name [arrival_range [clock_sinks [get_nets ${name}_clock]]]
}
puts "clock: sinks of the trunk ends at [spread $ranges] after the trunk is evened out"

# bank register files on the early side
# The read paths from the banks' register files (table read to B3, log read to log_count) are the grade's
# critical ones, while their write side starts at flops beside the macros and needs only 50 ps of hold. So
# each table and log clock buffer moves up the leaves, one level at a time, and takes the size that brings its
# clock pins earliest, as long as they stay no more than 5 ps before the earliest flop. The queue and filter
# register files stay at the flops' mean, since the issue pick and the filter's F2 path end at their inputs.
set flop_pins {}
dict for {name range} $ranges {
  foreach pin [clock_sinks [get_nets ${name}_clock]] {
    if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flop_pins $pin
    }
  }
}
set earliest [expr {[lindex [arrival_range $flop_pins] 0] - 5.0}]
set macro_sizes {BUFx8 BUFx12f BUFx16f}
set bank_buffers [lmap cell [get_cells *_clock_buffer] {
  expr {[string match g_bank* [get_name $cell]] ? $cell : [continue]}
}]
unset_dont_touch [get_cells *_clock_buffer]
foreach cell $bank_buffers {
  set buffer [$block findInst [get_name $cell]]
  set input [$buffer findITerm A]
  set clock_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"] 0]
  set best [list [$input getNet] [[$buffer getMaster] getName] [rise_arrival $clock_pin]]
  while {1} {
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]] || [string match clk_input_buffer [$driver getName]]} {
      break
    }
    set upper_net [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper_net
    set found 0
    foreach size $macro_sizes {
      $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_R]
      set arrival [rise_arrival $clock_pin]
      if {$arrival >= $earliest && $arrival < [lindex $best 2]} {
        set best [list $upper_net ${size}_ASAP7_75t_R $arrival]
        set found 1
      }
    }
    if {!$found} {
      break
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  $buffer swapMaster [$db findMaster [lindex $best 1]]
}
set_dont_touch [get_cells *_clock_buffer]
set macro_pins [lmap cell $bank_buffers {
  lindex [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"] 0
}]
puts [format "clock: bank register files at %.1f to %.1f ps, flops from %.1f ps" {*}[arrival_range $macro_pins] [expr {$earliest + 5.0}]]

# timing repair on the built tree
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
