# Leaf buffers of the tree sized to their load

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The tree builder drove most leaves of the grade with a BUFx12f in SLVT at slews near 20 ps, and its buffers
# spent 4.5 mW of the clock's 10.3 (run r8). Each buffer that it made now takes the smallest size, and then the
# slowest threshold voltage, with which the registers below it come no later than the latest register of its
# trunk end, or later by the tolerance at most, and the slew at its loads stays under the aim. So the early
# branches of an end take the most, and a late branch grows by the tolerance a level. Buffers are taken lowest
# level first, so that a level sees the smaller loads below it, and the trunk is evened out afterwards as in the
# grade.
set leaf_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set slower_vts {SL L R}
set tolerance $::env(CLOCK_LEAF_TOLERANCE)
set slew_aim $::env(CLOCK_LEAF_SLEW)

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock leaves: no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Registers and register files below a clock net, through buffers and clock gates, memoized by net.
proc sinks_below {net} {
  set name [get_full_name $net]
  if {[dict exists $::clock_leaf_sinks $name]} {
    return [dict get $::clock_leaf_sinks $name]
  }
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeregfile* [get_property $cell ref_name]] || [regexp {^S?DFF|^SDF} [get_property $cell ref_name]]} {
      lappend sinks [get_full_name $pin]
    } else {
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend sinks {*}[sinks_below [get_nets -of_objects $output]]
      }
    }
  }
  dict set ::clock_leaf_sinks $name $sinks
  return $sinks
}
set ::clock_leaf_sinks {}

estimate_parasitics -placement

# trunk ends and their latest registers
set end_latest {}
set arrival {}
foreach cell [get_cells clock_trunk_*] {
  set name [get_name $cell]
  if {[regexp {_(root|west|east|column[0-9]+)$} $name]} {
    continue
  }
  set latest -1e9
  foreach pin [sinks_below [get_nets ${name}_clock]] {
    dict set arrival $pin [rise_arrival [get_pins $pin]]
    set latest [expr {max($latest, [dict get $arrival $pin])}]
  }
  dict set end_latest $name $latest
}
if {![dict size $end_latest]} {
  error "clock leaves: no trunk end found"
}

# builder's buffers by level, each with its trunk end
# A buffer's level is 0 when it drives no other buffer of the builder, and one more than the highest below it.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^BUFx} [[$inst getMaster] getName]] && [string match clkbuf* [$inst getName]]} {
    dict set tree_buffers [$inst getName] $inst
  }
}
proc buffer_level {name} {
  if {[dict exists $::clock_leaf_levels $name]} {
    return [dict get $::clock_leaf_levels $name]
  }
  set level 0
  foreach pin [sinks_or_buffers [get_nets -of_objects [get_pins $name/Y]]] {
    set level [expr {max($level, [buffer_level $pin] + 1)}]
  }
  dict set ::clock_leaf_levels $name $level
  return $level
}
# builder's buffers directly below a net, through clock gates
proc sinks_or_buffers {net} {
  set buffers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_name $cell]
    if {[dict exists $::clock_leaf_buffers $name]} {
      lappend buffers $name
    } elseif {[string match ICG* [get_property $cell ref_name]]} {
      lappend buffers {*}[sinks_or_buffers [get_nets -of_objects [get_pins $name/GCLK]]]
    }
  }
  return $buffers
}
proc trunk_end {name} {
  set inst [$::clock_leaf_block findInst $name]
  while {1} {
    set driver [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::clock_leaf_ends [$inst getName]]} {
      return [$inst getName]
    }
  }
}
set ::clock_leaf_block $block
set ::clock_leaf_buffers $tree_buffers
set ::clock_leaf_levels {}
set ::clock_leaf_ends $end_latest
set levels {}
dict for {name inst} $tree_buffers {
  dict lappend levels [buffer_level $name] $name
}

# sizing
set resized 0
set area_before 0.0
set area_after 0.0
foreach level [lsort -integer [dict keys $levels]] {
  foreach name [dict get $levels $level] {
    set inst [dict get $tree_buffers $name]
    set master [[$inst getMaster] getName]
    set area_before [expr {$area_before + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set end [trunk_end $name]
    set sinks [sinks_below [get_nets -of_objects [get_pins $name/Y]]]
    if {$end eq "" || ![llength $sinks]} {
      set area_after [expr {$area_after + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      continue
    }
    set latest_below [tcl::mathfunc::max {*}[lmap pin $sinks {dict get $arrival $pin}]]
    set room [expr {max([dict get $end_latest $end] - $latest_below, $tolerance)}]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
    set before [lmap pin $loads {rise_arrival $pin}]

    # The registers below move by the latest change at the buffer's own loads.
    set candidates {}
    regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> size vt
    foreach smaller [lrange $leaf_sizes 0 [expr {[lsearch $leaf_sizes $size] - 1}]] {
      lappend candidates ${smaller}_ASAP7_75t_$vt
    }
    set best $master
    set best_shift 0.0
    foreach candidate [lreverse $candidates] {
      $inst swapMaster [$db findMaster $candidate]
      set shift [tcl::mathfunc::max {*}[lmap pin $loads old $before {expr {[rise_arrival $pin] - $old}}]]
      if {$shift <= $room && [worst_slew $loads] <= $slew_aim} {
        set best $candidate
        set best_shift $shift
      }
    }
    $inst swapMaster [$db findMaster $best]
    regexp {^(BUFx[0-9]+f?)_} $best -> size
    foreach slower [lrange $slower_vts [expr {[lsearch $slower_vts $vt] + 1}] end] {
      set candidate ${size}_ASAP7_75t_$slower
      if {[$db findMaster $candidate] eq "NULL"} {
        break
      }
      $inst swapMaster [$db findMaster $candidate]
      set shift [tcl::mathfunc::max {*}[lmap pin $loads old $before {expr {[rise_arrival $pin] - $old}}]]
      if {$shift > $room || [worst_slew $loads] > $slew_aim} {
        break
      }
      set best $candidate
      set best_shift $shift
    }
    $inst swapMaster [$db findMaster $best]
    if {$best ne $master} {
      incr resized
      foreach pin $sinks {
        dict set arrival $pin [expr {[dict get $arrival $pin] + $best_shift}]
      }
    }
    set area_after [expr {$area_after + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
puts [format "clock leaves: %d of %d tree buffers made smaller or slower, %d levels, buffer area %.0f -> %.0f um2" \
  $resized [dict size $tree_buffers] [dict size $levels] [expr {$area_before / $dbu / $dbu}] \
  [expr {$area_after / $dbu / $dbu}]]

source $::env(GRADE_SCRIPTS)/clock_finish.tcl
