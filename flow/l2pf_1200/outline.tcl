# Release 1.0's die and core, with the utilization that the grade's netlist gives in them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The floorplan step resizes cells for timing before any later step bars cells, so we bar them here already.
set_dont_use $::env(DONT_USE_CELLS)
unset -nocomplain ::env(CORE_UTILIZATION)

# Flops count at their scan twins' area, which they take after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name {SDFH\1} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %s (release 1.0's), die %s, utilization %.1f%%" \
  $cell_area $macro_area $::env(CORE_AREA) $::env(DIE_AREA) [expr {100 * ($cell_area + $macro_area) / $core_area}]]
