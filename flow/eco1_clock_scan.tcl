# New flops on leaves of their own gated clock, and into a scan chain beside them

read_db $::env(PLACE_ODB)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc touch {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set flops {}
foreach register $eco_registers {
  lassign $register name master clock
  set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$flop eq "NULL"} {
    error "eco: the new flop $name is not in the layout"
  }
  lappend flops [list $flop $clock]
}

# leaves of a clock
# The tree below a gate, or below the clock pin for free flops, runs through buffers and inverters; a leaf is a
# net of it that clocks flops. Other gates and the register files' own buffers end the search.
proc leaves {start} {
  set found {}
  set nets [list $start]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_flops 1
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && ![string match *_clock_buffer* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    if {$clocks_flops} {
      lappend found $net
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The new flops still sit on the root of their clock from the patch, which keeps its wire.
foreach entry $flops {
  [[lindex $entry 0] findITerm CLK] disconnect
}

proc clock_root {clock} {
  global block
  if {$clock eq "clk"} {
    return [[[$block findInst clk_input_buffer] findITerm Y] getNet]
  }
  set gate [$block findInst [string map {[ \\[ ] \\]} $clock]]
  if {$gate eq "NULL"} {
    set gate [$block findInst $clock]
  }
  return [[$gate findITerm GCLK] getNet]
}

proc flop_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  return $count
}

proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [center $driver] driver_x driver_y
    set far [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$far < $best_distance} {
      set best $leaf
      set best_distance $far
    }
  }
  return [list $best $best_distance]
}

set by_clock [dict create]
foreach entry $flops {
  dict lappend by_clock [lindex $entry 1] [lindex $entry 0]
}

proc middle {insts} {
  set x_sum 0
  set y_sum 0
  foreach inst $insts {
    lassign [center $inst] x y
    incr x_sum $x
    incr y_sum $y
  }
  list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]
}

proc new_clock_cell {master name input x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]] connect $input
  [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

# copies of a gate
# A gate that gains more new flops than it had sinks would more than double the load of its leaves, and its new
# flops may lie far from it: the queue's 40 held line flops, 40 um from their gate, were clocked 100 ps late on
# leaf buffers of their own beside it (trial m2), and the gate's old sinks 10 ps late behind the longer wires.
# Such flops get copies of the gate instead, each for a group of no more flops than the gate's leaves have on
# average, with the gate's enable and test enable and named as the layout names its split gates. Each copy
# clocks its group directly, since copies of the gate's leaf buffer below them made one stage too many (trials
# m3 to m7). A feed buffer in the middle of the copies drives them from the net of the gate's own feed: a feed
# for each copy loaded the tree's buffer above with 10 fF of wire and made its other sinks, a filter register
# file among them, 11 ps later (trial m5), a feed the size of the gate's own took 55 ps into the copies' wires
# (trial m7), and one beside the tree's buffer left 60 ps of wire delay ahead of the copies (trial m10), so the
# feed is the kit's strongest buffer, BUFx24. The groups here follow the flops' start places by height, and the
# placement stage groups them again once they are legal and gives each eight copies a feed of their own.
set new_nets [dict create]
set leaf_moves {}
set copied_branches 0
dict for {clock clock_flops} $by_clock {
  set leaves [leaves [clock_root $clock]]
  if {![llength $leaves]} {
    error "eco: the clock $clock has no leaf that clocks flops"
  }
  set old_sinks 0
  foreach leaf $leaves {
    incr old_sinks [flop_sinks $leaf]
  }
  if {[llength $clock_flops] <= $old_sinks} {
    foreach flop $clock_flops {
      lassign [center $flop] x y
      lassign [nearest_leaf $leaves $x $y] best best_distance
      [$flop findITerm CLK] connect $best
      dict set new_nets [$best getName] $best
      lappend leaf_moves [expr {$best_distance / double($dbu)}]
    }
    continue
  }
  if {$clock eq "clk"} {
    error "eco: [llength $clock_flops] new flops on the free clock outnumber its sinks"
  }

  set gate [driver_of [clock_root $clock]]
  set feed [driver_of [[$gate findITerm CLK] getNet]]
  if {$feed eq "NULL" || ![regexp {^(BUF|HB)} [[$feed getMaster] getName]]} {
    error "eco: the clock of [$gate getName] comes from no buffer"
  }
  set feed_input [[$feed findITerm A] getNet]
  dict set new_nets [$feed_input getName] $feed_input
  set per_leaf [expr {max(1, int(ceil(double($old_sinks) / [llength $leaves])))}]
  set group_count [expr {int(ceil(double([llength $clock_flops]) / $per_leaf))}]
  regexp {_ASAP7_75t_[A-Z]+$} [[$feed getMaster] getName] suffix
  set feed_master [[ord::get_db] findMaster BUFx24$suffix]
  lassign [middle $clock_flops] x y
  incr copied_branches
  set feed_net [new_clock_cell $feed_master ${prefix}clock_feed$copied_branches $feed_input $x $y]
  set sorted [lmap pair [lsort -integer -index 1 [lmap flop $clock_flops {list $flop [lindex [center $flop] 1]}]] {
    lindex $pair 0
  }]
  set sizes {}
  for {set group 0} {$group < $group_count} {incr group} {
    set first [expr {$group * [llength $sorted] / $group_count}]
    set flops_here [lrange $sorted $first [expr {($group + 1) * [llength $sorted] / $group_count - 1}]]
    lappend sizes [llength $flops_here]
    lassign [middle $flops_here] x y
    set part 1
    while {[$block findInst [$gate getName]_part$part] ne "NULL"} {
      incr part
    }
    set copy_net [new_clock_cell [$gate getMaster] [$gate getName]_part$part $feed_net $x $y]
    set copy [$block findInst [$gate getName]_part$part]
    # The copy keeps the layout's name for a split gate, so a property marks it as new for the later stages.
    odb::dbBoolProperty_create $copy eco_added 1
    foreach pin {ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      [$copy findITerm $pin] connect $net
      dict set new_nets [$net getName] $net
    }
    foreach flop $flops_here {
      [$flop findITerm CLK] connect $copy_net
      lassign [center $flop] flop_x flop_y
      lappend leaf_moves [expr {(abs($flop_x - $x) + abs($flop_y - $y)) / double($dbu)}]
    }
  }
  puts "eco: [llength $clock_flops] new flops of $clock on $group_count copies of the gate for\
    [join $sizes {, }] flops, fed by a [$feed_master getName] for its [[$feed getMaster] getName]"
}
dict for {name net} $new_nets {
  touch $net
}
if {$copied_branches} {
  global_connect
}
set leaf_moves [lsort -real $leaf_moves]
puts [format "eco: %d new flops on %d old clock nets and below %d feeds of copied gates, %.1f um from the leaf's buffer on\
  average, %.1f at most" [llength $flops] [dict size $new_nets] $copied_branches \
  [expr {[tcl::mathop::+ {*}$leaf_moves] / [llength $leaf_moves]}] [lindex $leaf_moves end]]

# chains
# Each chain is traced from its scan input through the scan flops' SI pins, across the port cell, hold buffers and
# the inverter pairs of repair on the way.
proc next_on_chain {net} {
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {!$inverted && [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  return NULL
}

set scan_en [[$block findBTerm scan_en] getNet]
set chain_of [dict create]
set successor [dict create]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set si [next_on_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set previous ""
  while {$si ne "NULL"} {
    set flop [$si getInst]
    if {[dict exists $chain_of $flop]} {
      error "eco: chain $chain runs into [$flop getName] twice"
    }
    dict set chain_of $flop $chain
    if {$previous ne ""} {
      dict set successor $previous $si
    }
    set previous $flop
    incr length
    set si [next_on_chain [[$flop findITerm QN] getNet]]
  }
  lappend lengths $length
}
puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops before the ECO"

# insertion
# Each new flop follows the nearest chain flop that has a successor, in a chain that has taken fewer than its
# share of new flops. The successor's scan input moves to the new flop's output, and hold buffers that served
# the old hop alone go.
set share [expr {([llength $flops] + 15) / 16}]
set added [lrepeat 16 0]
set dropped 0
foreach entry $flops {
  lassign $entry flop clock
  set best ""
  set best_distance Inf
  dict for {candidate next_si} $successor {
    if {[lindex $added [dict get $chain_of $candidate]] >= $share} {
      continue
    }
    set far [distance $flop $candidate]
    if {$far < $best_distance} {
      set best $candidate
      set best_distance $far
    }
  }
  set chain [dict get $chain_of $best]
  set next_si [dict get $successor $best]
  set old_net [$next_si getNet]

  foreach pin {SI SE} {
    [$flop findITerm $pin] disconnect
  }
  [$flop findITerm SI] connect [[$best findITerm QN] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  $next_si disconnect
  $next_si connect [[$flop findITerm QN] getNet]
  foreach pin {SI SE} {
    touch [[$flop findITerm $pin] getNet]
  }
  touch [[$flop findITerm QN] getNet]

  set net $old_net
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    set driver [driver_of $net]
    if {[llength $loads] || $driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      touch $net
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }

  dict set successor $best [$flop findITerm SI]
  dict set successor $flop $next_si
  dict set chain_of $flop $chain
  lset added $chain [expr {[lindex $added $chain] + 1}]
}
puts "eco: new flops a chain: $added, $dropped buffers of old hops removed"

# balance and leftovers
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set si [next_on_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while {$si ne "NULL"} {
    incr length
    set si [next_on_chain [[[$si getInst] findITerm QN] getNet]]
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "eco: 16 chains of $shortest to $longest flops"
if {$longest > 1.1 * $shortest} {
  error "eco: chains differ by more than 10%"
}
set left [llength [lsearch -all [lmap iterm [$scan_en getITerms] {[$iterm getMTerm] getName}] SI]]
if {$left} {
  error "eco: $left scan inputs still on the scan enable"
}

write_db $::env(CLOCK_ODB)
