# A region for each bank's logic: its channel and the stretch of the middle band beside it

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set gap [expr {round($::env(BANK_REGION_GAP) * $dbu)}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# cells and macros by bank
set cells {}
set area {}
set macros {}
foreach inst [$block getInsts] {
  if {![regexp {^g_bank\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> bank]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros $bank $inst
    continue
  }
  dict lappend cells $bank $inst
  dict incr area $bank [expr {[$master getWidth] * [$master getHeight]}]
}

dict for {bank members} $macros {
  # Each table faces east across its channel to the log that faces west. The channel runs the full height of
  # the row, and below the shorter log it widens out to the log's far side.
  set boxes {}
  set box_area 0
  set west [$core xMax]
  set east [$core xMin]
  foreach table $members {
    if {[[$table getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set box [$table getBBox]
    set north [expr {[$box yMin] > $middle_y}]
    set log_box ""
    foreach other $members {
      set other_box [$other getBBox]
      if {$other eq $table || [$other_box xMin] < [$box xMax] || ([$other_box yMin] > $middle_y) != $north} {
        continue
      }
      if {$log_box eq "" || [$other_box xMin] < [$log_box xMin]} {
        set log_box $other_box
      }
    }
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {[$log_box xMin] - $halo}]
    set x3 [expr {[$log_box xMax] + $halo}]
    if {$north} {
      set inner [$box yMin]
      set log_edge [expr {[$log_box yMin] - $halo}]
      lappend boxes [list $x1 $log_edge $x2 [$core yMax]] [list $x1 $inner $x3 $log_edge]
      set box_area [expr {$box_area + ($x2 - $x1) * ([$core yMax] - $log_edge) + ($x3 - $x1) * ($log_edge - $inner)}]
    } else {
      set inner [$box yMax]
      set log_edge [expr {[$log_box yMax] + $halo}]
      lappend boxes [list $x1 [$core yMin] $x2 $log_edge] [list $x1 $log_edge $x3 $inner]
      set box_area [expr {$box_area + ($x2 - $x1) * ($log_edge - [$core yMin]) + ($x3 - $x1) * ($inner - $log_edge)}]
    }
    set west [expr {min($west, [$box xMin] - $halo + $gap / 2)}]
    set east [expr {max($east, $x3 - $gap / 2)}]
  }

  # band box, sized so that the bank's cells fill the region to the target density
  set needed [expr {[dict get $area $bank] / $::env(BANK_DENSITY) - $box_area}]
  set depth [expr {max(0, round($needed / double($east - $west)))}]
  if {$north} {
    set depth [expr {min($depth, $inner - $gap / 2 - $middle_y)}]
    set band [list $west [expr {$inner - $depth}] $east $inner]
  } else {
    set depth [expr {min($depth, $middle_y - $inner - $gap / 2)}]
    set band [list $west $inner $east [expr {$inner + $depth}]]
  }
  if {$depth > 0} {
    lappend boxes $band
  }

  set region [odb::dbRegion_create $block bank$bank]
  $region setRegionType $::env(BANK_REGION_TYPE)
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region bank$bank]
  foreach inst [dict get $cells $bank] {
    $group addInst $inst
  }
  puts [format "regions: bank %s, %d cells in %d boxes, band %.2f um deep" $bank [llength [dict get $cells $bank]] [llength $boxes] [expr {double($depth) / $dbu}]]
}
