# garonne_sic_eco2: release 1.2, the equalizer's start gain and VERSION changed in the metal
# layers of release 1.1's routed layout; the limits of 1.0, its outline included, and what a
# metal-only change keeps: the base layers (every cell, spares and fill included, with its
# master, place and orientation), the ports, pins, pin order, outline and clock tree, and the
# layers from Metal5 to TopMetal1, which carry the recording-bus corridor, spines, straps and
# trunk; routing.top_layer keeps everything above
include = "signoff/garonne_sic.limits.toml"

[frozen]
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
