# The whole workload run, not above the 21.7 mW of release 1.1 (signoff-07)
[[goal]]
figure = "power_mw"
max = 21.7
