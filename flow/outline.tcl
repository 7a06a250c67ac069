# Die and core from the synthesized area, with the scan flops that follow the floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The floorplan step resizes cells for timing before any later step bars cells, so we bar them here already.
set_dont_use $::env(DONT_USE_CELLS)

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Each flop is swapped for its scan twin after the floorplan, so we count the twin's area now.
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "flop [$inst getName] ([$master getName]) has no scan twin $twin_name"
    }
    set cell_area [expr {$cell_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    incr flops
  }
}

# site and track grid
set site NULL
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set tallest 0
set pitch $row_height
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set tallest [expr {max($tallest, [$master getHeight])}]
    set pin [lindex [[lindex [$master getMTerms] 0] getMPins] 0]
    set pitch [[[lindex [$pin getGeometry] 0] getTechLayer] getPitchY]
    dict incr counts [$master getName]
  }
}
# least step that suits both rows and tracks
set common $row_height
set rest $pitch
while {$rest} {
  lassign [list $rest [expr {$common % $rest}]] common rest
}
set step [expr {$row_height * $pitch / $common}]

# width for the register files
# Each edge row takes half the bank slots, a table and a log with a channel between them and a keep-out round
# each, and the east end takes the filter and queue in up to three columns. Where the area leaves too little
# width for them with the narrowest channels, the core grows to fit and its utilization drops below the target.
proc master_width {db name} {
  return [[$db findMaster $name] getWidth]
}
set halo [expr {[lindex $::env(MACRO_PLACE_HALO) 0] * $dbu}]
set slots [expr {[dict get $counts fakeregfile_128x64] / 2}]
set slot_width [expr {[master_width $db fakeregfile_128x64] + [master_width $db fakeregfile_32x46] + 4 * $halo + $::env(MACRO_MIN_CHANNEL) * $dbu}]
set east_end [expr {3 * [master_width $db fakeregfile_64x64] + 5 * $halo + (2 * $::env(MACRO_EAST_CHANNEL) + $::env(MACRO_EAST_STRIP)) * $dbu}]
set least_width [expr {$::env(MACRO_WEST_STRIP) * $dbu + $slots * ($slot_width + $site_width) + $east_end + 4 * $site_width}]

# outline
# Macros sit on rows and keep their pins on the tracks, so the core's margin is a whole number of steps that
# suit both, and of the row counts near the target we take the one that lets the tallest macro lie closest to
# the north edge.
set core_area [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
set aspect $::env(FLOORPLAN_ASPECT)
set least_rows [expr {int(ceil(sqrt($core_area / $aspect) * $dbu / $row_height))}]
set least_rows [expr {max($least_rows, int(ceil($least_width / $aspect / $row_height)))}]
set rows $least_rows
set best_gap $step
for {set count $least_rows} {$count < $least_rows + $step / $row_height} {incr count} {
  set gap [expr {($count * $row_height - $tallest) % $step}]
  if {$gap < $best_gap} {
    set rows $count
    set best_gap $gap
  }
}
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($aspect * $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

set margin [expr {$::env(FLOORPLAN_MARGIN) * $dbu}]
set margin_y [expr {int(ceil($margin / $step)) * $step}]
set margin_x [expr {int(ceil($margin / $site_width)) * $site_width}]

proc microns {value dbu} {
  return [format %.3f [expr {double($value) / $dbu}]]
}
set ::env(DIE_AREA) [list 0 0 [microns [expr {$core_width + 2 * $margin_x}] $dbu] [microns [expr {$core_height + 2 * $margin_y}] $dbu]]
set ::env(CORE_AREA) [list [microns $margin_x $dbu] [microns $margin_y $dbu] [microns [expr {$margin_x + $core_width}] $dbu] [microns [expr {$margin_y + $core_height}] $dbu]]
unset -nocomplain ::env(CORE_UTILIZATION)

set utilization [expr {($cell_area + $macro_area) * $dbu * $dbu / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2 (%d flops as scan flops), macros %.1f um2, core %s x %s um (%d rows), die %s x %s um, utilization %.1f%%" \
  $cell_area $flops $macro_area [microns $core_width $dbu] [microns $core_height $dbu] $rows [lindex $::env(DIE_AREA) 2] [lindex $::env(DIE_AREA) 3] [expr {100 * $utilization}]]
