# Acquisition: from the START write to the handover of the workload run
[power]
from_ns = 3493
to_ns = 306075

# Not above the acquisition power of release 1.1 (28.05 mW, run power-01)
[[goal]]
figure = "power_mw"
max = 28.05
