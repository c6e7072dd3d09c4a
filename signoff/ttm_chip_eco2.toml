# ==============================================================================
# ttm_chip_eco2.toml : sign-off configuration of release 1.2
# ==============================================================================

include  = ["signoff/ttm_chip.limits.toml", "signoff/ttm_chip.common.toml"]
name     = "ttm_chip_eco2"
design   = "build/eco1/design.json"
patience = 3

# Release 1.1's patched RTL and its synthesis stay the references
[files]
synth = "build/eco1/synth/ttm_chip.v"
def   = "build/eco2/final/ttm_chip.def"
gds   = "build/eco2/final/ttm_chip_filled.gds"

# ------------------------------------------------------------------------------
# Release 1.1's routed database
# ------------------------------------------------------------------------------

# The change is eight supply straps on TopMetal1 and TopMetal2 with their
# TopVia2 cuts. Every cell, every connection and all wiring from Metal1 to
# Metal5 stay as they were.
[frozen]
start  = "build/eco1/final/ttm_chip.def"
keep   = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The count of rerouted nets takes in VDD and VSS, whose special wiring the
# straps change, and an except applies to the frozen items, not to it. Every
# other net keeps its wiring.
[[goal]]
figure = "signal_nets_rerouted"
value  = "nets_rerouted - 2"
max    = 0
