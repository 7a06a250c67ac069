# Port cells beside their pins

# Global placement puts a port's buffer anywhere between the pin and the logic behind it, up to 114 um inside
# (train_pc_hash[25] in run r1). A Liberty view lumps that wire into the pin's capacitance, so the top's driver
# sees one load where the block sees a resistive line: that port read 12.6 ps better hold in the view than in
# the block, both driven by the constraints' BUFx4. Each port's first or last cell is placed at its pin here,
# and a port without a buffer of its own gets one, unless nothing reads it, so the wire that the view cannot
# describe is a few microns.
# Timing repair after the tree took such buffers out again and moved others back inland (trial p19), so the
# port cells are made one size and kept from repair. Repair still buffers the wire behind them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc port_cell {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

set port_cells {}
set moved 0
set added 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND CLOCK} || [$port getName] eq "clk"} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "ports: [$port getName] has no net"
  }
  if {![llength [$net getITerms]]} {
    continue
  }
  set cell [port_cell $net]

  # a buffer of its own
  # The port's net is renamed after the port once the buffer stands, because a netlist writer printed an inner
  # net that kept a port's name (scan_in[0], from the scan step) as the port itself.
  if {$cell eq "NULL"} {
    set name [string map {[ _ ] _} [$port getName]]_port
    set cell [odb::dbInst_create $block $port_master $name]
    set port_net [odb::dbNet_create $block ${name}_net]
    $port disconnect
    $port connect $port_net
    if {[$port getIoType] eq "INPUT"} {
      [$cell findITerm A] connect $port_net
      [$cell findITerm Y] connect $net
    } else {
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $port_net
    }
    $net rename ${name}_inner
    $port_net rename [$port getName]
    incr added
  }

  if {[$cell getMaster] ne $port_master} {
    $cell swapMaster $port_master
  }

  # inside the core, level with the pin
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set master [$cell getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend port_cells $cell
  incr moved
}
set_dont_touch [get_cells [lmap cell $port_cells {string map {\\ {}} [$cell getName]}]]
puts "ports: $moved port cells placed at their pins, $added of them new buffers"
