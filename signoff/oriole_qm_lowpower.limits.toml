# ORIOLE-QM release 1.2 limits: those of 1.0, and the power of the workload run
include = "signoff/oriole_qm.limits.toml"

# Power of the whole workload run, in functional mode at the typical corner
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"
from_ns = 0

[[goal]]
figure = "power_mw"
max = 34.0

[[goal]]
figure = "clock_power_mw"
max = 12.0

# The workload run of 1.0 and 1.1 lasts 149,711 ns
[[goal]]
figure = "workload_ns"
min = 149560
max = 149860
