# pcec sign-off configuration: the layout of release 1.2, before the
# functional ECOs, built from rtl/ with the patches of eco/ reversed (make
# base-rtl). The released layout, its views and its power windows are judged
# by signoff/pcec_metal.toml.

include = ["signoff/pcec.limits.toml", "signoff/pcec_power.toml", "signoff/pcec_common.toml", "signoff/pcec_apb_reset.toml"]
design = "build/base/design.json"
patience = 2

[files]
synth = "build/pcec/synth/pcec.v"
def = "build/pcec/final/pcec.def"
gds = "build/pcec/final/pcec.gds"

[[fault]]
patch = "tests/cases/faults/final_load.patch"
build = "make base-rtl"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/final_delay_early.patch"
build = "make base-rtl"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/upper_limit.patch"
build = "make base-rtl"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/short_refusal.patch"
build = "make base-rtl"
fails = "bench"
