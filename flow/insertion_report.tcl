# Clock arrival at every flop and register-file clock pin, one corner a session

set corner $::env(CORNER)
set started [clock milliseconds]

# limits
# Every sink must arrive inside its corner's window, in ps. The slow window ends at the specification's cap.
set windows {slow {295 380} fast {150 215} typical {205 280}}
set skew_limit 60.0
if {![dict exists $windows $corner]} {
  error "insertion: no window for corner '$corner'"
}
set window [dict get $windows $corner]
set window_origin ""
if {[info exists ::env(INSERTION_WINDOW)]} {
  set window $::env(INSERTION_WINDOW)
  set window_origin ", set by INSERTION_WINDOW"
}
lassign $window window_low window_high
if {[llength $window] != 2 || ![string is double -strict $window_low] || ![string is double -strict $window_high] \
    || $window_low >= $window_high} {
  error "insertion: the window '$window' is not two rising numbers"
}

# libraries
# The register files have a typical view only, which the constraints derate by 10 % either way.
source [file dirname [info script]]/corner_libs.tcl
read_corner_libs $::env(PLATFORM_DIR) $corner

# design and constraints
# The constraints count the port budgets from the built tree's mean arrival once clock_tree_built is set.
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# parasitics
# A database without routing has nothing to extract. It is refused unless PARASITICS=placement asks for estimates,
# which serve to try the report on the clock-tree database and are named as such in the report.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set estimate [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file dirname $::env(INSERTION_REPORT)]/insertion_$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted by the platform's rcx_patterns.rules"
} elseif {$estimate} {
  source $::env(FLOW_SCRIPTS)/layer_rc.tcl
  estimate_parasitics -placement
  set parasitics "ESTIMATED from placement, the database holds no routing"
} else {
  error "insertion: [file tail $::env(LAYOUT_ODB)] holds no routing to extract"
}
set_propagated_clock [all_clocks]

# sinks
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match fakeregfile* [get_property [$pin instance] ref_name]]} {
    lappend flops $pin
  }
}
set macro_pins {}
set macros [get_cells -filter "ref_name =~ fakeregfile*" *]
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} {
      lappend macro_pins $pin
    }
  }
}

# The timer's list of registers is held against the database, so that a flop the timer does not see as one
# cannot drop out of the figures.
set flop_count 0
set macro_count 0
set sink_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    set clock_pins {rclk wclk}
  } elseif {[string match {S[DF]F*} [$master getName]] || [string match DFF* [$master getName]]} {
    incr flop_count
    set clock_pins {CLK}
  } else {
    continue
  }
  foreach pin $clock_pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set sink_nets [$net getName] $net
    }
  }
}
if {[llength $flops] != $flop_count || [llength $macro_pins] != 2 * $macro_count} {
  error "insertion: the timer sees [llength $flops] flops and [llength $macro_pins] macro clock pins,\
    the database $flop_count flops and $macro_count macros"
}

# Extraction skips a net without wires, and a leaf of the tree would then time as if it had no load.
set unrouted {}
dict for {name net} $sink_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {$routed && [llength $unrouted]} {
  error "insertion: [llength $unrouted] clock nets at the sinks have no wires, such as [lindex $unrouted 0]"
}

# arrivals
set clock_name [get_name [lindex [all_clocks] 0]]
proc rise_arrival {pin clock_name} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $late
  }
  return ""
}

set rows {}
set missing {}
foreach kind {flop macro} pins [list $flops $macro_pins] {
  foreach pin $pins {
    set arrival [rise_arrival $pin $clock_name]
    if {$arrival eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend rows [list $arrival $kind [get_full_name $pin] [get_property [$pin instance] ref_name]]
  }
}

# figures
proc spread {rows} {
  set times [lmap row $rows {lindex $row 0}]
  if {![llength $times]} {
    return {}
  }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  list [llength $times] $least $most [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$most - $least}]
}

set summary {}
set passed [expr {![llength $missing]}]
set groups [list flops [lsearch -all -inline -index 1 $rows flop] macros [lsearch -all -inline -index 1 $rows macro] \
  all $rows]
foreach {group members} $groups {
  set figures [spread $members]
  if {![llength $figures]} {
    lappend summary [format "%-8s %6d  %s" $group 0 "no pins, FAIL"]
    set passed 0
    continue
  }
  lassign $figures count least most mean skew
  set outside [llength [lmap row $members {
    expr {[lindex $row 0] < $window_low || [lindex $row 0] > $window_high ? 1 : [continue]}
  }]]
  set ok [expr {$skew <= $skew_limit && !$outside}]
  set passed [expr {$passed && $ok}]
  lappend summary [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %9s %8d %11.0f   %s" $group $count $least $most $mean $skew \
    [format %.0f-%.0f $window_low $window_high] $outside $skew_limit [expr {$ok ? "PASS" : "FAIL"}]]
}
set verdict [expr {$passed ? "PASS" : "FAIL"}]

# report
set report [open $::env(INSERTION_REPORT) w]
puts $report "Clock insertion of [$block getName], corner $corner (the kit's $corner cells and typical register files)"
puts $report ""
puts $report "database     [file tail $::env(LAYOUT_ODB)]"
puts $report "constraints  [file tail $::env(FUNC_SDC)] with its derates, clocks propagated"
puts $report "parasitics   $parasitics"
puts $report "arrival      rising edge of $clock_name, latest, in ps"
puts $report [format "limits       every sink from %.0f to %.0f ps%s, skew at most %.0f ps, macro pins included" \
  $window_low $window_high $window_origin $skew_limit]
puts $report ""
set header [format "%-8s %6s %8s %8s %8s %8s %9s %8s %11s   %s" group pins min max mean skew window outside "skew limit" \
  result]
puts $report $header
puts $report [string repeat - [string length $header]]
foreach line $summary {
  puts $report $line
}
puts $report ""
if {[llength $missing]} {
  puts $report "[llength $missing] clock pins have no arrival, such as [lindex $missing 0]"
  puts $report ""
}
puts $report "insertion $corner: $verdict"
puts $report ""
set header [format "%9s  %-6s  %-28s  %s" "arrival" kind cell pin]
puts $report $header
puts $report [string repeat - 100]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row arrival kind pin cell
  puts $report [format "%9.1f  %-6s  %-28s  %s" $arrival $kind $cell $pin]
}
close $report

foreach line $summary {
  puts "insertion: $line"
}
puts "insertion $corner: $verdict, [llength $rows] pins in [expr {([clock milliseconds] - $started) / 1000.0}] s"
if {!$passed} {
  exit 1
}
