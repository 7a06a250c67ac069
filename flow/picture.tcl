# Pictures of the design: the placed cells with their density, or the routed wires

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
set routed [info exists ::env(ROUTED_DEF)]
read_def [expr {$routed ? $::env(ROUTED_DEF) : $::env(PLACED_DEF)}]

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set plain [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]

if {$routed} {
  # routed, small enough for the README
  save_image -resolution [expr {$height / 300}] {*}$plain $::env(PICTURE_DIR)/route.png
} else {
  set resolution [expr {$height / 900}]
  save_image -resolution $resolution {*}$plain $::env(PICTURE_DIR)/place.png
  save_image -resolution $resolution {*}$plain -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_DIR)/place_density.png

  # A small copy for the README, where cells are too small to draw, so the density map stands for them
  set small [expr {$height / 400}]
  save_image -resolution $small {*}$plain -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_DIR)/place_small.png
}
