# Scan chains stitched by location

set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A flop whose data comes straight from an input port is the first stage behind that port, and a chain must not
# end there.
proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]

# Ports in their order along the south edge, so that neighbouring pins take neighbouring strips.
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set in_pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend chains [list $chain [[$in_pin getBBox] xMin]]
}
set chains [lmap entry [lsort -integer -index 1 $chains] {lindex $entry 0}]
set chain_count [llength $chains]

# Vertical strips of equal flop counts, one a chain. Each chain runs north in the strip's west half and comes
# back south in its east half, so both of its ends lie near the south edge.
set flops [lsort -integer -index 1 $flops]
set lengths {}
set start 0
foreach chain $chains {
  set index [lsearch $chains $chain]
  set end [expr {$start + $flop_count / $chain_count + ($index < $flop_count % $chain_count)}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [lmap entry [concat $north $south] {lindex $entry 0}]

  set last [expr {[llength $order] - 1}]
  if {[first_stage [lindex $order $last]]} {
    set other $last
    while {[first_stage [lindex $order $other]]} {
      incr other -1
    }
    set flop [lindex $order $other]
    lset order $other [lindex $order $last]
    lset order $last $flop
  }

  # stitch
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The chain's last output replaces the constant that synthesis drove the scan output with.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $old_net
  }
  $out_port connect $previous

  lappend lengths [llength $order]
}

# balance and leftovers
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $chain_count chains of $shortest to $longest flops, $flop_count flops in all"
if {$longest > 1.1 * $shortest} {
  error "scan: chains differ by more than 10%"
}
set left [llength [lsearch -all [lmap iterm [$scan_en getITerms] {[$iterm getMTerm] getName}] SI]]
if {$left} {
  error "scan: $left scan inputs still on the scan enable"
}
