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
# Exceptions: the 216 new flops (newest_epoch, 10 a bank, walk_behind, 1 a bank, and the queue's 40 of
# r_line_held) are new sinks of the tree; scan_head_kept, one a bank, keeps its flop and place but takes the
# patched netlist's name, since synthesis now maps it as a flop without a synchronous set, and the check sees the
# old name removed and the new one added; every other name is a cell of an old cone that the patch removed.
# `make eco1-except` writes the list.
# except list: written by scripts/eco_frozen_except.py from the patch stage's report; do not edit by hand
except = [
  "g_bank*.u_bank.newest_epoch*",
  "g_bank*.u_bank.walk_behind*",
  "g_bank*.u_bank.scan_head_kept$_*",
  "u_queue.r_line_held*",
  "u_queue.u_held_gate.u_icg_part*",
  "eco1_clock_*",
  "_070832_",
  "_071612_",
  "_071615_",
  "_071621_",
  "_071639_",
  "_071641_",
  "_071642_",
  "_071643_",
  "_071644_",
  "_071645_",
  "_071646_",
  "_071663_",
  "_071664_",
  "_071665_",
  "_071669_",
  "_074711_",
  "_075051_",
  "_075052_",
  "_075053_",
  "_075054_",
  "_075055_",
  "_075077_",
  "_075078_",
  "_075184_",
  "_075189_",
  "_075204_",
  "_075206_",
  "_075245_",
  "_075288_",
  "_075302_",
  "_075372_",
  "_075478_",
  "_075479_",
  "_075489_",
  "_075490_",
  "_075491_",
  "_075511_",
  "_075512_",
  "_075621_",
  "_075629_",
  "_075711_",
  "_075732_",
  "_075733_",
  "_075734_",
  "_075740_",
  "_075742_",
  "_075757_",
  "_075758_",
  "_075762_",
  "_075763_",
  "_075801_",
  "_075822_",
  "_075823_",
  "_075828_",
  "_075829_",
  "_075847_",
  "_075848_",
  "_075849_",
  "_075850_",
  "_075851_",
  "_075864_",
  "_075867_",
  "_075885_",
  "_075887_",
  "_075888_",
  "_075889_",
  "_075890_",
  "_075891_",
  "_075892_",
  "_075893_",
  "_075894_",
  "_075910_",
  "_075914_",
  "_076000_",
  "_076538_",
  "_076590_",
  "_076700_",
  "_076724_",
  "_076726_",
  "_076742_",
  "_076745_",
  "_076746_",
  "_076763_",
  "_076764_",
  "_076765_",
  "_076766_",
  "_076767_",
  "_076836_",
  "_077552_",
  "_077559_",
  "_077579_",
  "_077580_",
  "_077581_",
  "_078528_",
  "_078533_",
  "_078554_",
  "_078555_",
  "_078556_",
  "_078557_",
  "_078558_",
  "_078561_",
  "_079410_",
  "_079430_",
  "_079431_",
  "_079432_",
  "_079439_",
  "_079450_",
  "_079451_",
  "_079457_",
  "_079485_",
  "_079494_",
  "_079495_",
  "_079507_",
  "_079508_",
  "_079516_",
  "_079517_",
  "_079524_",
  "_079526_",
  "_079527_",
  "_079559_",
  "_079560_",
  "_081576_",
  "_081578_",
  "_083661_",
  "_084537_",
  "_084818_",
  "_087456_",
  "_087457_",
  "_087458_",
  "_087459_",
  "_087460_",
  "_087461_",
  "_087462_",
  "_087463_",
  "_087464_",
  "_087465_",
  "_087466_",
  "_087467_",
  "_092517_",
  "_092518_",
  "_092519_",
  "_092520_",
  "_092521_",
  "_092522_",
  "_092523_",
  "_092524_",
  "_092525_",
  "_092526_",
  "_092527_",
  "_092528_",
  "_092532_",
  "_092533_",
  "_092534_",
  "_092539_",
  "_092540_",
  "_092541_",
  "_092542_",
  "_092543_",
  "_092547_",
  "_092548_",
  "_092549_",
  "_092550_",
  "_092551_",
  "_092552_",
  "_092553_",
  "_092554_",
  "_092555_",
  "_092556_",
  "_092557_",
  "_092560_",
  "_092561_",
  "_092563_",
  "_092564_",
  "_092585_",
  "_092586_",
  "_092589_",
  "_092590_",
  "_092640_",
  "_092641_",
  "_092746_",
  "_092748_",
  "_092749_",
  "_092757_",
  "_092760_",
  "_092802_",
  "_092803_",
  "_092947_",
  "_092950_",
  "_092952_",
  "_092953_",
  "_092954_",
  "_092955_",
  "_092956_",
  "_092957_",
  "_092958_",
  "_092959_",
  "_092960_",
  "_092961_",
  "_092962_",
  "_092963_",
  "_092964_",
  "_092988_",
  "_093003_",
  "_093007_",
  "_093009_",
  "_093026_",
  "_093027_",
  "_093070_",
  "_093071_",
  "_093072_",
  "_093073_",
  "_093478_",
  "_093479_",
  "_093480_",
  "_093687_",
  "_093689_",
  "_093767_",
  "_093776_",
  "_093784_",
  "_093794_",
  "_093800_",
  "_093801_",
  "_093802_",
  "_093803_",
  "_093804_",
  "_093805_",
  "_093806_",
  "_093807_",
  "_093808_",
  "_093809_",
  "_093810_",
  "_093811_",
  "_093812_",
  "_093813_",
  "_093814_",
  "_093815_",
  "_093816_",
  "_093817_",
  "_093818_",
  "_093819_",
  "_093820_",
  "_093821_",
  "_093822_",
  "_093823_",
  "_093824_",
  "_093825_",
  "_093826_",
  "_093827_",
  "_093828_",
  "_093829_",
  "_093830_",
  "_093831_",
  "_093832_",
  "_093833_",
  "_093834_",
  "_093835_",
  "_094048_",
  "_094219_",
  "_094220_",
  "_094372_",
  "_094374_",
  "_094375_",
  "_094425_",
  "_094426_",
  "_094432_",
  "_094703_",
  "_096853_",
  "_096907_",
  "_096908_",
  "_097114_",
  "_097116_",
  "_097117_",
  "_097204_",
  "_097323_",
  "_097327_",
  "_097329_",
  "_099030_",
  "_099031_",
  "_099035_",
  "_099036_",
  "_099193_",
  "_099195_",
  "_099196_",
  "_099227_",
  "_099228_",
  "_099229_",
  "_099231_",
  "_099232_",
  "_099235_",
  "_099236_",
  "_099237_",
  "_099238_",
  "_099265_",
  "_099267_",
  "_099296_",
  "_099297_",
  "_099308_",
  "_099309_",
  "_099310_",
  "_099311_",
  "_099312_",
  "_099313_",
  "_099314_",
  "_099315_",
  "_099316_",
  "_099317_",
  "_099318_",
  "_099319_",
  "_099344_",
  "_099486_",
  "_099679_",
  "_099686_",
  "_099687_",
  "_099688_",
  "_099689_",
  "_099690_",
  "_099691_",
  "_099692_",
  "_099693_",
  "_099694_",
  "_099695_",
  "_099696_",
  "_099697_",
  "_099869_",
  "_099870_",
  "_099931_",
  "_099932_",
  "_099933_",
  "_099934_",
  "_100024_",
  "_100025_",
  "_100026_",
  "_100027_",
  "_100029_",
  "_100030_",
  "_100031_",
  "_100032_",
  "_100033_",
  "_100034_",
  "_100035_",
  "_100051_",
  "_100052_",
  "_100053_",
  "_100054_",
  "_100055_",
  "_100135_",
  "_100136_",
  "_100137_",
  "_100138_",
  "_100139_",
  "_100140_",
  "_100141_",
  "_100142_",
  "_100143_",
  "_100144_",
  "_100145_",
  "_100146_",
  "_100180_",
  "_100181_",
  "_100248_",
  "_100249_",
  "_100250_",
  "_100251_",
  "_100252_",
  "_100253_",
  "_100254_",
  "_100255_",
  "_100256_",
  "_100257_",
  "_100258_",
  "_100259_",
  "_100260_",
  "_100261_",
  "_100262_",
  "_100263_",
  "_100264_",
  "_100265_",
  "_100266_",
  "_100267_",
  "_100268_",
  "_100269_",
  "_100270_",
  "_100271_",
  "_100272_",
  "_100273_",
  "_100274_",
  "_100275_",
  "_100276_",
  "_100277_",
  "_100278_",
  "_100279_",
  "_100280_",
  "_100281_",
  "_100282_",
  "_100283_",
  "_100284_",
  "_100285_",
  "_100286_",
  "_100287_",
  "_100711_",
  "_100725_",
  "_100728_",
  "_100729_",
  "_100732_",
  "_100733_",
  "_100737_",
  "_100751_",
  "_101054_",
  "_101055_",
  "_102272_",
  "_102273_",
  "_102274_",
  "_102289_",
  "_102290_",
  "_102291_",
  "_102292_",
  "_102295_",
  "_102296_",
  "_102297_",
  "_102298_",
  "_102299_",
  "_102300_",
  "_102301_",
  "_102302_",
  "_102303_",
  "_102304_",
  "_102305_",
  "_102311_",
  "_102326_",
  "_102327_",
  "_102328_",
  "_102329_",
  "_102330_",
  "_102331_",
  "_102332_",
  "_102333_",
  "_102334_",
  "_102335_",
  "_102336_",
  "_102337_",
  "_102349_",
  "_102391_",
  "_102400_",
  "_102401_",
  "_102402_",
  "_102403_",
  "_102404_",
  "_102405_",
  "_102406_",
  "_102407_",
  "_102408_",
  "_102409_",
  "_102410_",
  "_102411_",
  "_102412_",
  "_102436_",
  "_102437_",
  "_102438_",
  "_102604_",
  "_102605_",
  "_102606_",
  "_102607_",
  "_102608_",
  "_102609_",
  "_102610_",
  "_102611_",
  "_102612_",
  "_102613_",
  "_102614_",
  "_102621_",
  "_102628_",
  "_102629_",
  "_102630_",
  "_102631_",
  "_102635_",
  "_102636_",
  "_102656_",
  "_102657_",
  "_102658_",
  "_102659_",
  "_102696_",
  "_102697_",
  "_102698_",
  "_102699_",
  "_102700_",
  "_102701_",
  "_102702_",
  "_102703_",
  "_102704_",
  "_102705_",
  "_102706_",
  "_102707_",
  "_102722_",
  "_102723_",
  "_102724_",
  "_102725_",
  "_102726_",
  "_102727_",
  "_102728_",
  "_102729_",
  "_102730_",
  "_102731_",
  "_102732_",
  "_102733_",
  "_102734_",
  "_102949_",
  "_102950_",
  "_102951_",
  "_102952_",
  "_102953_",
  "_102954_",
  "_102976_",
  "_102980_",
  "_102981_",
  "_102987_",
  "_102997_",
  "_103012_",
  "_103140_",
  "_103174_",
  "_103175_",
  "_103176_",
  "_103177_",
  "_103178_",
  "_103513_",
  "_103615_",
  "_103616_",
  "_103617_",
  "_103618_",
  "_103619_",
  "_103620_",
  "_103621_",
  "_103622_",
  "_103623_",
  "_103624_",
  "_103625_",
  "_103626_",
  "_103633_",
  "_103655_",
  "_103656_",
  "_103657_",
  "_103658_",
  "_103659_",
  "_103660_",
  "_103661_",
  "_103662_",
  "_103663_",
  "_103664_",
  "_103665_",
  "_103666_",
  "_103667_",
  "_103728_",
  "_103729_",
  "_103730_",
  "_104061_",
  "_104371_",
  "_104372_",
  "_104412_",
  "_104413_",
  "_104845_",
  "_104846_",
  "_104847_",
  "_104848_",
  "_104849_",
  "_104971_",
  "_105015_",
  "_105066_",
  "_105074_",
  "_105076_",
  "_105077_",
  "_105130_",
  "_105131_",
  "_105132_",
  "_105133_",
  "_105134_",
  "_105135_",
  "_105153_",
  "_105154_",
  "_105155_",
  "_105156_",
  "_105157_",
  "_105158_",
  "_105159_",
  "_105160_",
  "_105161_",
  "_105162_",
  "_105163_",
  "_105164_",
  "_105165_",
  "_105166_",
  "_105167_",
  "_105168_",
  "_105169_",
  "_105173_",
  "_105174_",
  "_105175_",
  "_105176_",
  "_105177_",
  "_105178_",
  "_105179_",
  "_105180_",
  "_105181_",
  "_105182_",
  "_105183_",
  "_105184_",
  "_105185_",
  "_105186_",
  "_105187_",
  "_105188_",
  "_105189_",
  "_105190_",
  "_105191_",
  "_105192_",
  "_105193_",
  "_105194_",
  "_105195_",
  "_105196_",
  "_105197_",
  "_105198_",
  "_105199_",
  "_105200_",
  "_105201_",
  "_105260_",
  "_105415_",
  "_105422_",
  "_105643_",
  "_105660_",
  "_105661_",
  "_105662_",
  "_105663_",
  "_105664_",
  "_105665_",
  "_105666_",
  "_105667_",
  "_105668_",
  "_105669_",
  "_105670_",
  "_105671_",
  "_105711_",
  "_105727_",
  "_105730_",
  "_105731_",
  "_105732_",
  "_105733_",
  "_105734_",
  "_105735_",
  "_105736_",
  "_105737_",
  "_105738_",
  "_105739_",
  "_105741_",
  "_105742_",
  "_105745_",
  "_105746_",
  "_105749_",
  "_105750_",
  "_105751_",
  "_105752_",
  "_105753_",
  "_105754_",
  "_105755_",
  "_105756_",
  "_105757_",
  "_105758_",
  "_105759_",
  "_105760_",
  "_105761_",
  "_105762_",
  "_105763_",
  "_105764_",
  "_105765_",
  "_105776_",
  "_105777_",
  "_105780_",
  "_105781_",
  "_105963_",
  "_106141_",
  "_106142_",
  "_106158_",
  "_106159_",
  "_106160_",
  "_106161_",
  "_106162_",
  "_106163_",
  "_106165_",
  "_106166_",
  "_106168_",
  "_106169_",
  "_106170_",
  "_106171_",
  "_106178_",
  "_106179_",
  "_106180_",
  "_108598_",
  "_108599_",
  "_108600_",
  "_108601_",
  "_108602_",
  "_108603_",
  "_108604_",
  "_108605_",
  "_108606_",
  "_108607_",
  "_108608_",
  "_108609_",
  "_108610_",
  "_108611_",
  "_108612_",
  "_108613_",
  "_108618_",
  "_108672_",
  "_108686_",
  "_108689_",
  "_108720_",
  "_108721_",
  "_108779_",
  "_108780_",
  "_108792_",
  "_108793_",
  "_108794_",
  "_108796_",
  "_108797_",
  "_108798_",
  "_108799_",
  "_108800_",
  "_108801_",
  "_108802_",
  "_108803_",
  "_108804_",
  "_108805_",
  "_108814_",
  "_108815_",
  "_108816_",
  "_108817_",
  "_108855_",
  "_109203_",
  "_109204_",
  "_109205_",
  "_109206_",
  "_109207_",
  "_109208_",
  "_109209_",
  "_109210_",
  "_109211_",
  "_109212_",
  "_109213_",
  "_109214_",
  "_109215_",
  "_109216_",
  "_109217_",
  "_109218_",
  "_109219_",
  "_109220_",
  "_109222_",
  "_109223_",
  "_109229_",
  "_109230_",
  "_109231_",
  "_109232_",
  "_109233_",
  "_109234_",
  "_109235_",
  "_109236_",
  "_109237_",
  "_109240_",
  "_109364_",
  "_109365_",
  "_109366_",
  "_109367_",
  "_109368_",
  "_109369_",
  "_109370_",
  "_109371_",
  "_109372_",
  "_109373_",
  "_109374_",
  "_109565_",
  "_109597_",
  "_109599_",
  "_109600_",
  "_109601_",
  "_109602_",
  "_109603_",
  "_109604_",
  "_109605_",
  "_109606_",
  "_109607_",
  "_109608_",
  "_109609_",
  "_109610_",
  "_109646_",
  "_109668_",
  "_109669_",
  "_109671_",
  "_109672_",
  "_109673_",
  "_109674_",
  "_109675_",
  "_109732_",
  "_109822_",
  "_109823_",
  "_109828_",
  "_109829_",
  "_109949_",
  "_110582_",
  "_110583_",
  "_110584_",
  "_110585_",
  "_110588_",
  "_110589_",
  "_110590_",
  "_110591_",
  "_110592_",
  "_110593_",
  "_110595_",
  "_110596_",
  "_110597_",
  "_110598_",
  "_110599_",
  "_110600_",
  "_110601_",
  "_110602_",
  "_110603_",
  "_110604_",
  "_110605_",
  "_110606_",
  "_110607_",
  "_110608_",
  "_110609_",
  "_110610_",
  "_110611_",
  "_110612_",
  "_110613_",
  "_110614_",
  "_110616_",
  "_110617_",
  "_110618_",
  "_110619_",
  "_110620_",
  "_110621_",
  "_110622_",
  "_110623_",
  "_110624_",
  "_110625_",
  "_110626_",
  "_110627_",
  "_110628_",
  "_110629_",
  "_110630_",
  "_110631_",
  "_110632_",
  "_110635_",
  "_110636_",
  "_110699_",
  "_110700_",
  "_110701_",
  "_110702_",
  "_110703_",
  "_110704_",
  "_110705_",
  "_110706_",
  "_110707_",
  "_110708_",
  "_110709_",
  "_110710_",
  "_110711_",
  "_110835_",
  "_110836_",
  "_110837_",
  "_110838_",
  "_110839_",
  "_110840_",
  "_110841_",
  "_110842_",
  "_110843_",
  "_110844_",
  "_110846_",
  "_110847_",
  "_110852_",
  "_110853_",
  "_110856_",
  "_110857_",
  "_110858_",
  "_110859_",
  "_110860_",
  "_110861_",
  "_110862_",
  "_110863_",
  "_110864_",
  "_110865_",
  "_110866_",
  "_110867_",
  "_110868_",
  "_110869_",
  "_110870_",
  "_110872_",
  "_110873_",
  "_110874_",
  "_110875_",
  "_110876_",
  "_110877_",
  "_110878_",
  "_110879_",
  "_110880_",
  "_110881_",
  "_110882_",
  "_110883_",
  "_110884_",
  "_110914_",
  "_110926_",
  "_110927_",
  "_110928_",
  "_110929_",
  "_110930_",
  "_110931_",
  "_110932_",
  "_110933_",
  "_110934_",
  "_110935_",
  "_110936_",
  "_110937_",
  "_110938_",
  "_110941_",
  "_110942_",
  "_110956_",
  "_110960_",
  "_110961_",
  "_110962_",
  "_110966_",
  "_110967_",
  "_110968_",
  "_110969_",
  "_110970_",
  "_110971_",
  "_110972_",
  "_110973_",
  "_110977_",
  "_110978_",
  "_110979_",
  "_110980_",
  "_110981_",
  "_110982_",
  "_110983_",
  "_110984_",
  "_110985_",
  "_110986_",
  "_110987_",
  "_110988_",
  "_110989_",
  "_111104_",
  "_111105_",
  "_111106_",
  "_111108_",
  "_111109_",
  "_111110_",
  "_111111_",
  "_111112_",
  "_111113_",
  "_111114_",
  "_111221_",
  "_111222_",
  "_111247_",
  "_111248_",
  "_111249_",
  "_111250_",
  "_111251_",
  "_111252_",
  "_111253_",
  "_111254_",
  "_111255_",
  "_111256_",
  "_111257_",
  "_111258_",
  "_111259_",
  "_111260_",
  "_111261_",
  "_111262_",
  "_111263_",
  "_111264_",
  "_111699_",
  "_113756_",
  "_113758_",
  "_113760_",
  "_113764_",
  "_113765_",
  "_113766_",
  "_113767_",
  "_113768_",
  "_113769_",
  "_113770_",
  "_113771_",
  "_113794_",
  "_113795_",
  "_113799_",
  "_113815_",
  "_113816_",
  "_113817_",
  "_113818_",
  "_113830_",
  "_113831_",
  "_113832_",
  "_113899_",
  "_113900_",
  "_113901_",
  "_113902_",
  "_113903_",
  "_113904_",
  "_113905_",
  "_113906_",
  "_113907_",
  "_113908_",
  "_113909_",
  "_113910_",
  "_113911_",
  "_113912_",
  "_113913_",
  "_113914_",
  "_113915_",
  "_113916_",
  "_113917_",
  "_113918_",
  "_113919_",
  "_113920_",
  "_113921_",
  "_113922_",
  "_113923_",
  "_113924_",
  "_113925_",
  "_113926_",
  "_113927_",
  "_113928_",
  "_113941_",
  "_113959_",
  "_113960_",
  "_114339_",
  "_114342_",
  "_114343_",
  "_114344_",
  "_114345_",
  "_114346_",
  "_114347_",
  "_114348_",
  "_114349_",
  "_114350_",
  "_114356_",
  "_114358_",
  "_114359_",
  "_114360_",
  "_114361_",
  "_114362_",
  "_114363_",
  "_114364_",
  "_114365_",
  "_114366_",
  "_114367_",
  "_114368_",
  "_114369_",
  "_114370_",
  "_114371_",
  "_114372_",
  "_114373_",
  "_114374_",
  "_114375_",
  "_114376_",
  "_114377_",
  "_114378_",
  "_114379_",
  "_114380_",
  "_114382_",
  "_114383_",
  "_114384_",
  "_114385_",
  "_114387_",
  "_114388_",
  "_114392_",
  "_114395_",
  "_114396_",
  "_114397_",
  "_114466_",
  "_114467_",
  "_114468_",
  "_114470_",
  "_114471_",
  "_114472_",
  "_114473_",
  "_114474_",
  "_114475_",
  "_114495_",
  "_114496_",
  "_114497_",
  "_114498_",
  "_114501_",
  "_114502_",
  "_114541_",
  "_114542_",
  "_114543_",
  "_114544_",
  "_114545_",
  "_114546_",
  "_114547_",
  "_114548_",
  "_114549_",
  "_114550_",
  "_114551_",
  "_114552_",
  "_114553_",
  "_114554_",
  "_114562_",
  "_114563_",
  "_114564_",
  "_114565_",
  "_114566_",
  "_114567_",
  "_114568_",
  "_114569_",
  "_114570_",
  "_114571_",
  "_114572_",
  "_114573_",
  "_114574_",
  "_114575_",
  "_114576_",
  "_114577_",
  "_114588_",
  "_114589_",
  "_114590_",
  "_114621_",
  "_114622_",
  "_114623_",
  "_114624_",
  "_114664_",
  "_114665_",
  "_114666_",
  "_114667_",
  "_114668_",
  "_114669_",
  "_114670_",
  "_114671_",
  "_114672_",
  "_114673_",
  "_114674_",
  "_114675_",
  "_114676_",
  "_114677_",
  "_114678_",
  "_114679_",
  "_114680_",
  "_114681_",
  "_114682_",
  "_114683_",
  "_114684_",
  "_114685_",
  "_114686_",
  "_114687_",
  "_114688_",
  "_114689_",
  "_114690_",
  "_114691_",
  "_114692_",
  "_114693_",
  "_114694_",
  "_114695_",
  "_114696_",
  "_114697_",
  "_114698_",
  "_114699_",
  "_114700_",
  "_114701_",
  "_114752_",
  "_114753_",
  "_114776_",
  "_114777_",
  "_114782_",
  "_114783_",
  "_114934_",
  "_114935_",
  "_114936_",
  "_114937_",
  "_114938_",
  "_114939_",
  "_114940_",
  "_115026_",
  "_115027_",
  "_115028_",
  "_115029_",
  "_115030_",
  "_115031_",
  "_115036_",
  "_115037_",
  "_115038_",
  "_115039_",
  "_115040_",
  "_115041_",
  "_115042_",
  "_115045_",
  "_115053_",
  "_115054_",
  "_116998_",
  "_116999_",
  "_117001_",
  "_117008_",
  "_117014_",
  "_117228_",
  "_117229_",
  "_117230_",
  "_117231_",
  "_117232_",
  "_117233_",
  "_117234_",
  "_117235_",
  "_117236_",
  "_117237_",
  "_117238_",
  "_117239_",
  "_117240_",
  "_117241_",
  "_117242_",
  "_117243_",
  "_117244_",
  "_117262_",
  "_117265_",
  "_117267_",
  "_117268_",
  "_117269_",
  "_117271_",
  "_117272_",
  "_117273_",
  "_117274_",
  "_117275_",
  "_117351_",
  "_117352_",
  "_117353_",
  "_117354_",
  "_117355_",
  "_117356_",
  "_117380_",
  "_117381_",
  "_117382_",
  "_117383_",
  "_117384_",
  "_117463_",
  "_117464_",
  "_117465_",
  "_117842_",
  "_117845_",
  "_117846_",
  "_117847_",
  "_117848_",
  "_117849_",
  "_117850_",
  "_117851_",
  "_117852_",
  "_117882_",
  "_117883_",
  "_117884_",
  "_117885_",
  "_117886_",
  "_117887_",
  "_117888_",
  "_117889_",
  "_117890_",
  "_117891_",
  "_117892_",
  "_117893_",
  "_117894_",
  "_117896_",
  "_117897_",
  "_117898_",
  "_117899_",
  "_117900_",
  "_117901_",
  "_117902_",
  "_117903_",
  "_117904_",
  "_117905_",
  "_117906_",
  "_117907_",
  "_117908_",
  "_117909_",
  "_117910_",
  "_117911_",
  "_117912_",
  "_118342_",
  "_118343_",
  "_118344_",
  "_118345_",
  "_118346_",
  "_118347_",
  "_118348_",
  "_118349_",
  "_118350_",
  "_118351_",
  "hold18908",
  "hold19403",
  "hold19564",
  "rebuffer11204",
  "rebuffer11292",
  "rebuffer11321",
  "rebuffer11341",
  "rebuffer11518",
  "rebuffer12708",
  "rebuffer12843",
  "rebuffer13213",
  "rebuffer13283",
  "rebuffer13397",
  "rebuffer13417",
  "rebuffer13418",
  "rebuffer13419",
  "rebuffer13442",
  "rebuffer13470",
  "rebuffer13471",
  "rebuffer13483",
  "rebuffer13530",
  "rebuffer14439",
  "rebuffer14491",
  "rebuffer14681",
  "rebuffer1718",
  "rebuffer1728",
  "rebuffer3236",
  "rebuffer3247",
  "rebuffer3403",
  "rebuffer7595",
  "rebuffer9496",
  "rebuffer9702",
  "rebuffer9802",
  "rebuffer9809",
  "rebuffer9833",
  "rebuffer9840",
  "rebuffer9848",
  "rebuffer9853",
  "rebuffer9860",
  "rebuffer9879",
  "rebuffer9896",
  "remap13874",
  "remap14078",
  "remap14080",
  "remap14083",
  "remap14084",
  "remap14085",
  "remap14086",
  "remap14094",
  "remap14114",
  "remap14962",
  "remap14963",
  "remap14988",
  "remap14989",
  "remap15022",
  "remap15023",
  "remap15025",
  "remap15026",
  "remap15028",
  "remap15029",
  "remap15030",
  "remap15031",
  "remap15032",
  "remap15033",
  "remap15036",
  "remap15040",
  "remap15041",
  "remap15042",
  "remap15043",
  "remap15048",
  "remap15049",
  "remap15050",
  "remap15051",
  "remap15054",
  "remap15055",
  "remap15056",
  "remap15057",
  "remap15058",
  "remap15064",
  "remap15065",
  "remap15066",
  "remap15067",
  "remap15069",
  "remap15070",
  "remap15071",
]
# end of the except list
reason = "functional ECO 1: new flops on leaves of the tree, one renamed flop a bank, cells of the old cones removed"

# size of the change
# Trial e4 (the ECO stages at cd0a5ab on release 1.0's routed database): the patch adds 4,913 cells (the new
# cones, 176 flops, inverters and ties for reused nets) and removes 1,279; placement and the repair after
# routing add about 1,100 buffers and resized copies, and fill is placed again where new cells went, so that
# sign-off counted 7,713 cells added, 1,553 removed, none resized or moved, and 15,246 nets rerouted. Each
# bound allows a tenth more than that; no cell of release 1.0 may move. The layout of release 1.1 (trial e7,
# with the pointers' clock gates opened by the newest check) removes 1,355 in the patch, and sign-off counts
# 5,938 added, 1,629 removed and 12,036 nets rerouted.
[[goal]]
figure = "cells_added"
max = 8500

[[goal]]
figure = "cells_removed"
max = 1700

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16800

# hand-off views of release 1.1, committed beside release 1.0's and equal to the ones that make eco1-handoff
# builds
[[rebuilt]]
committed = "views/eco1/l2pf.lef"
built = "build/eco1/handoff/l2pf.lef"

[[rebuilt]]
committed = "views/eco1/l2pf_*.lib"
built = "build/eco1/handoff/l2pf_*.lib"
