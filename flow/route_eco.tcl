# After detailed routing: buffers on bare outputs, delay cells taken back off input paths

# Hold repair runs on estimated wires, twice (after the tree and at global route), and on the input ports it
# bought up to three times the delay that the routed wires need at the fast corner: 142 ps where 49 were
# wanted on a training input in run p12, which cost 330 ps of its setup at the slow corner. Here, with
# extracted wires, each input port's own chain of delay cells is shortened, longest cell first, while
# fast-corner hold keeps its margin. Only chains whose slow-corner setup slack is under the limit are touched.
# Taking a cell out joins its two nets, whose new wire the prediction below does not see. On run p12 that took
# up to 9 ps of the predicted hold, so each chain keeps 10 ps over the flow's hold margin of 10 ps.
set hold_keep 20.0
set setup_limit 80.0

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc worst_end {pin delay corner} {
  lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0
}

# The port's net leads through single-load buffers to one register's data pin.
proc buffer_chain {port} {
  set chain {}
  set net [$port getNet]
  while {$net ne "NULL"} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] {}]
    if {[llength $loads] != 1} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list $chain $load]
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return {}
}

source [file dirname [info script]]/../tools/hooks/route_incremental.tcl
incremental_route_begin

# output ports without a buffer
# The scan chains are stitched after the ports were buffered, and a chain's last flop drives functional logic
# too, so a scan output whose port had no buffer from synthesis's constant met that logic directly (four in
# run p15). Each such port gets a buffer of its own beside its pin.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] \
      && [llength [$net getITerms]] == 1} {
    continue
  }
  set name [string map {[ _ ] _} [$port getName]]_buffer
  set port_net [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block $port_master $name]
  [$buffer findITerm A] connect $net
  $port disconnect
  $port connect $port_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "route_eco: $port_buffers output ports given a buffer"
set removed {}
set resized 0
set chains 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] eq "CLOCK" || [$port getName] in {clk scan_en}} {
    continue
  }
  set found [buffer_chain $port]
  if {![llength $found]} {
    continue
  }
  lassign $found chain end_iterm
  set delay_cells [lsearch -all -inline -glob [lmap inst $chain {$inst getName}] hold*]
  if {![llength $delay_cells]} {
    continue
  }
  set end_pin [get_pins [string map {\\ {}} [[$end_iterm getInst] getName]]/[[$end_iterm getMTerm] getName]]
  set setup_end [worst_end $end_pin max slow]
  if {$setup_end eq "" || [get_property $setup_end slack] >= $setup_limit} {
    continue
  }
  set hold_end [worst_end $end_pin min fast]
  set hold_slack [get_property $hold_end slack]
  incr chains

  # each cell's own delay on the fast corner's hold path
  set arrivals {}
  foreach point [get_property $hold_end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set cells {}
  foreach name $delay_cells {
    set plain [string map {\\ {}} $name]
    if {![dict exists $arrivals $plain/A] || ![dict exists $arrivals $plain/Y]} {
      error "route_eco: $plain is not on the hold path of [get_full_name $end_pin]"
    }
    lappend cells [list $name [expr {[dict get $arrivals $plain/Y] - [dict get $arrivals $plain/A]}]]
  }
  set kept {}
  foreach cell [lsort -real -decreasing -index 1 $cells] {
    lassign $cell name cell_delay
    if {$hold_slack - $cell_delay >= $hold_keep} {
      remove_buffers [get_cells [string map {\\ {}} $name]]
      set hold_slack [expr {$hold_slack - $cell_delay}]
      lappend removed $name
    } else {
      lappend kept $name
    }
  }

  # A cell that must stay steps down to a smaller delay cell while hold keeps its margin, since an HB4 gives
  # up to 210 ps at the slow corner for 47 at the fast one.
  foreach name $kept {
    set cell [get_cells [string map {\\ {}} $name]]
    set master [get_property $cell ref_name]
    if {![regexp {^HB([0-9])xp67(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
      continue
    }
    for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
      replace_cell $cell HB${smaller}xp67$suffix
      if {[get_property [worst_end $end_pin min fast] slack] < $hold_keep} {
        replace_cell $cell $master
        break
      }
      set master HB${smaller}xp67$suffix
      incr resized
    }
  }
}
puts "route_eco: [llength $removed] delay cells taken off $chains input paths, $resized steps down in size"

# reroute the touched nets
puts "route_eco: [incremental_route_finish $::env(RCX_RULES)]"
