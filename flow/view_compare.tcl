# Port slacks of the routed block against those of its Liberty view, one corner and side a session

set side $::env(SIDE)
set corner $::env(CORNER)
set out $::env(COMPARE_DIR)
set view_lib $::env(VIEW_DIR)/l2pf_$corner.lib
set tolerance 2.0
set started [clock milliseconds]

set ports {
  train_valid[0] train_valid[3] train_paddr[6] train_pc_hash[0] train_type[1] train_epoch[0]
  squash_valid squash_epoch[0] retire_valid retire_epoch[9] l2req_ready cfg_in_valid cfg_in_data[0] scan_in[0]
  l2req_valid l2req_line[0] cfg_out_data[0] scan_out[0]
  train_pc_hash[25] train_pc_hash[73] rst_n l2req_line[3]
}

if {$side ni {block model}} {
  error "view compare: side is '$side', where block or model is expected"
}
foreach path [list $view_lib $::env(FUNC_SDC)] {
  if {![file readable $path]} {
    error "view compare: no file $path"
  }
}

# libraries
source [file dirname [info script]]/corner_libs.tcl
read_corner_libs $::env(PLATFORM_DIR) $corner

# design
if {$side eq "block"} {
  read_db $::env(LAYOUT_ODB)
  read_spef $::env(VIEW_DIR)/l2pf_$corner.spef
} else {
  read_liberty $view_lib

  # The wrapper's ports are those of the view, buses with their own ranges.
  set file [open $view_lib]
  set text [read $file]
  close $file
  set ranges {}
  foreach {- name from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    dict set ranges $name "\[$from:$to\] "
  }
  set names {}
  set declarations {}
  set connections {}
  foreach {- kind name direction} [regexp -all -inline {\n    (pin|bus)\("(\w+)"\) \{[^\}]*?direction : (\w+);} $text] {
    set range [expr {$kind eq "bus" ? [dict get $ranges $name] : ""}]
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  if {![llength $connections]} {
    error "view compare: no ports found in $view_lib"
  }
  set netlist $out/wrapper_$corner.v
  set file [open $netlist w]
  puts $file "module wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  l2pf u_l2pf (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $netlist
  link_design wrapper
}

# constraints
# A copy of the functional constraints, with every port delay counted plainly from clk and no driving cell, unless
# VIEW_DRIVERS asks for the constraints' drivers. The model side also leaves out the derates, because the view must
# carry them in its own arcs.
set file [open $::env(FUNC_SDC)]
set text [read $file]
close $file
set copy $out/${side}_$corner.sdc
set file [open $copy w]
set replaced 0
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" $line] && ![info exists ::env(VIEW_DRIVERS)]} {
    continue
  }
  if {$side eq "model" && [string match "set_timing_derate *" $line]} {
    continue
  }
  puts $file $line
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
    puts $file {proc at_mean_arrival {clock} { list -clock $clock }}
    incr replaced
  }
}
close $file
if {!$replaced} {
  error "view compare: [file tail $::env(FUNC_SDC)] does not source the sign-off helper, so no port delay could be made plain"
}
read_sdc $copy

# The wrapper's clock is propagated too: its net has no wire, so the edge reaches the view's clk pin at 0. Under an
# ideal clock the timer would take the block's own sinks as ideal and move that pin early by the view's clock tree
# delay. IDEAL_MODEL_CLOCK=1 shows that reading.
if {$side eq "block" || ![info exists ::env(IDEAL_MODEL_CLOCK)]} {
  set_propagated_clock [all_clocks]
}

# slacks
proc worst {selection delay} {
  set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return -
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

set results {}
foreach name $ports {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    error "view compare: the $side has no port $name"
  }
  set selection [expr {[get_property $port direction] eq "input" ? [list -from $port] : [list -to $port]}]
  dict set results $name [list [worst $selection max] [worst $selection min]]
}

set file [open $out/${side}_$corner.txt w]
dict for {name slacks} $results {
  puts $file "$name $slacks"
}
close $file
puts "view compare $side $corner: [dict size $results] ports in [expr {([clock milliseconds] - $started) / 1000.0}] s"
if {$side eq "block"} {
  exit
}

# table
set block_file $out/block_$corner.txt
if {![file readable $block_file]} {
  error "view compare: no block slacks in $block_file"
}
set file [open $block_file]
set block {}
foreach line [split [string trim [read $file]] \n] {
  dict set block [lindex $line 0] [lrange $line 1 2]
}
close $file

# Every chosen port must have a path on both sides, so that a constraint lost on the way cannot pass as a match.
set clocking [expr {[info exists ::env(IDEAL_MODEL_CLOCK)] ? "ideal at the wrapper" : "propagated on both sides"}]
if {[info exists ::env(VIEW_DRIVERS)]} {
  append clocking ", the constraints' drivers on every input"
}
set passed 1
set largest 0.0
set lines {}
dict for {name slacks} $results {
  if {![dict exists $block $name]} {
    error "view compare: $block_file has no row for $name"
  }
  set row [list $name]
  foreach model $slacks own [dict get $block $name] {
    if {$model eq "-" || $own eq "-"} {
      lappend row $own $model "no path"
      set passed 0
      continue
    }
    set gap [expr {round(($model - $own) * 100) / 100.0}]
    lappend row [format %.1f $own] [format %.1f $model] [format %.2f $gap]
    set largest [expr {max($largest, abs($gap))}]
  }
  lappend lines [format "%-18s %12s %11s %7s %11s %10s %7s" {*}$row]
}
set passed [expr {$passed && $largest <= $tolerance}]
set summary [format "view compare %s: %s, largest difference %.2f ps, limit %.1f ps, clock %s" $corner \
  [expr {$passed ? "PASS" : "FAIL"}] $largest $tolerance $clocking]

set file [open $::env(COMPARE_TABLE) w]
puts $file "Port slacks of the routed block and of [file tail $::env(VIEW_DIR)]/[file tail $view_lib], corner $corner, in ps"
puts $file ""
puts $file "Every port delay counts from clk at the port, so the input holds miss by about the block's own insertion."
puts $file "Only the differences matter here."
puts $file ""
set header [format "%-18s %12s %11s %7s %11s %10s %7s" port "setup block" "setup view" diff "hold block" "hold view" diff]
puts $file $header
puts $file [string repeat - [string length $header]]
puts $file [join $lines \n]
puts $file ""
puts $file $summary
close $file
puts $summary
