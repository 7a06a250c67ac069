# README picture of the routed block: macros, cell rows and the clock tree

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

# clock tree, traced from the clk port
# A cell belongs to the tree when its output net is a clock net, so the trace passes buffers, inverters and
# clock gates and stops at the flops and register files. A net whose loads all lie in the tree is a branch,
# any other is a leaf net.
set pending [list [[$block findBTerm clk] getNet]]
set branches {}
set leaves {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inner 0
    foreach output [[$iterm getInst] getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
        lappend pending $next
        set inner 1
      }
    }
    if {!$inner} { incr sinks }
  }
  if {$sinks} { lappend leaves $net } else { lappend branches $net }
}
if {![llength $branches] || ![llength $leaves]} {
  error "no clock tree below the clk port in $::env(ROUTED_DEF)"
}
puts "clock tree: [llength $branches] branch nets, [llength $leaves] leaf nets"

# display
# The cells' outlines merge into a noisy grey at this scale, which makes the file half as large again, so
# the cells are hidden and the M1 power rails mark the rows in flat dark grey.
foreach kind {Signal Clock} {
  gui::set_display_controls "Nets/$kind" visible false
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M1" color "#404040"
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false

# macros, leaf nets and branches
# Selected nets are drawn above the highlights and thicker, so the branches are selected.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] 2
  }
}
foreach net $leaves {
  gui::highlight_net [$net getName] 6
}
foreach net $branches {
  gui::selection_add_net [$net getName]
}

# 800 pixels wide
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 800.0}]
set picture $::env(PICTURE_DIR)/layout.png
# save_image only warns when it cannot write the file.
file delete $picture
save_image -area $area -resolution $resolution $picture
if {![file exists $picture]} {
  error "no picture written to $picture"
}
