# Picture of the routed design for the README, signal wires shown and the power mesh hidden

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(ROUTED_DEF)

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set plain [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]
save_image -resolution [expr {$height / 300}] {*}$plain $::env(PICTURE_DIR)/route.png
