# Structure of the built clock tree: levels from the clock port to each sink, and the cells on each level

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# walk
# Each clock cell adds a level. A sink is a register or register-file pin that the walk reaches at a clock pin.
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  error "clock tree: no port clk"
}
set port_box [$port getBBox]
set front [list [$port getNet]]
set level 0
set sinks {}
set cells {}
set gates 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "fakeregfile*" $master] || [regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        if {[string match "*CLK*" $pin] || [string match "*clk*" $pin]} {
          dict lappend sinks $level "[$inst getName]/$pin"
        } else {
          error "clock tree: the clock reaches $pin of [$inst getName] ($master)"
        }
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        if {[string match "ICG*" $master] && $pin ne "CLK"} {
          error "clock tree: the clock reaches $pin of gate [$inst getName]"
        }
        dict incr cells "[expr {$level + 1}] $master"
        if {[string match "ICG*" $master]} {
          incr gates
        }
        set out [output_net $inst]
        if {$out ne ""} {
          lappend next $out
        }
        continue
      }
      error "clock tree: the clock reaches $master [$inst getName] pin $pin, which is no clock cell or sink"
    }
  }
  set front $next
  incr level
  if {$level > 40} {
    error "clock tree: more than 40 levels, a loop?"
  }
}

# report
set report [open $::env(TREE_REPORT) w]
puts $report "Clock tree of l2pf from port clk at ([expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}],\
[expr {[$port_box yMin] / double($units)}]) um, from the routed database\n"
puts $report [format "%-6s %-8s %-8s %s" level sinks cells "cells by master"]
set total_sinks 0
for {set depth 1} {$depth < $level} {incr depth} {
  set count [expr {[dict exists $sinks $depth] ? [llength [dict get $sinks $depth]] : 0}]
  incr total_sinks $count
  set masters {}
  set cell_count 0
  dict for {key number} $cells {
    lassign $key cell_level master
    if {$cell_level == $depth} {
      lappend masters "$master $number"
      incr cell_count $number
    }
  }
  puts $report [format "%-6d %-8d %-8d %s" $depth $count $cell_count [join [lsort $masters] ", "]]
}
set cell_total [tcl::mathop::+ {*}[dict values $cells]]
puts $report "\n$total_sinks sinks, $cell_total clock cells of which $gates clock gates"
close $report
puts "clock tree: $total_sinks sinks, $cell_total clock cells, $gates gates, [expr {$level - 1}] levels"
