# Spare cells for metal-only changes, then release 1.0's steps before repair

source $::env(POWER_TEST_TCL)

set block [ord::get_db_block]
set core [$block getCoreArea]

# one group of spares
# Common gates in drive strengths that a fix in the bank logic or the control path would use, two delay cells for
# the hold of a changed path into a register file, and one scan flop. Every input hangs on the group's tie cell,
# and the gates are held from repair, which would remove them.
set spare_gates {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 BUFx4f AOI22x1 OAI21x1 XOR2x1 HB2xp67 HB4xp67}
set clock_net [[$block findBTerm clk] getNet]
set scan_en [[$block findBTerm scan_en] getNet]

proc spare_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_group {block group x y gates clock_net scan_en} {
  set tie [spare_cell $block TIELOx1 spare_${group}_tie $x $y]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  set index 0
  foreach master $gates {
    set gate [spare_cell $block $master spare_${group}_[string tolower $master]_$index $x $y]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $gate setDoNotTouch 1
    incr index
  }

  # The spare flop hangs on the clock like any other and joins a scan chain, so that it is tested and balanced
  # with the rest. Its scan input waits on the scan enable for the stitch, as every flop's does, and the tree
  # builder stops on a held flop, so it stays free.
  set flop [spare_cell $block SDFHx1 spare_${group}_flop $x $y]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SI] connect $scan_en
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm QN] connect [odb::dbNet_create $block spare_${group}_out]
  $tie_net setDoNotTouch 1
}

# places
# Each bank channel at half the table macro's height, found as the clock trunk finds its ends; the middle band
# halfway between the north and south banks of each column; and the east end between its macros' keep-out and
# the edge.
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
  error "spares: [dict size $banks] banks and [llength $east_macros] east-end macros found"
}

set places {}
set columns {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach bank [lsort -integer [dict keys $banks]] {
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $banks $bank]]
  set west_box [lindex $boxes 0]
  set east_box [lindex $boxes end]
  set tall_box [expr {[$west_box dy] > [$east_box dy] ? $west_box : $east_box}]
  set x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0}]
  lappend places bank$bank $x [expr {([$tall_box yMin] + [$tall_box yMax]) / 2.0}]
  dict set columns [format %.0f $x] 1
}
set column 0
foreach x [lsort -real [dict keys $columns]] {
  lappend places band$column $x $core_middle
  incr column
}
set keep_out [$block getDbUnitsPerMicron]
set east_x [expr {([tcl::mathfunc::max {*}[lmap box $east_macros {$box xMax}]] + $keep_out + [$core xMax]) / 2.0}]
set core_height [expr {[$core yMax] - [$core yMin]}]
foreach quarter {0 1 2 3} {
  lappend places east$quarter $east_x [expr {[$core yMin] + ($quarter + 0.5) * $core_height / 4.0}]
}

foreach {group x y} $places {
  spare_group $block $group $x $y $spare_gates $clock_net $scan_en
}
puts "spares: [expr {[llength $places] / 3}] groups of [expr {[llength $spare_gates] + 1}] cells and a tie cell"

source $::env(FLOW_SCRIPTS)/before_repair.tcl
