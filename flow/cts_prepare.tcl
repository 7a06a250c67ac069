# Before the clock tree

set block [ord::get_db_block]

# ingress lane gates split by place
# Each lane gate clocks the 85 registers of one training lane, spread along the west edge. The tree builder gave
# each a subtree of two inverter levels, which arrived 24 ps after the tree's mean at the fast corner although
# balanced at the slow one, so these inputs needed up to 44 ps of hold delay (run p8). Each gate becomes three
# gates with the same inputs, one for each third of its registers by height, so that each gets a single level.
set lane_gates {}
foreach inst [$block getInsts] {
  if {[string match {u_ingress.g_lane*u_gate.u_icg} [string map {\\ {}} [$inst getName]]]} {
    lappend lane_gates $inst
  }
}
if {[llength $lane_gates] != 4} {
  error "clock: [llength $lane_gates] ingress lane gates found, 4 expected"
}
set parts 3
foreach gate $lane_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $iterm $x $y]
    }
  }
  set registers [lsort -integer -index 2 $registers]
  set count [llength $registers]
  for {set part 1} {$part < $parts} {incr part} {
    set name [$gate getName]_part$part
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set group [lrange $registers [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set x_sum 0
    set y_sum 0
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $net
      incr x_sum $x
      incr y_sum $y
    }
    $clone setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $clone setPlacementStatus PLACED
  }
}
puts "clock: [llength $lane_gates] ingress lane gates split into $parts each"

# clock gates by load
# Each gate takes the smallest size whose drive suits the registers behind it, so that its own delay, which
# counts in its branch, stays short.
set gate_sizes {{8 ICGx1} {16 ICGx2} {32 ICGx3} {64 ICGx4} {100000 ICGx5}}
set resized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^ICGx[0-9p]+(DC)?(_ASAP7_75t_[A-Z]+)$} $master_name -> dc suffix]} {
    continue
  }
  set load [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  foreach size $gate_sizes {
    lassign $size most cell
    if {$load <= $most} {
      break
    }
  }
  set wanted [[ord::get_db] findMaster $cell$suffix]
  if {[$wanted getName] ne $master_name} {
    $inst swapMaster $wanted
    incr resized
  }
}
puts "clock: $resized clock gates resized to their load"

# macro clock buffers
# Each register file gets a clock buffer of its own beside its clock pins, so that the tree reaches it as one
# more branch of the register tree and balances it with the flops. Hanging them on register leaves after the
# tree instead (run p7) loaded one leaf with 288 fF and 614 ps of slew.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    continue
  }
  set clock_net [[lindex $pins 0] getNet]
  set name [$inst getName]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set box [$inst getBBox]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $halo - [$buffer_master getWidth] : [$box xMax] + $halo}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
set_dont_touch [get_cells *_clock_buffer]
puts "clock: $count register files behind clock buffers of their own"
