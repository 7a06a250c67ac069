include = "signoff/l2pf_eco1.limits.toml"
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/l2pf.v"
def = "build/eco1/results/6_final.def"
gds = "build/eco1/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's register-file views with their placeholder power taken out (scripts/macro_lib.py), so that each macro
# counts with the specification's power alone in the power and drop analysis.
[[macro]]
name = "fakeregfile_128x64"
lib = "build/macros/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = "build/macros/fakeregfile_32x46.lib"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/macros/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan, and the chains are stitched by location after global placement"

# Bits of a command that the interface leaves unused: write data above the widest writable field (Register map:
# bits not listed ignore writes) and the two ignored fields of the packet (Control channel).
[[allow]]
what = "unread_input"
names = ["cfg_in_data[4]", "cfg_in_data[5]", "cfg_in_data[6]", "cfg_in_data[7]", "cfg_in_data[12]", "cfg_in_data[13]", "cfg_in_data[14]", "cfg_in_data[15]", "cfg_in_data[16]", "cfg_in_data[17]", "cfg_in_data[18]", "cfg_in_data[19]", "cfg_in_data[20]", "cfg_in_data[21]", "cfg_in_data[22]", "cfg_in_data[23]", "cfg_in_data[24]", "cfg_in_data[25]", "cfg_in_data[26]", "cfg_in_data[27]", "cfg_in_data[28]", "cfg_in_data[29]", "cfg_in_data[30]", "cfg_in_data[31]", "cfg_in_data[44]", "cfg_in_data[45]", "cfg_in_data[46]", "cfg_in_data[47]", "cfg_in_data[56]", "cfg_in_data[57]", "cfg_in_data[58]", "cfg_in_data[59]", "cfg_in_data[60]", "cfg_in_data[61]"]
reason = "unused bits of the command packet, which the interface specification says are ignored"

# The ECO starts from release 1.0's routed and finished layout, whose ports, pins, outline, clock tree and cell
# places must stay. The patch removes the cells that fed only changed registers and adds the new cones, flops and
# repair cells, and the new flops hang on leaves of the tree.
[frozen]
start = "build/results/asap7/l2pf/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The 176 new flops (newest_epoch, 10 a bank, and walk_behind, 1 a bank) are new sinks of the clock tree.
except = ["g_bank*.u_bank.newest_epoch*", "g_bank*.u_bank.walk_behind*"]
reason = "functional ECO 1: new flops on leaves of the tree, cells of the old cones removed"

# size of the change
# The patch stage adds 4,912 cells (4,514 of the new cones, 176 flops and 222 inverters and ties for reused
# nets), removes 1,279 cells of the old cones and one hold buffer of a scan hop, and leaves 8,117 nets to
# route. Each bound allows a quarter more for the repair after routing. No cell of release 1.0 may move.
[[goal]]
figure = "cells_added"
max = 6150

[[goal]]
figure = "cells_removed"
max = 1600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10150
