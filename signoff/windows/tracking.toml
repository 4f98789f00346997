# Tracking: from the first cancelled sample after the handover to the last
# received sample of the workload run
[power]
from_ns = 306144
to_ns = 581769

# At most 75% of the tracking power of release 1.1 (20.20 mW, run power-01)
[[goal]]
figure = "power_mw"
max = 15.15
