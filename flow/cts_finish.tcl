# After the clock tree

set block [ord::get_db_block]

# tree evened out
# The tree builder holds its own skew to about 44 ps, which routing took to 61 ps at the slow corner (run p11). A
# tighter -max_skew (25 or 32) built a deeper tree whose latency ran over the 380 ps cap. Two rounds of
# evening out here gave 50 ps among the flops after routing.
source [file dirname [info script]]/../tools/hooks/tree_even.tcl

# register-file branches
# The register files' clock pins still land about 25 ps before the flops' mean at the slow corner, so each
# register file's own clock buffer gets one more buffer ahead of it, after the tree is evened out: put in
# before, it left the evening out nothing to gain.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set macro_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *_clock_buffer]
unset_dont_touch [get_cells *_clock_buffer]
foreach buffer [lmap name $macro_buffers {$block findInst $name}] {
  set input [$buffer findITerm A]
  set tree_net [$input getNet]
  set name [$buffer getName]_delay
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block $delay_master $name]
  [$delay findITerm A] connect $tree_net
  [$delay findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$buffer getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}
set_dont_touch [get_cells {*_clock_buffer *_clock_buffer_delay}]
puts "clock: [llength $macro_buffers] register-file clock buffers behind one more buffer"

# timing repair on the built tree
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
