# Port paths timed against the neighbours' clock, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set insertion_dir $::env(INSERTION_DIR)
set started [clock milliseconds]

# The neighbours are balanced to the insertion cap of the slow corner. PORT_AGAINST=mean times the same paths
# against this block's own mean arrival, as sign-off does, for the integration notes.
set neighbour_slow 380.0
set against [expr {[info exists ::env(PORT_AGAINST)] ? $::env(PORT_AGAINST) : "neighbours"}]
if {$against ni {neighbours mean}} {
  error "port check: PORT_AGAINST is '$against', where neighbours or mean is expected"
}

# port groups
# Every data port must fall in exactly one group, so that a new port cannot drop out of the figures.
set port_groups {
  train_*                 {train_*}
  squash_*/retire_*/rst_n {squash_* retire_* rst_n}
  l2req_*                 {l2req_*}
  cfg_*                   {cfg_*}
  scan_*                  {scan_*}
}

# neighbours' latency
# Both trees are built from the kit's clock buffers and wires, so the neighbours' latency at another corner is
# taken to scale as this block's own mean insertion does.
proc mean_insertion {dir corner} {
  set path $dir/$corner.txt
  if {![file readable $path]} {
    error "port check: no insertion report $path"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set columns {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "group"} {
      set columns $words
    } elseif {[lindex $words 0] eq "all" && [llength $columns]} {
      set mean [lindex $words [lsearch -exact $columns mean]]
      if {[string is double -strict $mean] && $mean > 0} {
        return $mean
      }
      break
    }
  }
  error "port check: $path has no mean insertion in its row all"
}

set slow_mean [mean_insertion $insertion_dir slow]
set own_mean [mean_insertion $insertion_dir $corner]
set latency [expr {$neighbour_slow * $own_mean / $slow_mean}]

# A tree of another shape scales differently between corners, so NEIGHBOUR_RATIO can put the neighbours at
# another block's ratio of fast to slow mean instead, such as release 1.0's.
if {[info exists ::env(NEIGHBOUR_RATIO)] && $against eq "neighbours" && $corner ne "slow"} {
  set latency [expr {$neighbour_slow * $::env(NEIGHBOUR_RATIO)}]
}

# libraries and design
source [file dirname [info script]]/corner_libs.tcl
read_corner_libs $::env(PLATFORM_DIR) $corner
read_db $::env(LAYOUT_ODB)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "port check: [file tail $::env(LAYOUT_ODB)] holds no routing to extract"
}

# parasitics
set spef $insertion_dir/insertion_$corner.spef
if {[file readable $spef]} {
  set parasitics "[file tail $spef] of the insertion report"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file dirname $::env(PORT_REPORT)]/port_${mode}_$corner.spef
  write_spef $spef
  set parasitics "extracted by the platform's rcx_patterns.rules, as the insertion report had none"
}
read_spef $spef

# constraints
# We read a copy of the mode's constraints in which at_mean_arrival, once the sign-off helper has defined it,
# is replaced by one that returns the neighbours' virtual clock, so every port delay keeps its value and counts
# from that clock instead. The clock's uncertainty is copied from the calls that set it on the real clock.
namespace eval port_check {
  variable reference ""
  variable uncertainty {}
}

proc ::port_check::neighbour_clock {clock} {
  variable reference
  set name [get_name [get_clocks $clock]]
  if {$reference eq ""} {
    set reference $name
    set period [get_property [get_clocks $name] period]
    set waveform [lmap edge [[get_clocks $name] waveform] {sta::time_sta_ui $edge}]
    create_clock -name neighbours -period $period -waveform $waveform
    # A virtual clock's network latency is dropped once the tree is built, its source latency is not.
    set_clock_latency -source $::latency [get_clocks neighbours]
  } elseif {$name ne $reference} {
    error "port check: the constraints count from $reference and $name, where one clock is expected"
  }
  list -clock neighbours
}

rename set_clock_uncertainty ::port_check::set_clock_uncertainty
proc set_clock_uncertainty {args} {
  set sides {setup hold}
  set words $args
  if {[lindex $words 0] in {-setup -hold}} {
    set sides [list [string range [lindex $words 0] 1 end]]
    set words [lrange $words 1 end]
  }
  if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
    error "port check: set_clock_uncertainty $args is not of the form \[-setup|-hold\] VALUE CLOCKS"
  }
  lassign $words value clocks
  foreach clock $clocks {
    set name [expr {[string match *_p_Clock $clock] ? [get_name $clock] : $clock}]
    foreach side $sides {
      dict set ::port_check::uncertainty $name $side $value
    }
  }
  uplevel 1 [list ::port_check::set_clock_uncertainty {*}$args]
}

set file [open $::env(SDC)]
set text [read $file]
close $file
set copy [file dirname $::env(PORT_REPORT)]/port_${mode}_$corner.sdc
set file [open $copy w]
set replaced 0
foreach line [split $text \n] {
  puts $file $line
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
    if {$against eq "neighbours"} {
      puts $file {proc at_mean_arrival {clock} { ::port_check::neighbour_clock $clock }}
    } else {
      puts $file {rename at_mean_arrival ::port_check::at_mean_arrival}
      puts $file {proc at_mean_arrival {clock} { set ::port_check::reference [get_name [get_clocks $clock]]; ::port_check::at_mean_arrival $clock }}
    }
    incr replaced
  }
}
close $file
if {!$replaced} {
  error "port check: [file tail $::env(SDC)] does not source the sign-off helper, so no port delay could be moved"
}
set ::clock_tree_built 1
read_sdc $copy
file delete $copy
rename set_clock_uncertainty {}
rename ::port_check::set_clock_uncertainty set_clock_uncertainty

set clock_name $::port_check::reference
if {$clock_name eq ""} {
  error "port check: [file tail $::env(SDC)] never calls at_mean_arrival, so no port delay counts from the neighbours"
}
set port_clock_name [expr {$against eq "neighbours" ? "neighbours" : $clock_name}]
foreach side {setup hold} {
  if {![dict exists $::port_check::uncertainty $clock_name $side]} {
    error "port check: $clock_name has no $side uncertainty to copy"
  }
  if {$against eq "neighbours"} {
    set_clock_uncertainty -$side [dict get $::port_check::uncertainty $clock_name $side] [get_clocks neighbours]
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# ports
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set grouped 0
dict for {group patterns} $port_groups {
  dict set group_inputs $group {}
  dict set group_outputs $group {}
  foreach port [get_ports -quiet $patterns] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      error "port check: [get_full_name $port] is an $direction port, which the check does not time"
    }
    dict lappend group_${direction}s $group $port
    incr grouped
  }
}
if {$grouped != [llength $inputs] + [llength $outputs]} {
  error "port check: the groups hold $grouped ports, the design [llength $inputs] data inputs and\
    [llength $outputs] outputs"
}

# worst slack
# Each figure is the worst path of one kind, with the number of endpoints that miss. The clock at its port end
# comes along, so that we can see that the constraints were moved.
proc worst {side kind args} {
  set delay [dict get {setup max hold min} $side]
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  lassign [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0] slack path
  set misses 0
  set near [find_timing_paths {*}$args -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  foreach miss $near {
    incr misses [expr {[get_property $miss slack] < 0}]
  }
  set port_clock [get_property $path [expr {$kind eq "reg-out" ? "endpoint_clock" : "startpoint_clock"}]]
  list $slack $misses [get_name $port_clock]
}

set rows {}
foreach group [dict keys $port_groups] {
  set from [dict get $group_inputs $group]
  set to [dict get $group_outputs $group]
  if {[llength $from]} {
    lappend rows [list $group in-reg -from $from -to [get_clocks $clock_name]]
  }
  if {[llength $to]} {
    lappend rows [list $group reg-out -from [get_clocks $clock_name] -to $to]
  }
}
lappend rows [list all in-out -from $inputs -to $outputs]

set table {}
set port_clock_faults {}
foreach row $rows {
  lassign $row group kind
  set figures {}
  foreach side {setup hold} {
    set found [worst $side $kind {*}[lrange $row 2 end]]
    dict set figures $side $found
    if {[llength $found] && [lindex $found 2] ne $port_clock_name} {
      lappend port_clock_faults "the worst $side path of $group $kind is timed by [lindex $found 2]"
    }
  }
  lappend table [list $group $kind $figures]
}
if {[llength $port_clock_faults]} {
  error "port check: [join $port_clock_faults {, }]"
}

# verdict
set passed 1
set worst {}
set lines {}
foreach entry $table {
  lassign $entry group kind figures
  set cells {}
  set row_passed 1
  foreach side {setup hold} {
    set found [dict get $figures $side]
    if {![llength $found]} {
      lappend cells "-" "-"
      continue
    }
    lassign $found slack misses
    lappend cells [format %.1f $slack] $misses
    if {$slack < 0} {
      set row_passed 0
    }
    if {![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $slack "$group $kind"]
    }
  }
  set result [expr {$cells eq {- - - -} ? "no path" : ($row_passed ? "PASS" : "MISS")}]
  set passed [expr {$passed && $row_passed}]
  lappend lines [format "%-24s %-8s %9s %7s %9s %7s   %s" $group $kind {*}$cells $result]
}
foreach side {setup hold} {
  if {![dict exists $worst $side]} {
    error "port check: no port path is timed for $side in mode $mode"
  }
}
set verdict [expr {$passed ? "PASS" : "MISS"}]
set summary [format "port %s %s: %s, setup %.1f ps (%s), hold %.1f ps (%s), neighbours at %.1f ps" $mode $corner \
  $verdict {*}[dict get $worst setup] {*}[dict get $worst hold] $latency]
if {$against eq "mean"} {
  set summary [format "port %s %s against the mean arrival: %s, setup %.1f ps (%s), hold %.1f ps (%s)" $mode $corner \
    $verdict {*}[dict get $worst setup] {*}[dict get $worst hold]]
}

# report
set report [open $::env(PORT_REPORT) w]
if {$against eq "neighbours"} {
  puts $report "Port paths of [$block getName] against the neighbours' clock, mode $mode, corner $corner"
  puts $report ""
  puts $report "database     [file tail $::env(LAYOUT_ODB)]"
  puts $report "constraints  [file tail $::env(SDC)], every port delay counted from the virtual clock neighbours"
  puts $report "parasitics   $parasitics"
  puts $report [format "neighbours   source latency %.1f ps = %.0f ps x %.1f / %.1f (own mean insertion at %s and slow)" \
    $latency $neighbour_slow $own_mean $slow_mean $corner]
  puts $report "             period, waveform and uncertainty as $clock_name"
} else {
  puts $report "Port paths of [$block getName] against its own mean clock arrival, mode $mode, corner $corner"
  puts $report ""
  puts $report "database     [file tail $::env(LAYOUT_ODB)]"
  puts $report "constraints  [file tail $::env(SDC)], every port delay counted from $clock_name at the mean arrival"
  puts $report "parasitics   $parasitics"
}
puts $report "slack        worst of each kind of path in ps, misses = endpoints with negative slack"
puts $report ""
set header [format "%-24s %-8s %9s %7s %9s %7s   %s" group paths setup misses hold misses result]
puts $report $header
puts $report [string repeat - [string length $header]]
foreach line $lines {
  puts $report $line
}
puts $report ""
puts $report $summary
puts $report ""

# worst paths in full
foreach {side delay} {setup max hold min} {
  foreach {title selection} [list "inputs to registers" [list -from $inputs -to [get_clocks $clock_name]] \
                               "registers to outputs" [list -from [get_clocks $clock_name] -to $outputs] \
                               "inputs to outputs" [list -from $inputs -to $outputs]] {
    with_output_to_variable text {
      report_checks {*}$selection -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1
    }
    puts $report "==== $side, $title, the three worst"
    puts $report [expr {[string trim $text] eq "" ? "no path\n" : $text}]
  }
}
close $report

foreach line $lines {
  puts "port: $line"
}
puts "$summary, in [expr {([clock milliseconds] - $started) / 1000.0}] s"
