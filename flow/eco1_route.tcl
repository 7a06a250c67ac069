# Routing of the touched nets, repair of setup and hold at both corners, fill

source $::env(FLOW_SCRIPTS)/eco1_load.tcl
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set rules $::env(RCX_RULES)

# Every cell of release 1.0 stays where it is while the new ones are routed and repaired.
set new_names [lmap register $eco_registers {string map {[ \\[ ] \\]} [lindex $register 0]}]
set locked {}
foreach inst [$block getInsts] {
  if {![string match ${prefix}* [$inst getName]] && [$inst getName] ni $new_names \
      && [odb::dbBoolProperty_find $inst eco_added] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

source [file dirname [info script]]/../tools/hooks/route_incremental.tcl
source [file dirname [info script]]/../tools/hooks/repair_routed.tcl
incremental_route_begin

# touched nets
# The earlier stages took the wires off every net whose pins changed. Each is joined again here, inside the
# session, so that routing counts it as edited.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
    continue
  }
  # A port's own cell is dont_touch, and its pins cannot be joined again.
  set iterm NULL
  foreach candidate $iterms {
    if {![[$candidate getInst] isDoNotTouch]} {
      set iterm $candidate
      break
    }
  }
  if {$iterm eq "NULL"} {
    error "eco: every pin of the touched net [$net getName] is on a dont_touch cell"
  }
  $iterm disconnect
  $iterm connect $net
  incr touched
}
puts "eco: $touched touched nets to route"
puts "eco: routed [incremental_route_finish $rules]"

# The new cells crowd the channels beside the register files, where routing leaves markers that it does not
# close by itself (trial t2: 547 after 18 minutes), so the markers are mended before and after repair.
set mend_rounds $::env(MEND_ROUNDS)
puts "eco: [incremental_route_mend $mend_rounds] router markers left after mending"

# repair
# Setup and hold at both corners with the flow's margins, as the flow's repair after global routing.
# The patch changes no port path, and sign-off times those of release 1.0 against the neighbours' clock. In this
# session the layout constraints' output holds read as missed, and repair put 926 hold buffers ahead of the
# output ports, which made every output about 200 ps later (trial e4). Hold repair here leaves the port paths
# out, for the repair only: the exceptions are taken back before anything is written.
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
puts "eco: repaired [routed_repair $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) $rules]"
unset_path_exceptions -hold -from [all_inputs]
unset_path_exceptions -hold -to [all_outputs]

puts "eco: [incremental_route_mend $mend_rounds] router markers left after repair"

# Repair may remove a buffer of release 1.0, so the locked cells are found again by name.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
drt::check_drc -output_file $::env(DRC_REPORT)

write_db $::env(ROUTE_ODB)
write_sdc $::env(ROUTE_SDC)
