# pcec sign-off configuration of release 1.3: the functional ECO of release
# 1.3 on the layout of release 1.2.1 (eco/1.3, make eco-function-13), then the
# metal change that opens the monitor's keep-out (make keepout). Its RTL is
# rtl/ itself.

include = ["signoff/pcec.limits.toml", "signoff/pcec_power.toml", "signoff/pcec_common.toml", "signoff/pcec_apb_reset.toml"]
design = "design.json"
# Patience 10 and 50 leave the mutant proofs at the same CPU limit of 20 s
# and the four survivors undecided (runs/function-05.rst), so the default
# margin on the other checks' time-outs is kept
patience = 2

# The synthesized netlist is that of release 1.2.1 with the cones of the
# changed registers from the synthesis of rtl/ (make eco-function-13). A
# whole synthesis of rtl/ builds the lane multipliers anew, and the equiv
# check left 26 registers of u_corr.u_lane2 undecided against it. The rtl
# check compares the final netlist with rtl/ itself.
[files]
synth = "build/eco13/netlist/pcec.v"
def = "build/keepout/final/pcec.def"
gds = "build/keepout/final/pcec.gds"

# Only wires change, but for the buffers that keep the rerouted nets within
# their slew limit and the fill cells that made room for them
[frozen]
start = "build/eco13/final/pcec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
except = [
  "keepout_buffer_0", "keepout_buffer_1", "keepout_buffer_2", "keepout_buffer_3",
  "keepout_buffer_4", "keepout_buffer_5", "keepout_buffer_6", "keepout_buffer_7",
  "keepout_buffer_8", "keepout_buffer_9", "keepout_buffer_10", "keepout_buffer_11",
  "keepout_buffer_12", "keepout_buffer_13", "FILLER_195_1793", "FILLER_195_1801",
  "FILLER_204_1632", "FILLER_204_1640", "FILLER_204_1644", "FILLER_204_1646", "FILLER_209_1664",
  "FILLER_209_1791", "FILLER_209_1799", "FILLER_210_1771", "FILLER_210_1779", "FILLER_210_1781",
  "FILLER_211_1632", "FILLER_211_1640", "FILLER_211_1644", "FILLER_211_1646", "FILLER_212_1735",
  "FILLER_212_1743", "FILLER_213_1608", "FILLER_213_1616", "FILLER_213_1655", "FILLER_216_1656",
  "FILLER_217_1739", "FILLER_217_1747", "FILLER_217_1810", "FILLER_220_1835", "FILLER_221_1760",
  "FILLER_195_1797", "FILLER_195_1806", "FILLER_195_1808", "FILLER_204_1636", "FILLER_204_1638",
  "FILLER_210_1773", "FILLER_211_1636", "FILLER_211_1638", "FILLER_212_1744", "FILLER_212_1748",
  "FILLER_212_1750", "FILLER_213_1610", "FILLER_213_1619", "FILLER_213_1623", "FILLER_217_1743",
  "FILLER_217_1753"
]
reason = "each buffer drives a net that the route around the keep-out brought within 10% of the 0.6 ns slew limit, and sits beside the net's driver in place of fill cells, whose rows are filled again (build/keepout/keepout_nets.rpt)"

[[fault]]
patch = "tests/cases/faults/final_load.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/final_delay_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/upper_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/short_refusal.patch"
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

[[rebuilt]]
committed = "views/pcec_shift_slow_1p08V_125C.lib"
built = "build/pcec/views/pcec_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/pcec_shift_typ_1p20V_25C.lib"
built = "build/pcec/views/pcec_shift_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/pcec_shift_fast_1p32V_m40C.lib"
built = "build/pcec/views/pcec_shift_fast_1p32V_m40C.lib"
