# Before the clock tree

set block [ord::get_db_block]

# clock gates by load
# Each gate takes the smallest size whose drive suits the registers behind it, so that its own delay, which
# counts in its branch, stays short.
set gate_sizes {{8 ICGx1} {16 ICGx2} {32 ICGx3} {64 ICGx4} {100000 ICGx5}}
set resized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^ICGx[0-9p]+(DC)?(_ASAP7_75t_[A-Z]+)$} $master_name -> dc suffix]} {
    continue
  }
  set load [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  foreach size $gate_sizes {
    lassign $size most cell
    if {$load <= $most} {
      break
    }
  }
  set wanted [[ord::get_db] findMaster $cell$suffix]
  if {[$wanted getName] ne $master_name} {
    $inst swapMaster $wanted
    incr resized
  }
}
puts "clock: $resized clock gates resized to their load"

# macro clock pins
# The tree builder would give the register files a tree of their own, clocked well before the flops beside them.
# We take their clock pins off the clock here and hang them on the register tree once it stands.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {rclk wclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend ::macro_clock_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "clock: [llength $::macro_clock_pins] macro clock pins taken off for the tree"
