# Tracking: from the first cancelled sample after the handover (eight clk
# cycles after it) to the last received sample of the workload run, in the
# times of the release 1.3 and 1.4 workload (handover at 306,213 ns, 138 ns
# later than in release 1.2, and the last received sample as much later)
[power]
from_ns = 306282
to_ns = 581907

# At most 75% of the tracking power of release 1.1 (20.20 mW, run power-01)
[[goal]]
figure = "power_mw"
max = 15.15
