# garonne_sic_eco1: release 1.1, the counter clear and version register made as an ECO on the
# routed database of release 1.0; the same limits as 1.0, its outline included
include = "signoff/garonne_sic.limits.toml"
