# Stop checks on the saved floorplan, as it is or with one planted fault

source $::env(FLOW_SCRIPTS)/checks.tcl

set check $::env(CHECK)
set fault $::env(FAULT)
set fault_dir $::env(FAULT_DIR)

# design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

# constraints
set file [open $::env(FUNC_SDC)]
set constraints [read $file]
close $file
switch $fault {
  missing_port {
    append constraints "set_output_delay {*}\$outside -max 420 \[get_ports cfg_out_parity\]\n"
    puts "planted: an output delay on cfg_out_parity, which the netlist lacks"
  }
  open_output {
    if {[regsub -all {(set_output_delay [^\n]*)\mcfg_in_ready } $constraints {\1} constraints] != 2} {
      error "self-test: the constraints no longer give cfg_in_ready its two output delays"
    }
    puts "planted: cfg_in_ready without an output delay"
  }
}
if {$fault in {missing_port open_output}} {
  set ::env(FUNC_SDC) $fault_dir/$fault.sdc
  set file [open $::env(FUNC_SDC) w]
  puts -nonewline $file $constraints
  close $file
}
read_sdc $::env(FUNC_SDC)

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro [lindex $macros 0]

# The floorplan holds its macros firm, so a move frees one for the moment and firms it up again.
proc move_macro {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

switch $fault {
  off_grid {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$macro getLocation] x y
    move_macro $macro [expr {$x + $site_width / 2}] $y
    puts "planted: [$macro getName] half a site east"
  }
  unfixed {
    $macro setPlacementStatus PLACED
    puts "planted: [$macro getName] placed, not fixed"
  }
  overlap {
    # A twin of the same size keeps the moved macro inside the core, so that only the overlap is new.
    foreach other [lrange $macros 1 end] {
      if {[$other getMaster] eq [$macro getMaster]} {
        break
      }
    }
    move_macro $other {*}[$macro getLocation]
    puts "planted: [$other getName] on top of [$macro getName]"
  }
}

# supplies
if {$fault eq "open_supply"} {
  foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {![[$inst getMaster] isBlock] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
      break
    }
  }
  $pin disconnect
  puts "planted: [$inst getName]/VDD on no net"
}

if {$fault eq "broken_grid"} {
  set removed 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "planted: $removed pieces of the VDD straps on M5 removed"
}

# check
switch $check {
  constraints {
    check_constraints
  }
  macros {
    check_macros
  }
  supplies {
    check_supplies 1
  }
}
puts "$check: passed"
