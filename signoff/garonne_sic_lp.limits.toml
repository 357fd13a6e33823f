# garonne_sic_lp: release 1.1-lp, the RTL of release 1.1 laid out again for power; the limits of
# 1.0, its outline included, and a power goal on the sign-off workload
include = "signoff/garonne_sic.limits.toml"

# power measured as for releases 1.0 and 1.1: the workload run in mode func at the typical corner
[power]
mode = "func"
corner = "typ_1p20V_25C"

# at most 45.0 mW (release 1.1: 50.1 mW)
[[goal]]
figure = "power_mw"
max = 45.0
