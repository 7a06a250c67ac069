# Bank regions: a channel region for the logic at each bank's macro pins, and a band region for the rest

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set gap [expr {round($::env(BANK_REGION_GAP) * $dbu)}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc bank_of {inst} {
  if {[regexp {^g_bank\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> bank]} {
    return $bank
  }
  return ""
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match SDFH* $name] || [string match DFF* $name] || [string match ICG* $name]}]
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return $area
}

# Logic between a bank's macro pins and the nearest registers: the read data's compare and write-back, and the
# logic and registers that drive the macro inputs. Only the bank's own registers count, and nets with more
# than max_loads loads (settings, enables) are not followed.
proc pin_logic {macros bank max_loads} {
  set found [dict create]
  set forward {}
  set backward {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {rclk wclk} || $net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend forward $net
      } else {
        lappend backward $net
      }
    }
  }

  # read data forward
  for {set level 0} {$level < 12 && [llength $forward]} {incr level} {
    set next {}
    foreach net $forward {
      if {[llength [$net getITerms]] > $max_loads} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $found $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_register $inst]} {
          if {[bank_of $inst] eq $bank && ![string match ICG* [[$inst getMaster] getName]]} {
            dict set found $inst 1
          }
          continue
        }
        dict set found $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set forward $next
  }

  # macro inputs backward
  for {set level 0} {$level < 12 && [llength $backward]} {incr level} {
    set next {}
    foreach net $backward {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $found $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        if {[bank_of $inst] eq $bank} {
          dict set found $inst 1
        }
        continue
      }
      dict set found $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set backward $next
  }
  return [dict keys $found]
}

# macros and named registers by bank
# Synthesis keeps the module path only in register names, so the bank's other logic is found through its pins.
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set bank [bank_of $inst]
  if {$bank eq ""} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros $bank $inst
  } else {
    dict lappend cells $bank $inst
  }
}

set taken [dict create]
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

  # channel region
  # It is exclusive, so that logic with no tie to the macros keeps out and the channel's mouth carries only
  # the stage boundaries. The regions steer global placement alone (see regions_release.tcl).
  set near {}
  foreach inst [pin_logic $members $bank 16] {
    if {![dict exists $taken $inst]} {
      dict set taken $inst 1
      lappend near $inst
    }
  }
  set channel [odb::dbRegion_create $block bank${bank}_channel]
  $channel setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $channel {*}$box
  }
  set group [odb::dbGroup_create $channel bank${bank}_channel]
  foreach inst $near {
    $group addInst $inst
  }

  # band region, sized so that the bank's other registers fill it to the target density
  set rest {}
  foreach inst [dict get $cells $bank] {
    if {![dict exists $taken $inst]} {
      lappend rest $inst
    }
  }
  set needed [expr {[cell_area $rest] / $::env(BANK_DENSITY)}]
  set depth [expr {max(0, round($needed / double($east - $west)))}]
  if {$north} {
    set depth [expr {min($depth, $inner - $gap / 2 - $middle_y)}]
    set band [list $west [expr {$inner - $depth}] $east $inner]
  } else {
    set depth [expr {min($depth, $middle_y - $inner - $gap / 2)}]
    set band [list $west $inner $east [expr {$inner + $depth}]]
  }

  if {$depth > 0} {
    set region [odb::dbRegion_create $block bank$bank]
    $region setRegionType $::env(BANK_REGION_TYPE)
    odb::dbBox_create $region {*}$band
    set group [odb::dbGroup_create $region bank$bank]
    foreach inst $rest {
      $group addInst $inst
    }
  }
  puts [format "regions: bank %s, %d cells at the macro pins (%.0f%% of the channel), %d in a band %.2f um deep" \
    $bank [llength $near] [expr {100.0 * [cell_area $near] / $box_area}] [llength $rest] [expr {double($depth) / $dbu}]]
}
