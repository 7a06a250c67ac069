# Legal places and drive for the new cells, with every cell of release 1.0 locked

source $::env(FLOW_SCRIPTS)/eco1_load.tcl
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

set new_names [lmap register $eco_registers {string map {[ \\[ ] \\]} [lindex $register 0]}]
set new_cells {}
set locked [dict create]
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]] || [$inst getName] in $new_names \
      || [odb::dbBoolProperty_find $inst eco_added] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend new_cells [list [$inst getName] $x $y]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] [[$inst getMaster] getName]
  }
}
puts "eco: [llength $new_cells] new cells to place, [dict size $locked] cells locked"

# The new cells of a bank gather where their cones meet, beside the register files' pins, and trial t2 routed
# with over 400 violations left there. Padding spreads them over more rows.
set padding $::env(ECO_PADDING)
set_placement_padding -instances [get_cells [lmap entry $new_cells {string map {\\ {}} [lindex $entry 0]}]] \
  -left $padding -right $padding
detailed_placement

# copied clock gates
# Legalization can move new flops far from their start places where the rows beside their cones are full: the
# queue's held line flops went 35 um west, and the clock cells that the clock stage had grouped and placed by
# the start places then drove up to 26 fF of wire and clocked flops 90 ps late (trials m3 and m4). So the flops
# below each feed buffer's gate copies are grouped again by their legal places, with more copies where a group
# would hold more flops than the clock stage gave a copy (a flop far from the others makes a group of its own),
# each copy goes to the middle of its group and takes a size for its load, and the feeds go to the middle of
# their copies.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet
}

# Groups of places around k centres, which start at the lowest place and then each at the place farthest from
# the centres so far, and move to the mean of their group for a few rounds.
proc clusters {insts k} {
  set items [lsort -integer -index 2 [lmap inst $insts {concat [list $inst] [center $inst]}]]
  set centres [list [lrange [lindex $items 0] 1 2]]
  while {[llength $centres] < $k} {
    set farthest ""
    set farthest_distance -1
    foreach item $items {
      lassign $item inst x y
      set near Inf
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set near [expr {min($near, hypot($x - $centre_x, $y - $centre_y))}]
      }
      if {$near > $farthest_distance} {
        set farthest [list $x $y]
        set farthest_distance $near
      }
    }
    lappend centres $farthest
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $k {}]
    foreach item $items {
      lassign $item inst x y
      set best 0
      set best_distance Inf
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] centre_x centre_y
        set far [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$far < $best_distance} {
          set best $i
          set best_distance $far
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $item]]
    }
    for {set i 0} {$i < $k} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group]} {
        lset centres $i [list [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}] \
          [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]]
      }
    }
  }
  return [lmap group $groups {lmap item $group {lindex $item 0}}]
}

# A copy drives its flops without a leaf buffer, and an ICGx1 took 100 ps into one flop 10 um away (trial m9),
# so the copies start two sizes above the clock stage's gates, which drive leaf buffers.
set gate_sizes {{4 ICGx2} {8 ICGx3} {16 ICGx4} {100000 ICGx5}}
set regrouped {}
set feed_count 0
foreach feed [$block getInsts] {
  if {![string match ${prefix}clock_feed* [$feed getName]]} {
    continue
  }
  set copies {}
  set copy_flops {}
  foreach iterm [[output_net $feed] getITerms] {
    if {[$iterm isInputSignal]} {
      set copy [$iterm getInst]
      lappend copies $copy
      foreach flop_iterm [[output_net $copy] getITerms] {
        if {[$flop_iterm isInputSignal]} {
          lappend copy_flops [$flop_iterm getInst]
        }
      }
    }
  }
  set most_flops [expr {int(ceil(double([llength $copy_flops]) / [llength $copies]))}]
  set count [llength $copies]
  set groups [clusters $copy_flops $count]
  while {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $most_flops} {
    set groups [clusters $copy_flops [incr count]]
  }
  set groups [lsearch -all -inline -not $groups {}]
  set model [lindex $copies 0]
  set base [regsub {_part[0-9]+$} [$model getName] {}]
  while {[llength $copies] < [llength $groups]} {
    set part 1
    while {[$block findInst ${base}_part$part] ne "NULL"} {
      incr part
    }
    set copy [odb::dbInst_create $block [$model getMaster] ${base}_part$part]
    odb::dbBoolProperty_create $copy eco_added 1
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$model findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${base}_part${part}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    $copy setLocation {*}[$model getLocation]
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
  foreach copy $copies group $groups {
    if {![llength $group]} {
      error "eco: a copy of a gate below [$feed getName] is left without flops"
    }
    foreach flop $group {
      set clock_pin [$flop findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [output_net $copy]
    }
    foreach size $gate_sizes {
      lassign $size most cell
      if {[llength $group] <= $most} {
        break
      }
    }
    regexp {_ASAP7_75t_[A-Z]+$} [[$copy getMaster] getName] suffix
    $copy swapMaster [[ord::get_db] findMaster $cell$suffix]
    set group_x 0
    set group_y 0
    foreach flop $group {
      lassign [center $flop] x y
      incr group_x $x
      incr group_y $y
    }
    set x [expr {$group_x / [llength $group]}]
    set y [expr {$group_y / [llength $group]}]
    set master [$copy getMaster]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    lappend regrouped "[llength $group] on $cell"
  }

  # Up to eight copies a feed: one feed for 16 copies spread over 40 by 70 um drove 69 fF and clocked their
  # flops 5 to 10 ps too late (trials m11 and m12). The other feeds copy the first on the same input net.
  set feed_groups [clusters $copies [expr {int(ceil([llength $copies] / 8.0))}]]
  set feed_groups [lsearch -all -inline -not $feed_groups {}]
  set feeds [list $feed]
  while {[llength $feeds] < [llength $feed_groups]} {
    set name ${prefix}clock_feed[incr feed_count]
    while {[$block findInst $name] ne "NULL"} {
      set name ${prefix}clock_feed[incr feed_count]
    }
    set extra [odb::dbInst_create $block [$feed getMaster] $name]
    [$extra findITerm A] connect [[$feed findITerm A] getNet]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$extra findITerm Y] connect $net
    $extra setLocation {*}[$feed getLocation]
    $extra setPlacementStatus PLACED
    lappend feeds $extra
  }
  foreach this_feed $feeds group $feed_groups {
    set x_sum 0
    set y_sum 0
    foreach copy $group {
      set clock_pin [$copy findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [output_net $this_feed]
      lassign [center $copy] x y
      incr x_sum $x
      incr y_sum $y
    }
    set master [$this_feed getMaster]
    $this_feed setLocation [expr {$x_sum / [llength $group] - [$master getWidth] / 2}] \
      [expr {$y_sum / [llength $group] - [$master getHeight] / 2}]
  }
  lappend regrouped "[llength $feeds] feeds"
}
if {[llength $regrouped]} {
  global_connect
  detailed_placement
  puts "eco: new flops of copied clock gates grouped again by their legal places: [join $regrouped {, }]"
}

# drive
# The new cones load nets of the layout whose own loads sit behind buffers, at the tree's root (trial t3: one
# NOR2 with 362 loads and 3.4 ns of slew), so slew, capacitance and fanout are repaired on estimated wires before
# routing. A cell of release 1.0 that repair resizes may move, as the new ones.
# Cells of release 1.0 stay locked while repair runs: freed, repair on estimated wires resized 16,655 of them
# and removed 783 (trial t6).
estimate_parasitics -placement
repair_design

# setup
# The new cones come from synthesis before any repair, 2 ns short of the clock on ideal wires as release 1.0's
# netlist was, and repair after routing alone left them 860 ps short (trial t5), so setup is repaired here on
# estimated wires as the flow does after placement. Hold waits for the routed wires.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set resized 0
set gone 0
dict for {name master} $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict unset locked $name
    incr gone
  } elseif {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    dict unset locked $name
    incr resized
  }
}
puts "eco: $resized cells of release 1.0 resized and $gone removed by repair"
detailed_placement

# The locked cells go back to PLACED, so that later steps see the design as the flow left it.
dict for {name master} $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose

set moves {}
foreach entry $new_cells {
  lassign $entry name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] new_x new_y
  lappend moves [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
}
set moves [lsort -real $moves]
puts [format "eco: new cells moved %.1f um on average, %.1f um at most from their start places" \
  [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [lindex $moves end]]

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(PLACE_ODB)
