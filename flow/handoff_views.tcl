# LEF abstract and the timing view of one corner for chip integration, one corner a session

set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)

source [file dirname [info script]]/corner_libs.tcl
read_corner_libs $::env(PLATFORM_DIR) $corner
read_db $::env(LAYOUT_ODB)

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/l2pf.lef
}

# constraints
# The view is written without the constraints' driving cells, because a driver would be counted into every arc
# of the model, and the integration's own drivers take its place.
set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set filtered [file join $out l2pf_$corner.view.sdc]
set sink [open $filtered w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sink $line
  }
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
file delete $filtered
puts "handoff: l2pf_$corner.lib written"
