# Pins by edge: core side west, L2 side east, clock, reset and scan south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Bits of one port, lowest first.
proc port_bits {block name} {
  set prefix "$name\["
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[string first $prefix $bterm_name] == 0} {
      lappend bits [list [string range $bterm_name [string length $prefix] end-1] $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# One lane of a training bus, which holds its lanes side by side.
proc lane_bits {block name lane} {
  set bits [port_bits $block $name]
  set width [expr {[llength $bits] / 4}]
  return [lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
}

# Spreads pins evenly over a stretch of one edge, in the order given.
proc spread_pins {pins layer fixed from to vertical} {
  set count [llength $pins]
  set pitch [expr {($to - $from) / double($count)}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    if {$vertical} {
      place_pin -pin_name $pin -layer $layer -location [list $fixed $along] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $along $fixed] -force_to_die_boundary
    }
    incr index
  }
}

# west: lanes 0 and 1, squash and retire, lanes 2 and 3, north to south
set west {}
foreach lane {0 1 2 3} {
  if {$lane == 2} {
    foreach name {squash_valid squash_epoch retire_valid retire_epoch} {
      lappend west {*}[port_bits $block $name]
    }
  }
  foreach name {train_valid train_paddr train_pc_hash train_epoch train_type} {
    lappend west {*}[lane_bits $block $name $lane]
  }
}
spread_pins [lreverse $west] M4 0 $core_bottom $core_top 1

# east: L2 request channel to the north, configuration channel to the south
set east {}
foreach name {l2req_valid l2req_ready l2req_line l2req_epoch cfg_in_valid cfg_in_ready cfg_in_data cfg_out_valid cfg_out_ready cfg_out_data} {
  lappend east {*}[port_bits $block $name]
}
spread_pins [lreverse $east] M4 $die_width $core_bottom $core_top 1

# south: clock in the middle, with reset, scan enable and the chains' ends round it
set scan_in [port_bits $block scan_in]
set scan_out [port_bits $block scan_out]
set chains [llength $scan_in]
set south {}
for {set chain 0} {$chain < $chains / 2} {incr chain} {
  lappend south [lindex $scan_in $chain] [lindex $scan_out $chain]
}
lappend south rst_n clk scan_en
for {set chain [expr {$chains / 2}]} {$chain < $chains} {incr chain} {
  lappend south [lindex $scan_in $chain] [lindex $scan_out $chain]
}
set pitch 2.0
set centre [expr {$die_width / 2}]
set clock_index [lsearch $south clk]
set from [expr {$centre - ($clock_index + 0.5) * $pitch}]
spread_pins $south M5 0 $from [expr {$from + [llength $south] * $pitch}] 0

# every signal port placed
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "pins: port [$bterm getName] has no place on an edge"
  }
}
