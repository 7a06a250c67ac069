# Checks that stop the flow

# Constraints without gaps, and none that names what the netlist lacks.
proc check_constraints {} {
  with_output_to_variable gaps {
    check_setup -verbose
  }
  if {[string trim $gaps] ne ""} {
    puts $gaps
    error "constraints: check_setup reports gaps"
  }

  # The flow keeps only what matched when it first read the file, so we read the source once more to see the rest.
  with_output_to_variable reading {
    read_sdc $::env(LAYOUT_SDC)
  }
  if {[regexp -nocase {warning|error} $reading]} {
    puts $reading
    error "constraints: $::env(LAYOUT_SDC) names objects that the netlist lacks"
  }
}

# Macros fixed on the placement grid, inside the core, each with its keep-out, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name is off the placement grid"
    }
    if {[$inst getHalo] eq "NULL"} {
      lappend faults "$name has no halo"
    }
  }

  foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }

  if {[llength $faults]} {
    puts [join $faults \n]
    error "macros: [llength $faults] faults"
  }
  puts "macros: [llength $macros] fixed on the grid, inside the core, apart"
}

# Every supply pin on its net, and each supply net in one piece. It connects nothing itself, so a pin that the
# flow left open is reported, not mended.
proc check_supplies {floorplanning} {
  set block [ord::get_db_block]

  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    puts [join [lrange $open 0 19] \n]
    error "supplies: [llength $open] supply pins on no net"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {$floorplanning} {
      check_power_grid -net [$net getName] -floorplanning
    } else {
      check_power_grid -net [$net getName]
    }
  }
  puts "supplies: every supply pin connected, grid in one piece"
}
