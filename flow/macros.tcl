# Register files by the data flow: bank rows along the north and south edges, filter and queue at the east end

source $::env(FLOW_SCRIPTS)/checks.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# macros by role
# Names differ in their hierarchy separator and escapes, so we read the bank, role and index from the plain name.
set tables {}
set logs {}
set filters {}
set queues {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_bank\[([0-9]+)\][./].*u_(table|log)([01]?)[./]} $name -> bank role part]} {
    set expected [dict get {table fakeregfile_128x64 log fakeregfile_32x46} $role]
    lappend ${role}s [list $bank [expr {$part eq "" ? 0 : $part}] $inst]
    dict set banks $bank 1
  } elseif {[regexp {u_filter[./]g_ram\[([0-9]+)\]} $name -> index]} {
    set expected fakeregfile_64x64
    lappend filters [list $index $inst]
  } elseif {[regexp {u_queue[./]u_ram_(even|odd)} $name -> side]} {
    set expected fakeregfile_64x64
    lappend queues [list [expr {$side eq "even" ? 0 : 1}] $inst]
  } else {
    error "macros: no place for [$inst getName] ($master)"
  }
  if {$master ne $expected} {
    error "macros: [$inst getName] is a $master, where a $expected was expected"
  }
}

set slots 16
if {[llength $tables] != $slots || [llength $logs] != $slots || [llength $filters] != 4 || [llength $queues] != 2} {
  error "macros: found [llength $tables] tables, [llength $logs] logs, [llength $filters] filters and [llength $queues] queue halves"
}

# With fewer banks each holds several tables and logs, which take neighbouring slots.
set per_bank [expr {$slots / [dict size $banks]}]

# grid
# The pins sit on M4, so each macro also takes a row that puts its pins on M4 tracks.
set m4_tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M4]] getGridY]]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]

proc snap_x {x site_width core} {
  return [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
}

proc snap_y {y step master core row_height origin pitch} {
  set pin [[$master findMTerm {rdata_out[0]}] getBBox]
  set offset [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set y [expr {[$core yMin] + int(floor(double($y - [$core yMin]) / $row_height)) * $row_height}]
  while {($y + $offset - $origin) % $pitch} {
    incr y [expr {$step * $row_height}]
  }
  return $y
}

# The blockage under the halo of a macro in an edge row reaches the edge, so that no sliver of rows is left there.
proc place_at {inst x y orient halo block {edge ""}} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  set bottom [expr {$edge eq "south" ? [$core yMin] : [$box yMin] - $halo}]
  set top [expr {$edge eq "north" ? [$core yMax] : [$box yMax] + $halo}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] $bottom [expr {[$box xMax] + $halo}] $top
}

proc master_of {entries} {
  set master [[lindex $entries 0 end] getMaster]
  return [list [$master getWidth] $master]
}

# Rows of a column of macros of one kind, centred on the core or else from its south edge; none if they do not fit.
proc column_rows {count master halo core row_height origin pitch} {
  set height [$master getHeight]
  set stack [expr {$count * $height + 2 * ($count - 1) * $halo}]
  foreach start [list [expr {([$core yMin] + [$core yMax] - $stack) / 2}] [$core yMin]] {
    set rows {}
    set y [snap_y $start 1 $master $core $row_height $origin $pitch]
    for {set index 0} {$index < $count} {incr index} {
      lappend rows $y
      set y [snap_y [expr {$y + $height + 2 * $halo}] 1 $master $core $row_height $origin $pitch]
    }
    if {[lindex $rows end] + $height <= [$core yMax]} {
      return $rows
    }
  }
  return {}
}

lassign [master_of $tables] table_width table_master
lassign [master_of $logs] log_width log_master
lassign [master_of $filters] filter_width filter_master
lassign [master_of $queues] queue_width queue_master

# east end
# The queue faces east, where the request flops meet the pins. The filter faces west, to the merge, or splits
# into two columns that face each other across a channel when the core is too low for one.
set east_strip [expr {round($::env(MACRO_EAST_STRIP) * $dbu)}]
set east_channel [expr {round($::env(MACRO_EAST_CHANNEL) * $dbu)}]

set queue_x [snap_x [expr {[$core xMax] - $east_strip - $queue_width}] $site_width $core]
set queue_rows [column_rows 2 $queue_master $halo $core $row_height $track_origin $track_pitch]
foreach entry [lsort -integer -index 0 $queues] y $queue_rows {
  place_at [lindex $entry 1] $queue_x $y MY $halo $block
}

set filters [lsort -integer -index 0 $filters]
set filter_x [snap_x [expr {$queue_x - 2 * $halo - $filter_width}] $site_width $core]
set filter_rows [column_rows 4 $filter_master $halo $core $row_height $track_origin $track_pitch]
if {[llength $filter_rows]} {
  set columns [list [list R0 $filter_x $filters $filter_rows]]
  set east_group_x [expr {$filter_x - $halo}]
} else {
  set filter_rows [column_rows 2 $filter_master $halo $core $row_height $track_origin $track_pitch]
  if {![llength $filter_rows] || ![llength $queue_rows]} {
    error "macros: the core is too low for the filter and queue columns"
  }
  set west_x [snap_x [expr {$filter_x - $east_channel - 2 * $halo - $filter_width}] $site_width $core]
  set columns [list [list R0 $filter_x [lrange $filters 2 3] $filter_rows] [list MY $west_x [lrange $filters 0 1] $filter_rows]]
  set east_group_x [expr {$west_x - $halo}]
}
foreach column $columns {
  lassign $column orient x members rows
  foreach entry $members y $rows {
    place_at [lindex $entry 1] $x $y $orient $halo $block
  }
}

# bank rows
# Each slot holds a table facing east and a log facing west across one channel, which keeps the bank's
# read-modify-write logic between its own pins. Slots 0 to 7 run west to east along the north edge, 8 to 15 along the south.
set west_strip [expr {round($::env(MACRO_WEST_STRIP) * $dbu)}]
set rows_x [expr {[$core xMin] + $west_strip}]
set pitch [expr {($east_group_x - $east_channel - $rows_x) / ($slots / 2)}]
set channel [expr {$pitch - $table_width - $log_width - 4 * $halo}]
if {$channel < round($::env(MACRO_MIN_CHANNEL) * $dbu)} {
  error "macros: the core is too narrow for the bank rows, with [expr {double($channel) / $dbu}] um between a table and its log"
}
puts [format "macros: bank slots %.2f um apart, channels %.2f um wide" [expr {double($pitch) / $dbu}] [expr {double($channel) / $dbu}]]

foreach role {table log} {
  foreach entry [set ${role}s] {
    lassign $entry bank part inst
    set slot [expr {$bank * $per_bank + $part}]
    set north [expr {$slot < $slots / 2}]
    set slot_x [expr {$rows_x + ($slot % ($slots / 2)) * $pitch}]
    set master [set ${role}_master]
    if {$role eq "table"} {
      set x [snap_x [expr {$slot_x + $halo}] $site_width $core]
      set orient MY
    } else {
      set x [snap_x [expr {$slot_x + $pitch - $halo - $log_width}] $site_width $core]
      set orient R0
    }
    if {$north} {
      set y [snap_y [expr {[$core yMax] - [$master getHeight]}] -1 $master $core $row_height $track_origin $track_pitch]
      set edge north
    } else {
      set y [snap_y [$core yMin] 1 $master $core $row_height $track_origin $track_pitch]
      set edge south
    }
    place_at $inst $x $y $orient $halo $block $edge
  }
}

check_macros
