# Functional ECO on the routed layout: changed cones out, the new netlist's cones in

read_db $::env(START_ODB)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

# The database escapes the brackets of hierarchical names and the netlists do not, so names are looked up plain.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc find_inst {name} {
  global instances
  if {![dict exists $instances $name]} {
    error "eco: no instance $name in the layout"
  }
  return [dict get $instances $name]
}

# Nets whose pins change lose their wires here, so that routing takes them up again.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

remove_fillers


# nets of the patch
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  # An input's own cell at its pin stays the port's only load.
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

set tie_count 0
set inverter_count 0
proc patch_net {token} {
  global block prefix tie_count db
  set kind [string index $token 0]
  set name [string range $token 2 end]
  switch $kind {
    n {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    b {
      set slash [string last / $name]
      set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}[string map {[ _ ] _ . _ $ _ / _} $name]]
        $iterm connect $net
      }
      touch $net
      return $net
    }
    p {
      set net [port_net $name]
      touch $net
      return $net
    }
    i {
      # the complement of a net of the layout
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] ${prefix}inv[incr ::inverter_count]]
      [$inverter findITerm A] connect [patch_net b:$name]
      set net [odb::dbNet_create $block ${prefix}inv${::inverter_count}_net]
      [$inverter findITerm Y] connect $net
      return $net
    }
    c {
      # one tie cell a pin, placed with its load
      set master [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master ${prefix}tie[incr tie_count]]
      set net [odb::dbNet_create $block ${prefix}tie${tie_count}_net]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "eco: cannot read the net $token"
}

# new registers as scan flops
# Their clock pins go on the gate's own net for now, and the clock and scan stage moves them to a leaf of the
# tree and joins their scan pins to a chain. Hung on the scan enable meanwhile, as after the flow's swap, the
# scan pins had the placement stage's repair buffer the scan enable's port net (trial t5).
set scan_en [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach register $eco_registers {
  lassign $register name master_name clock
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFH\1} twin_name]} {
    error "eco: $name is a $master_name, which has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster $twin_name] [string map {[ \\[ ] \\]} $name]]
  dict set instances $name $flop
  if {$clock eq "clk"} {
    set clock_net [[[find_inst clk_input_buffer] findITerm Y] getNet]
  } else {
    set clock_net [[[find_inst $clock] findITerm GCLK] getNet]
  }
  [$flop findITerm CLK] connect $clock_net
  lappend new_flops $flop
}

# new cone cells
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set instances $name $inst
  foreach {pin token} $pins {
    [$inst findITerm $pin] connect [patch_net $token]
  }
  lappend new_cells $inst
}

# endpoints on their new cones
# The new cones are in place first, so that the sweep below keeps the nets of the layout that they reuse.
set swept_nets {}
foreach hookup $eco_hookups {
  lassign $hookup name pin token
  set iterm [[find_inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    $iterm disconnect
    lappend swept_nets $net
  }
  $iterm connect [patch_net $token]
}

# sweep
# A logic cell without loads goes, and so may its drivers after it. Flops, clock gates, register files and the
# clock tree stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|TAPCELL)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[$net getSigType] eq "CLOCK"} {
        return 0
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 0
        }
      }
      if {[llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set destroyed [dict create]
while {[llength $swept_nets]} {
  set net [lindex $swept_nets end]
  set swept_nets [lrange $swept_nets 0 end-1]
  if {[dict exists $destroyed $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![removable $driver]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend inputs $input
    }
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  dict unset instances [string map {\\ {}} [$driver getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      dict unset touched [$output getName]
      dict set destroyed $output 1
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    touch $input
    lappend swept_nets $input
  }
}
puts "eco: [llength $removed] cells of the old cones removed"

# registers whose flop kind changed take the new netlist's name, so that the layout pairs with it by name
foreach rename $eco_renames {
  lassign $rename old_name new_name
  [find_inst $old_name] rename [string map {[ \\[ ] \\]} $new_name]
}

# start places
# Each new cell starts at the mean of the cells it connects to, new ones included, found in rounds from the
# placed ones outwards. Clock and scan nets do not pull, nor nets with more pins than the limit: a net that all
# banks' new cones share, such as the reset, pulled a bank's cells to the middle of the die, 130 um from the
# bank, and setup missed by 110 ps there (trial e3).
set wide_limit 16
set movable [concat $new_flops $new_cells]
foreach inst [$block getInsts] {
  if {[regexp "^${prefix}(tie|inv)\[0-9\]" [$inst getName]]} {
    lappend movable $inst
  }
}
set position [dict create]
proc pin_position {iterm} {
  global position
  set inst [$iterm getInst]
  if {[dict exists $position $inst]} {
    return [dict get $position $inst]
  }
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}
proc pulls {net} {
  global scan_en wide_limit
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && $net ne $scan_en \
    && [llength [$net getITerms]] <= $wide_limit}
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $movable {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![pulls $net]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set xy [pin_position $other]
        if {[llength $xy]} {
          incr x_sum [lindex $xy 0]
          incr y_sum [lindex $xy 1]
          incr count
        }
      }
    }
    if {$count} {
      dict set next $inst [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    } elseif {[dict exists $position $inst]} {
      dict set next $inst [dict get $position $inst]
    }
  }
  set position $next
}
# A cell that only wide nets reach starts at the mean of their drivers.
foreach inst $movable {
  if {[dict exists $position $inst]} {
    continue
  }
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_en} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [$other getInst] ne $inst} {
        set xy [pin_position $other]
        if {[llength $xy]} {
          incr x_sum [lindex $xy 0]
          incr y_sum [lindex $xy 1]
          incr count
        }
      }
    }
  }
  if {$count} {
    dict set position $inst [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  }
}

# nearest branch
# A new input on a net that release 1.0 buffered takes the branch of that buffer tree whose driver lies nearest,
# so that no new wire runs back to the tree's root or to another bank's branch. Hold buffers lead no branch.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set tree_of [dict create]
proc tree_nets {net} {
  global tree_of
  set root $net
  while 1 {
    set driver [driver_iterm $root]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  if {[dict exists $tree_of $root]} {
    return [dict get $tree_of $root]
  }
  set nets [list $root]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && [$inst isPlaced]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  dict set tree_of $root $nets
  return $nets
}
set moved_inputs 0
foreach inst $movable {
  if {![dict exists $position $inst]} {
    continue
  }
  lassign [dict get $position $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} \
        || $net eq $scan_en || [llength [$net getBTerms]]} {
      continue
    }
    set nets [tree_nets $net]
    if {[llength $nets] < 2} {
      continue
    }
    set best $net
    set best_distance Inf
    foreach candidate $nets {
      set driver [driver_iterm $candidate]
      if {$driver eq "NULL" || [llength [$candidate getBTerms]]} {
        continue
      }
      set xy [pin_position $driver]
      if {![llength $xy]} {
        continue
      }
      set far [expr {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y)}]
      if {$far < $best_distance} {
        set best $candidate
        set best_distance $far
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $best
      incr moved_inputs
    }
  }
}
puts "eco: $moved_inputs inputs of new cells moved to the nearest branch of a buffered net"

set unplaced 0
foreach inst $movable {
  if {![dict exists $position $inst]} {
    incr unplaced
    continue
  }
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
if {$unplaced} {
  error "eco: $unplaced new cells found no start place"
}

# what must hold
set open 0
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" && [$iterm isInputSignal] \
        && [[$iterm getMTerm] getName] ni {SI SE}} {
      incr open
    }
  }
}
if {$open} {
  error "eco: $open inputs of new cells are open"
}
global_connect

set report [open $::env(ECO_REPORT) w]
puts $report "removed [llength $removed]"
puts $report "added [llength $movable]"
puts $report "flops [llength $new_flops]"
puts $report "touched [dict size $touched]"
foreach name [lsort $removed] {
  puts $report "removed_cell $name"
}
close $report
puts "eco: [llength $new_flops] scan flops and [expr {[llength $movable] - [llength $new_flops]}] cells added,\
  [dict size $touched] nets touched"

write_db $::env(PATCH_ODB)
