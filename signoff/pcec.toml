# pcec sign-off configuration

include = "signoff/pcec.limits.toml"
design = "design.json"

[files]
synth = "build/pcec/synth/pcec.v"
def = "build/pcec/final/pcec.def"
gds = "build/pcec/final/pcec.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcec_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"
