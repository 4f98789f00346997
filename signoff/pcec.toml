# pcec sign-off configuration: the layout of release 1.2, before the
# functional ECO. The released layout, its views and its power windows are
# judged by signoff/pcec_eco.toml.

include = ["signoff/pcec.limits.toml", "signoff/pcec_power.toml", "signoff/pcec_common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/pcec/synth/pcec.v"
def = "build/pcec/final/pcec.def"
gds = "build/pcec/final/pcec.gds"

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
