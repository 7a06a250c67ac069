# Scan flops in place of the plain ones

source $::env(FLOW_SCRIPTS)/checks.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# swap
# Until the chains are stitched by location after global placement, the scan input hangs on the scan enable
# too. It is then constant in both modes, as a tie would hold it, and needs no tie cell of its own.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SI] connect $scan_en
  [$flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, scan enable on [llength [$scan_en getITerms]] pins"

# what must not remain
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] is a [[$inst getMaster] getName], which has no scan twin"
  }
}

check_constraints
