# New flops on the nearest leaf of their own gated clock, and into a scan chain beside them

read_db $::env(PLACE_ODB)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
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
set leaf_cache [dict create]
set new_nets [dict create]
set leaf_moves {}
foreach entry $flops {
  lassign $entry flop clock
  if {![dict exists $leaf_cache $clock]} {
    if {$clock eq "clk"} {
      set root [[[$block findInst clk_input_buffer] findITerm Y] getNet]
    } else {
      set gate [$block findInst [string map {[ \\[ ] \\]} $clock]]
      if {$gate eq "NULL"} {
        set gate [$block findInst $clock]
      }
      set root [[$gate findITerm GCLK] getNet]
    }
    dict set leaf_cache $clock [leaves $root]
    if {![llength [dict get $leaf_cache $clock]]} {
      error "eco: the clock $clock has no leaf that clocks flops"
    }
  }
  set clock_pin [$flop findITerm CLK]
  set best ""
  set best_distance Inf
  foreach leaf [dict get $leaf_cache $clock] {
    set driver [driver_of $leaf]
    set far [expr {$driver eq "NULL" ? Inf : [distance $flop $driver]}]
    if {$far < $best_distance} {
      set best $leaf
      set best_distance $far
    }
  }
  $clock_pin connect $best
  dict set new_nets [$best getName] $best
  lappend leaf_moves [expr {$best_distance / double($dbu)}]
}
dict for {name net} $new_nets {
  touch $net
}
set leaf_moves [lsort -real $leaf_moves]
puts [format "eco: %d new flops on %d clock leaves, %.1f um from the leaf's buffer on average, %.1f at most" \
  [llength $flops] [dict size $new_nets] [expr {[tcl::mathop::+ {*}$leaf_moves] / [llength $leaf_moves]}] \
  [lindex $leaf_moves end]]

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
