# LEF abstract and the timing view of one corner for chip integration, one corner a session

set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)

source [file dirname [info script]]/corner_libs.tcl
read_corner_libs $::env(PLATFORM_DIR) $corner
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# The tool's own title lines and comments are replaced before the views are committed, and the clock-to-output
# arcs get the derates that the tool leaves out of them.
source [file dirname [info script]]/../tools/hooks/view_edits.tcl

# abstract
# The abstract is the same at every corner, so the slow session writes it. The tool's obstructions cover every
# layer up to M9, over the supply pins too, so they are written again: M1 to M7 closed over the whole outline,
# because the block's own signals fill them, and on M8 the block's straps, which the top must not cross. M9 holds
# only the supply pins.
if {$corner eq "slow"} {
  set raw $out/l2pf.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "%g %g %g %g" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstructions "    LAYER $layer ;\n      RECT  $outline ;\n"
  }
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M8"} continue
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "handoff: no M8 straps in the layout"
  }
  append obstructions "    LAYER M8 ;\n"
  foreach strap [lsort -integer -index 1 [lsort -unique $straps]] {
    append obstructions "      RECT  [join [lmap value $strap {format %g [expr {double($value) / $units}]}]] ;\n"
  }
  append obstructions "  END\n"

  set source [open $raw]
  set text [read $source]
  close $source
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    error "handoff: no OBS section in the written abstract"
  }
  set text [string replace $text [lindex $span 0]+1 [lindex $span 1] $obstructions]
  set sink [open $out/l2pf.lef w]
  puts -nonewline $sink $text
  close $sink
  file delete $raw
  retitle_lef $out/l2pf.lef "LEF abstract of l2pf, written by make handoff from the routed layout"
  puts "handoff: l2pf.lef written, [llength [lsort -unique $straps]] M8 straps as obstructions"
}

# constraints
# The view is written without the constraints' driving cells, because a driver would be counted into every arc
# of the model, and the integration's own drivers take its place. The scan enable is left free, so that the
# view holds the arcs of both modes and scan_en gets its own.
set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set filtered [file join $out l2pf_$corner.view.sdc]
set sink [open $filtered w]
set dropped 0
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" $line] || [string match "set_case_analysis * scan_en*" $line]} {
    incr dropped
  } else {
    puts $sink $line
  }
}
if {$dropped != 2} {
  error "handoff: expected one driving cell and one case analysis on scan_en in the constraints, found $dropped lines"
}
close $sink
set ::clock_tree_built 1
read_sdc $filtered

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/l2pf_$corner.spef
read_spef $out/l2pf_$corner.spef

write_timing_model -library_name l2pf_$corner $out/l2pf_$corner.lib

# derates
# The view's setup and hold arcs carry the constraints' derates, its clock-to-output arcs are given them here, so
# the top reads the view without a derate of its own. One design-wide figure each way, for cells and wires alike,
# is expected. The register files' own derates are left out, which holds while no output comes from one.
set derates {}
foreach line [split $text \n] {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay\s*$} $line -> side value kind]} {
    dict set derates $side $kind $value
  }
}
foreach side {early late} {
  if {![dict exists $derates $side cell] || ![dict exists $derates $side net] \
      || [dict get $derates $side cell] != [dict get $derates $side net]} {
    error "handoff: the $side derates of cells and wires must be given once and be equal, not '$derates'"
  }
}
set tables [derate_output_arcs $out/l2pf_$corner.lib [dict get $derates early cell] [dict get $derates late cell]]
puts "handoff: $tables clock-to-output tables derated"
retitle_liberty $out/l2pf_$corner.lib "Liberty view of l2pf at the $corner corner, written by make handoff from the routed layout" \
  "Each clock-to-output arc comes twice: the group with an sdf_cond holds the earliest delays, for hold."
file delete $filtered
puts "handoff: l2pf_$corner.lib written"
