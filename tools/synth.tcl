# Synthesis of l2pf at the slow corner with gatesyn

set_thread_count $::env(THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# The register files give their times in ns, so their Liberty goes last and the cells' ps stay the unit.
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# sources
read_rtl -top $::env(TOP) -parameter BANKS=$::env(BANKS) {*}$::env(RTL_FILES)

# registers
# Every register of the RTL keeps its own flop, so that sign-off can pair the netlist with the source by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# results
write_netlist $::env(NETLIST)
write_register_record $::env(SYNTH_REPORTS)/registers.tsv
report_results > $::env(SYNTH_REPORTS)/results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/cells.txt
report_estimate -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
