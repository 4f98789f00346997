# Power of the workload run in one window of its time: the configuration of
# the block with the window's file added, chosen by -D window=NAME.
include = ["signoff/pcec_link.toml", "signoff/windows/$window.toml"]
name = "pcec-$window"

[vars]
window = "tracking"
