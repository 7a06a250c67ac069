include = "signoff/l2pf_1200_lp.limits.toml"
design = "build/l2pf_1200/design.json"
patience = 3

# The level's build folder; a trial layout elsewhere is judged with -D level=FOLDER.
[vars]
level = "build/l2pf_1200_lp"

# The level's layout is the ECO of the queue's line hold on trial lp10e, in the level's folder line/.
[files]
synth = "$level/line/synth/l2pf.v"
def = "$level/line/results/6_final.def"
gds = "$level/line/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2pf_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2pf_1200/shift.sdc"]

# The kit's register-file views with their placeholder power taken out (scripts/macro_lib.py), so that each macro
# counts with the grade's power alone in the power and drop analysis.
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

# Directed cases on the bank's stride fit test, which the grade computes without a carry chain. The main bench
# never steps an entry by 4 KB or more, so a mutant of the fit test survived it (grade trial g3). The sign-off
# command counts an extra bench for the bench, coverage and mutant checks, but not at a release.
[[extra_bench]]
top = "l2pf_stride_fit_tb"
files = ["tests/stride_fit_tb.sv"]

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

# The level is laid out anew, but it takes release 1.0's place on the chip with release 1.0's LEF, so its ports,
# pins, their order and the outline must be release 1.0's.
[frozen]
start = "build/results/asap7/l2pf/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 drops into release 1.0's place on the floor with the same LEF"

# hand-off views of the level, committed beside the releases' and equal to the ones that make lp-handoff builds
[[rebuilt]]
committed = "views/l2pf_1200_lp/l2pf.lef"
built = "$level/line/handoff/l2pf.lef"

[[rebuilt]]
committed = "views/l2pf_1200_lp/l2pf_*.lib"
built = "$level/line/handoff/l2pf_*.lib"
