# pcec configuration of the functional ECO of release 1.3 alone, on the
# layout of release 1.2.1 (eco/1.3, make eco-function-13). make signoff runs
# only its frozen check, because the released layout, that of the keep-out
# change on top of it, is judged whole by signoff/pcec_metal.toml.

include = ["signoff/pcec.limits.toml", "signoff/pcec_power.toml", "signoff/pcec_common.toml", "signoff/pcec_apb_reset.toml"]
design = "design.json"
patience = 2

# The synthesized netlist is that of release 1.2.1 with the cones of the
# changed registers from the synthesis of rtl/ (make eco-function-13). A
# whole synthesis of rtl/ builds the lane multipliers anew, and the equiv
# check left 26 registers of u_corr.u_lane2 undecided against it. The rtl
# check compares the final netlist with rtl/ itself.
[files]
synth = "build/eco13/netlist/pcec.v"
def = "build/eco13/final/pcec.def"
gds = "build/eco13/final/pcec.gds"

# The ECO replaces the logic in front of the registers and the clock gate
# that eco/1.3/registers.txt lists. The logic that fed only their old inputs
# is removed, as the functional ECO's log lists it ("ECO: 425 cells
# removed"), and every other cell, the clock tree, the pins and the outline
# stay as release 1.2.1 placed them.
[frozen]
start = "build/eco/final/pcec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_052773_", "_053563_", "_053564_", "_053565_", "_053567_", "_053568_", "_054254_", "_054275_",
  "_061725_", "_061726_", "_061727_", "_061733_", "_061734_", "_061735_", "_061741_", "_061742_",
  "_061744_", "_061745_", "_061750_", "_061751_", "_061757_", "_061758_", "_061759_", "_061760_",
  "_061761_", "_061767_", "_061768_", "_061769_", "_061770_", "_061771_", "_061772_", "_061776_",
  "_061777_", "_061778_", "_061781_", "_061782_", "_061783_", "_061784_", "_061785_", "_061786_",
  "_061787_", "_061788_", "_061789_", "_061790_", "_061791_", "_061792_", "_061793_", "_061794_",
  "_061795_", "_061796_", "_061797_", "_061798_", "_061799_", "_061800_", "_061801_", "_061802_",
  "_061803_", "_061805_", "_061806_", "_061807_", "_061808_", "_061809_", "_061810_", "_061811_",
  "_061812_", "_061813_", "_061814_", "_061815_", "_061816_", "_061817_", "_061818_", "_061819_",
  "_061820_", "_061821_", "_061822_", "_061823_", "_061824_", "_061825_", "_061826_", "_061827_",
  "_061828_", "_061829_", "_061830_", "_061831_", "_061832_", "_061833_", "_061834_", "_061835_",
  "_061836_", "_061837_", "_061838_", "_061839_", "_061840_", "_061841_", "_061842_", "_061843_",
  "_061844_", "_061845_", "_061846_", "_061847_", "_061848_", "_061849_", "_061850_", "_061851_",
  "_061852_", "_061853_", "_061854_", "_061855_", "_061856_", "_061857_", "_061858_", "_061859_",
  "_061860_", "_061861_", "_061862_", "_061863_", "_061864_", "_061865_", "_061866_", "_061867_",
  "_061868_", "_061869_", "_061870_", "_061871_", "_061872_", "_061873_", "_061874_", "_061875_",
  "_061876_", "_061877_", "_061878_", "_061879_", "_061880_", "_061881_", "_061882_", "_061883_",
  "_061884_", "_061885_", "_061886_", "_061887_", "_061888_", "_061889_", "_061890_", "_061891_",
  "_061892_", "_061893_", "_061894_", "_061895_", "_061896_", "_061897_", "_061898_", "_061899_",
  "_068190_", "_070332_", "_070333_", "_070345_", "_074379_", "_075001_", "_075002_", "_075003_",
  "_075004_", "_075006_", "_075007_", "_075008_", "_075009_", "_075015_", "_075016_", "_075017_",
  "_075018_", "_075019_", "_075020_", "_075021_", "_075022_", "_075023_", "_075024_", "_075025_",
  "_075026_", "_075027_", "_075028_", "_075029_", "_075030_", "_075031_", "_075032_", "_075033_",
  "_075034_", "_075035_", "_075036_", "_075037_", "_075038_", "_075039_", "_075040_", "_075041_",
  "_075042_", "_075043_", "_075044_", "_075045_", "_075046_", "_075047_", "_075048_", "_075049_",
  "_075050_", "_075051_", "_075052_", "_075053_", "_075054_", "_075055_", "_075056_", "_075057_",
  "_075058_", "_075059_", "_075060_", "_075061_", "_075062_", "_075063_", "_075064_", "_075065_",
  "_075066_", "_075067_", "_075068_", "_075069_", "_075070_", "_075071_", "_075072_", "_075073_",
  "_075074_", "_075075_", "_075076_", "_075077_", "_075078_", "_075079_", "_075080_", "_075081_",
  "_075082_", "_075083_", "_075084_", "_075085_", "_075086_", "_075087_", "_075088_", "_075089_",
  "_075090_", "_075091_", "_075092_", "_075093_", "_075094_", "_075095_", "_075096_", "_075097_",
  "_075098_", "_075099_", "_075100_", "_075101_", "_075102_", "_075103_", "_075104_", "_075105_",
  "_075106_", "_075107_", "_075108_", "_075109_", "_075110_", "_075111_", "_075112_", "_075113_",
  "_075114_", "_075115_", "_075116_", "_075117_", "_075118_", "_075119_", "_075120_", "_075121_",
  "_075122_", "_075123_", "_075124_", "_075125_", "_075126_", "_075127_", "_075128_", "_075129_",
  "_075130_", "_075131_", "_075132_", "_075133_", "_075134_", "_075135_", "_075136_", "_075137_",
  "_075138_", "_075139_", "_075140_", "_075141_", "_075142_", "_075143_", "_075144_", "_075145_",
  "_075146_", "_075147_", "_075148_", "_075149_", "_075150_", "_075151_", "_075152_", "_075153_",
  "_075154_", "_082145_", "_085929_", "_085940_", "_090219_", "_090268_", "_090269_",
  "fanout19107", "fanout22445", "fanout22452", "fanout22454", "fanout22456", "fanout22457",
  "fanout22469", "hold22311", "input7455", "rebuffer11234", "rebuffer11236", "rebuffer11258",
  "rebuffer11259", "rebuffer11260", "rebuffer11261", "rebuffer11267", "rebuffer11277",
  "rebuffer11278", "rebuffer11294", "rebuffer12518", "rebuffer12740", "rebuffer12741",
  "rebuffer12742", "rebuffer12743", "rebuffer12957", "rebuffer12958", "rebuffer12959",
  "rebuffer12960", "rebuffer13058", "rebuffer13059", "rebuffer13060", "rebuffer13061",
  "rebuffer13062", "rebuffer13063", "rebuffer13279", "rebuffer13280", "rebuffer13281",
  "rebuffer13282", "rebuffer13462", "rebuffer13463", "rebuffer13596", "rebuffer13597",
  "rebuffer13598", "rebuffer13599", "rebuffer13600", "rebuffer13601", "rebuffer16413",
  "rebuffer16419", "rebuffer16438", "rebuffer16439", "rebuffer16478", "rebuffer16603",
  "rebuffer16604", "rebuffer16605", "rebuffer16606", "rebuffer16607", "rebuffer16608",
  "rebuffer16609", "rebuffer16610", "rebuffer16611", "rebuffer16612", "rebuffer16643",
  "rebuffer16644", "rebuffer16645", "rebuffer16646", "rebuffer17590", "rebuffer17621",
  "rebuffer17741", "rebuffer17835", "rebuffer17882", "rebuffer17883", "rebuffer17949",
  "rebuffer17950", "rebuffer17980", "rebuffer17981", "rebuffer18007", "rebuffer18135",
  "rebuffer18659", "rebuffer19830", "rebuffer19831", "rebuffer19832", "rebuffer19833",
  "rebuffer19834", "rebuffer20421", "rebuffer20422", "rebuffer20423", "rebuffer20508",
  "rebuffer20509", "rebuffer20652", "rebuffer20656", "rebuffer20674", "rebuffer20675",
  "rebuffer20718", "rebuffer6082", "rebuffer6083", "rebuffer6446", "rebuffer6447", "rebuffer6464",
  "rebuffer6468", "rebuffer6469", "rebuffer6470", "rebuffer6471", "rebuffer6472", "rebuffer6473",
  "rebuffer6474", "rebuffer6475", "rebuffer6477", "rebuffer6480", "rebuffer6481", "rebuffer6576",
  "rebuffer6829", "rebuffer8840", "rebuffer8921", "rebuffer9177"
]
reason = "a functional ECO of release 1.2.1 adds the new logic and removes the logic that it replaces, and no other cell moves"
