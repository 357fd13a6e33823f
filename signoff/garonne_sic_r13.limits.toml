# garonne_sic_r13: release 1.3, the RTL of release 1.2 with the DCD column update's sign taken from
# each row's own coordinate and the framing mended after words discarded at a full sample FIFO;
# the limits of 1.0, its outline included
include = "signoff/garonne_sic.limits.toml"
