# pcec sign-off configuration of release 1.2.1: the functional ECO on the
# routed layout of release 1.2 (eco/1.2.1, make eco-function). Its RTL is
# rtl/ with the patches of release 1.3 reversed (make eco-rtl).

include = ["signoff/pcec.limits.toml", "signoff/pcec_power.toml", "signoff/pcec_common.toml", "signoff/pcec_apb_reset.toml"]
design = "build/eco/design.json"
# Patience 10 and 50 leave the mutant proofs at the same CPU limit of 20 s
# and the four survivors undecided (runs/function-05.rst), so the default
# margin on the other checks' time-outs is kept
patience = 2

[files]
synth = "build/eco/synth/pcec.v"
def = "build/eco/final/pcec.def"
gds = "build/eco/final/pcec.gds"

# The ECO replaces the logic in front of the registers that eco/1.2.1/registers.txt
# lists, so the logic differs by design and is proved by the equiv and rtl
# checks instead. Every other cell, the clock tree, the pins and the outline
# stay as release 1.2 placed them.
[frozen]
start = "build/pcec/final/pcec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The logic that fed only the old D pins of those registers is removed, as
# the functional ECO's log lists it ("ECO: 69 cells removed")
except = [
  "_052809_", "_052810_", "_052811_", "_052813_", "_052814_", "_052815_", "_052816_",
  "_052817_", "_052818_", "_062166_", "_062167_", "_062168_", "_062169_", "_062170_",
  "_062171_", "_062172_", "_062173_", "_062174_", "_062175_", "_062176_", "_062177_",
  "_062178_", "_062179_", "_062180_", "_062181_", "_062182_", "_062183_", "_062184_",
  "_062185_", "_062186_", "_062187_", "_062188_", "_075156_", "_075157_", "_075158_",
  "_075159_", "_075160_", "_075161_", "_075162_", "_075163_", "_075164_", "_075165_",
  "_075166_", "_075167_", "_075168_", "_075169_", "_075170_", "_075171_", "_075172_",
  "_075173_", "_075174_", "_075229_", "_075230_", "_075231_", "_075232_", "_075233_",
  "_075234_", "_075235_", "_075236_", "_075237_", "_075238_", "_075239_", "_075240_",
  "_081629_", "_081734_", "_082137_", "_086813_", "rebuffer13837", "rebuffer16028"
]
reason = "a functional ECO of release 1.2 adds the new logic and removes the logic that it replaces, and no other cell moves"

[[fault]]
patch = "tests/cases/faults/final_load.patch"
build = "make eco-rtl"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/final_delay_early.patch"
build = "make eco-rtl"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/upper_limit.patch"
build = "make eco-rtl"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/short_refusal.patch"
build = "make eco-rtl"
fails = "bench"

[[rebuilt]]
committed = "views/pcec.lef"
built = "build/pcec/views/pcec.lef"

[[rebuilt]]
committed = "views/pcec_slow_1p08V_125C.lib"
built = "build/pcec/views/pcec_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/pcec_typ_1p20V_25C.lib"
built = "build/pcec/views/pcec_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/pcec_fast_1p32V_m40C.lib"
built = "build/pcec/views/pcec_fast_1p32V_m40C.lib"
