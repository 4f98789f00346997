# Acquisition: from the START write to the handover of the workload run. The
# workload's log of release 1.3 and 1.4 gives START at 3,633 ns and the
# handover at 306,213 ns, 140 and 138 ns later than in release 1.2, because
# the bench now waits for the first status copy after the opening reset.
[power]
from_ns = 3633
to_ns = 306213

# Not above the acquisition power of release 1.1 (28.05 mW, run power-01)
[[goal]]
figure = "power_mw"
max = 28.05
