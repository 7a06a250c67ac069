# Static drop of one supply net by parts of the supply path

# The net is fed at its own M9 straps, since the block's 2 % is its own share. Every instance takes the power of
# the sign-off run's table, and each register file its master's figure from MACRO_POWER on top. A part's figure is
# how far the worst drop falls when its layers are made ideal (1e-6 ohm, since the solver refuses zero).

set started [clock milliseconds]
foreach name {PLATFORM_DIR LAYOUT_ODB NET INSTANCE_POWER MACRO_POWER DROP_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "drop parts: $name is not set"
  }
}
set net_name $::env(NET)
set supply [expr {[info exists ::env(SUPPLY_VOLTAGE)] ? $::env(SUPPLY_VOLTAGE) : 0.7}]
set voltages [dict create VDD $supply VSS 0.0]
if {![dict exists $voltages $net_name]} {
  error "drop parts: NET is '$net_name', where VDD or VSS is expected"
}
set voltage [dict get $voltages $net_name]
set report_path $::env(DROP_REPORT)
set stem [file rootname $report_path]

# The parts of the supply path and the layers that each makes ideal; the whole drop makes none.
set ideal 1e-6
set parts {
  whole  {}
  m8     {M8 V8}
  m7     {M7 V7}
  m6     {M6 V6}
  m5     {M5 V5}
  hookup {M4 V4}
  rails  {M1 V1 M2 V2 M3 V3}
}

# libraries and design
source [file dirname [info script]]/corner_libs.tcl
read_corner_libs $::env(PLATFORM_DIR) typical
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "drop parts: [file tail $::env(LAYOUT_ODB)] has no net $net_name"
}
set kinds {VDD POWER VSS GROUND}
if {[$net getSigType] ne [dict get $kinds $net_name]} {
  error "drop parts: $net_name is a [$net getSigType] net, where [dict get $kinds $net_name] is expected"
}

# macro power
set macro_power $::env(MACRO_POWER)
if {[llength $macro_power] == 0 || [llength $macro_power] % 2} {
  error "drop parts: MACRO_POWER is '$macro_power', where pairs of master and watts are expected"
}
dict for {master watts} $macro_power {
  if {![string is double -strict $watts] || $watts < 0} {
    error "drop parts: MACRO_POWER gives $master '$watts', where watts are expected"
  }
}

# instance power
# The table names instances without the database's escapes. Every instance of the layout must be in it, bar the
# physical cells (fill, decap, taps, edges), which draw nothing; every instance of the table must be in the layout.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set table [open $::env(INSTANCE_POWER)]
set header [split [gets $table] \t]
if {[lrange $header 0 1] ne {instance cell} || [lindex $header 5] ne "total_w"} {
  error "drop parts: $::env(INSTANCE_POWER) starts with '[join $header { }]', where instance, cell, ...,\
    total_w is expected"
}
set power [dict create]
set unknown {}
set row 1
while {[gets $table line] >= 0} {
  incr row
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  lassign $fields name cell - - - watts
  if {[llength $fields] != 6 || ![string is double -strict $watts] || $watts < 0} {
    error "drop parts: $::env(INSTANCE_POWER) line $row is '$line', where six fields ending in watts are expected"
  }
  if {[dict exists $power $name]} {
    error "drop parts: $::env(INSTANCE_POWER) names $name twice"
  }
  if {![dict exists $instances $name]} {
    lappend unknown $name
    continue
  }
  set master [[[dict get $instances $name] getMaster] getName]
  if {$master ne $cell} {
    error "drop parts: $::env(INSTANCE_POWER) gives $name as $cell, the layout as $master"
  }
  dict set power $name $watts
}
close $table
if {[llength $unknown]} {
  error "drop parts: [llength $unknown] instances of the power table are not in the layout, such as\
    [lindex $unknown 0]; is it this level's table?"
}

proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

set cell_watts 0.0
set macro_watts 0.0
set macro_count 0
set missing {}
set physical_missing 0
set unused_masters [dict keys $macro_power]
dict for {name inst} $instances {
  set master [$inst getMaster]
  if {[dict exists $power $name]} {
    set watts [dict get $power $name]
  } elseif {[physical_only $master]} {
    set watts 0.0
    incr physical_missing
  } else {
    lappend missing $name
    continue
  }
  if {[$master isBlock]} {
    if {![dict exists $macro_power [$master getName]]} {
      error "drop parts: MACRO_POWER gives no figure for [$master getName], the master of $name"
    }
    set unused_masters [lsearch -all -inline -not -exact $unused_masters [$master getName]]
    set watts [expr {$watts + [dict get $macro_power [$master getName]]}]
    set macro_watts [expr {$macro_watts + $watts}]
    incr macro_count
  } else {
    set cell_watts [expr {$cell_watts + $watts}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {[llength $missing]} {
  error "drop parts: [llength $missing] instances of the layout are not in the power table, such as\
    [lindex $missing 0]"
}
set total_watts [expr {$cell_watts + $macro_watts}]

# sources
# Points along the middle of each of the net's M9 stripes, one stripe width apart and one wide, so that the whole
# stripe is held at the net's voltage.
set stripes {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
      continue
    }
    lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $stripes]} {
  error "drop parts: $net_name has no special wires on M9 to feed it"
}
set stripes [lsort -unique $stripes]
set vsrc_path $stem.vsrc
set vsrc [open $vsrc_path w]
set sources 0
foreach stripe $stripes {
  lassign $stripe x0 y0 x1 y1
  set vertical [expr {$y1 - $y0 >= $x1 - $x0}]
  set width [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
  set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
  set count [expr {max(1, int(ceil(double($length) / $width)))}]
  set step [expr {double($length - $width) / max(1, $count - 1)}]
  set middle [expr {$vertical ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {($vertical ? $y0 : $x0) + $width / 2.0 + $i * $step}]
    set x [expr {$vertical ? $middle : $along}]
    set y [expr {$vertical ? $along : $middle}]
    puts $vsrc [format "%.4f, %.4f, %.4f, %s" [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {double($width) / $dbu}] \
      $voltage]
    incr sources
  }
}
close $vsrc
set_pdnsim_net_voltage -net $net_name -voltage $voltage

# solves
# The worst drop is read from the voltage of every instance's supply pin, which the solver writes to the microvolt.
set layers {}
foreach part_layers [dict values $parts] {
  foreach name $part_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "drop parts: the technology has no layer $name"
    }
    dict set layers $name [$layer getResistance]
  }
}
proc restore_layers {tech layers} {
  dict for {name resistance} $layers {
    set layer [$tech findLayer $name]
    $layer setResistance $resistance
    if {[$layer getResistance] != $resistance} {
      error "drop parts: $name keeps [$layer getResistance] ohm, where $resistance was set back"
    }
  }
}

proc worst_drop {path voltage} {
  set file [open $path]
  gets $file
  set worst -1.0
  set where {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst - - x y volts
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where [list [string map {\\ {}} $inst] $x $y]
    }
  }
  close $file
  if {$worst < 0} {
    error "drop parts: the solver wrote no voltages to $path"
  }
  list [expr {$worst * 1000.0}] {*}$where
}

set voltage_path ${stem}_voltages.csv
set results {}
dict for {part part_layers} $parts {
  foreach name $part_layers {
    [$tech findLayer $name] setResistance $ideal
  }
  set solve_started [clock milliseconds]
  file delete $voltage_path
  analyze_power_grid -net $net_name -vsrc $vsrc_path -voltage_file $voltage_path
  set seconds [expr {([clock milliseconds] - $solve_started) / 1000.0}]
  restore_layers $tech $layers
  lassign [worst_drop $voltage_path $voltage] worst inst x y
  dict set results $part [list $worst $inst $x $y $seconds]
  puts [format "drop parts %s %s: %.3f mV at %s (%s, %s), %.1f s" $net_name $part $worst $inst $x $y $seconds]
}
file delete $voltage_path

# report
set whole [lindex [dict get $results whole] 0]
set report [open $report_path w]
puts $report "Static drop of $net_name by parts of the supply path, [$block getName]"
puts $report ""
puts $report "database   [file normalize $::env(LAYOUT_ODB)]"
puts $report [format "feed       %d points on the %d M9 stripes of %s, held at %s V" $sources [llength $stripes] \
  $net_name $voltage]
puts $report [format "power      %.3f mW: %.3f mW of cells from %s, %.3f mW of %d register files, MACRO_POWER and the table's" \
  [expr {$total_watts * 1e3}] [expr {$cell_watts * 1e3}] [file normalize $::env(INSTANCE_POWER)] \
  [expr {$macro_watts * 1e3}] $macro_count]
if {$physical_missing} {
  puts $report "           $physical_missing physical cells that the table leaves out draw nothing"
}
if {[llength $unused_masters]} {
  puts $report "           MACRO_POWER names [join $unused_masters {, }], which the layout does not use"
}
puts $report "libraries  the kit's typical cells and register files"
puts $report "method     worst drop over the instances' supply pins; a part is ideal with its layers at $ideal ohm;"
puts $report "           figure = worst drop as is - worst drop with the part ideal"
puts $report ""
set heading [format "%-7s %-18s %9s %10s  %s" part layers worst_mv figure_mv at]
puts $report $heading
puts $report [string repeat - [string length $heading]]
dict for {part part_layers} $parts {
  lassign [dict get $results $part] worst inst x y
  set figure [expr {$part eq "whole" ? $worst : $whole - $worst}]
  set shown [expr {[llength $part_layers] ? [join $part_layers ,] : "none"}]
  puts $report [format "%-7s %-18s %9.3f %10.3f  %s (%s, %s)" $part $shown $worst $figure $inst $x $y]
}
puts $report ""
set solve_seconds [tcl::mathop::+ {*}[lmap {part result} $results {lindex $result 4}]]
puts $report [format "drop parts %s: %d solves in %.1f s, %.1f s in all" $net_name [dict size $results] \
  $solve_seconds [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
puts [format "drop parts %s: whole %.3f mV, report %s" $net_name $whole $report_path]
