# Clock trunk from the clock pin to the bank channels, the east end and the west strip

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc trunk_buffer {block name master x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock port
set clock_port [$block findBTerm [get_name [lindex [get_property [get_clocks clk] sources] 0]]]
set root_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# macros by bank
set banks {}
set east_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^g_bank\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> bank]} {
    dict lappend banks $bank [$inst getBBox]
  } else {
    lappend east_macros [$inst getBBox]
  }
}
if {[dict size $banks] == 0 || ![llength $east_macros]} {
  error "clock trunk: [dict size $banks] banks and [llength $east_macros] east-end macros found"
}

# end points
# Each bank's channel lies in the gap between its table and its log, at half the table's height. The east end
# and the west strip span the core's height, so each gets two ends, one for each half.
set ends {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set west_edge [$core xMax]
dict for {bank boxes} $banks {
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  set west_box [lindex $boxes 0]
  set east_box [lindex $boxes end]
  set tall_box [expr {[$west_box dy] > [$east_box dy] ? $west_box : $east_box}]
  set west_edge [expr {min($west_edge, [$west_box xMin])}]
  set x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0}]
  set y [expr {([$tall_box yMin] + [$tall_box yMax]) / 2.0}]
  dict set ends bank$bank [list $x $y]
}
set east_x [expr {([tcl::mathfunc::min {*}[lmap box $east_macros {$box xMin}]] + [$core xMax]) / 2.0}]
set west_x [expr {([$core xMin] + $west_edge) / 2.0}]
foreach half {0 1} {
  set y [expr {[$core yMin] + ($half + 0.5) * $core_height / 2.0}]
  dict set ends east$half [list $east_x $y]
  dict set ends west$half [list $west_x $y]
}

# register-file clock buffers
# Release 1.0's BUFx4f gives the two clock pins of a register file, 50 fF, a slew of about 150 ps at the slow
# corner. The grade gives them a BUFx12f, which also brings the register files' clock earlier. They are held
# untouched, so they are freed while they change and move to their ends.
set macro_buffers [get_cells *_clock_buffer]
unset_dont_touch $macro_buffers
foreach cell $macro_buffers {
  [$block findInst [get_name $cell]] swapMaster [$db findMaster BUFx12f_ASAP7_75t_R]
}

proc nearest_end {ends x y} {
  set nearest ""
  dict for {end place} $ends {
    lassign $place end_x end_y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $end
      set nearest_distance $distance
    }
  }
  return $nearest
}

# clock gates split by end
# A gate whose registers lie in reach of several ends got a deep branch: a lane gate with four of its registers
# in the middle of the block, or a counter gate 40 um from its registers at the east edge, took 120 to 130 ps
# behind the gate where most gates take 40 to 80, and their ends came out 30 ps late. So each gate keeps the
# registers of the end that holds most of them, and a copy with the same inputs, named as the lane gates'
# copies are, takes the registers of each other end that lie more than 20 um from them. Nearer ones stay with
# the gate, which saves some 120 copies of one or two registers each.
set gate_sizes {{8 ICGx1} {16 ICGx2} {32 ICGx3} {64 ICGx4} {100000 ICGx5}}
proc gate_size {gate sizes} {
  set load [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
  foreach size $sizes {
    lassign $size most cell
    if {$load <= $most} {
      break
    }
  }
  regexp {(_ASAP7_75t_[A-Z]+)$} [[$gate getMaster] getName] -> suffix
  $gate swapMaster [[ord::get_db] findMaster $cell$suffix]
}

set gate_ends {}
set copies 0
set copy_distance [expr {20 * $dbu}]
foreach gate [$block getInsts] {
  if {![string match ICGx* [[$gate getMaster] getName]]} {
    continue
  }
  set by_end {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [$iterm getAvgXY] found x y
      dict lappend by_end [nearest_end $ends $x $y] [list $iterm $x $y]
    }
  }
  set main_end [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $by_end] 0]
  dict set gate_ends [$gate getName] $main_end
  set main_members [dict get $by_end $main_end]
  set main_x [mean [lmap member $main_members {lindex $member 1}]]
  set main_y [mean [lmap member $main_members {lindex $member 2}]]
  set base [regsub {_part[0-9]+$} [$gate getName] {}]
  dict for {end members} $by_end {
    set x [mean [lmap member $members {lindex $member 1}]]
    set y [mean [lmap member $members {lindex $member 2}]]
    if {$end eq $main_end || abs($x - $main_x) + abs($y - $main_y) <= $copy_distance} {
      continue
    }
    set part 1
    while {[$block findInst ${base}_part$part] ne "NULL"} {
      incr part
    }
    set copy [odb::dbInst_create $block [$gate getMaster] ${base}_part$part]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${base}_part${part}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $net
    }
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    gate_size $copy $gate_sizes
    dict set gate_ends [$copy getName] $end
    incr copies
  }
  gate_size $gate $gate_sizes
}
puts "clock trunk: $copies clock gate copies for registers beyond their gate's end"

# sinks split among the ends by place
# A clock gate goes with its registers' end rather than its own place.
set groups {}
foreach iterm [$root_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set name [[$iterm getInst] getName]
  set end [expr {[dict exists $gate_ends $name] ? [dict get $gate_ends $name] : [nearest_end $ends $x $y]}]
  dict lappend groups $end [list $iterm $x $y]
}

# end buffers at the middle of their sinks
set end_master BUFx16f_ASAP7_75t_R
set end_buffers {}
dict for {end members} $groups {
  set x [mean [lmap member $members {lindex $member 1}]]
  set y [mean [lmap member $members {lindex $member 2}]]
  set buffer [trunk_buffer $block clock_trunk_$end $end_master $x $y]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect [output_net $buffer]
  }
  lassign [dict get $ends $end] seed_x
  dict lappend end_buffers [format %.0f $seed_x] $buffer
  puts [format "clock trunk: end %-7s %4d sinks, at %.1f %.1f um" $end [llength $members] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# columns
# The ends of one bank slot, or of the east end or the west strip, hang on one column buffer on the middle band.
set column_master BUFx12f_ASAP7_75t_R
set columns {}
foreach key [lsort -real [dict keys $end_buffers]] {
  set members [dict get $end_buffers $key]
  set column [trunk_buffer $block clock_trunk_column[llength $columns] $column_master $key $core_middle]
  foreach buffer $members {
    [$buffer findITerm A] connect [output_net $column]
  }
  lappend columns $column
}

# hubs and root
# The columns split into a west half and an east half, each behind a hub at their mean place.
set hub_master BUFx16f_ASAP7_75t_R
set half_count [expr {[llength $columns] / 2}]
set hubs {}
foreach side {west east} members [list [lrange $columns 0 $half_count-1] [lrange $columns $half_count end]] {
  set x [mean [lmap column $members {lindex [$column getLocation] 0}]]
  set hub [trunk_buffer $block clock_trunk_$side $hub_master $x $core_middle]
  foreach column $members {
    [$column findITerm A] connect [output_net $hub]
  }
  lappend hubs $hub
}
set root [trunk_buffer $block clock_trunk_root BUFx16f_ASAP7_75t_R $pin_x $core_middle]
foreach hub $hubs {
  [$hub findITerm A] connect [output_net $root]
}

# clock input buffer at the pin
set input_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] clk_input_buffer]
[$input_buffer findITerm A] connect $root_net
set input_net [odb::dbNet_create $block clk_input]
$input_net setSigType CLOCK
[$input_buffer findITerm Y] connect $input_net
[$root findITerm A] connect $input_net
$input_buffer setLocation [$pin_box xMin] [$core yMin]
$input_buffer setPlacementStatus PLACED

set trunk_cells [get_cells {clk_input_buffer clock_trunk_*}]
set_dont_touch [get_cells {*_clock_buffer clk_input_buffer clock_trunk_*}]
puts "clock trunk: [llength $trunk_cells] cells, [dict size $groups] ends, [llength $columns] columns"

# leaves
# The tree builder balances a net's sinks by the time behind them only once those branches stand, and nets
# named in one call are built each on its own. So the branches behind the clock gates are built first, and the
# flow's call then builds below the trunk's ends alone.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
set end_nets [lmap buffer [concat {*}[dict values $end_buffers]] {[output_net $buffer] getName}]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $end_nets]]
