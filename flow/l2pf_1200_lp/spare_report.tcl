# Spare cells of the routed layout

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $::env(SPARE_REPORT) w]
puts $report [format "%-28s %-22s %9s %9s  %s" spare cell x_um y_um inputs]
set count 0
set groups {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z]+[0-9]+)_} $name -> group]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "spares: $name is not placed"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  lassign [$inst getLocation] x y
  puts $report [format "%-28s %-22s %9.3f %9.3f  %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $inputs " "]]
  dict incr groups $group
  incr count
}
close $report
if {!$count} {
  error "spares: the layout holds no spare cell"
}
puts "spares: $count cells in [dict size $groups] groups"
