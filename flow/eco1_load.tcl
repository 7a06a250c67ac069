# Both corners of the flow, an ECO stage's database and the layout constraints on the built tree

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT_ODB)
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

# The port budgets count from the tree's mean arrival, which the constraints measure when they are read. Read
# once on an ideal clock, they took the output hold budget at -99.6 ps for release 1.0's -32.4 ps, and the
# routing stage's repair then either delayed every output by about 200 ps (trial e4) or left the flow's last
# report 49.7 ps short of hold on the outputs (trial e5). As the clock tree stage of release 1.0 does, they are
# read again with the clock propagated on estimated wires, so that the budgets are release 1.0's.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
