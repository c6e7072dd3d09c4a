# ==============================================================================
# ttm_chip_eco3.toml : sign-off configuration of release 2.2
# ==============================================================================

include  = ["signoff/ttm_chip.limits.toml", "signoff/ttm_chip.common.toml"]
name     = "ttm_chip_eco3"
design   = "build/eco3/design.json"
patience = 3

# The patched RTL's synthesis is the reference of the equivalence check
[files]
synth = "build/eco3/synth/ttm_chip.v"
def   = "build/eco3/final/ttm_chip.def"
gds   = "build/eco3/final/ttm_chip_filled.gds"

# The extra rules run in windows on this layout, as for release 2.1
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Release 2.1's routed database
# ------------------------------------------------------------------------------

[frozen]
start = "build/flow/final/ttm_chip.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Workload power of release 2.0, 10% below release 1.2's 83.29 mW (run 17)
[[goal]]
figure = "power_mw"
max    = 74.9

# Three NAND2 hold gates, one for each group of at most eight enables in a
# channel, and one AND2 in front of each of the 16 memory enables
[[goal]]
figure = "cells_added"
max    = 19

[[goal]]
figure = "cells_moved"
max    = 0

# The 16 request nets, which lose their enable pin, the 16 new enable nets,
# the three hold nets, and the scan_en and test_mode nets that each hold
# gate taps
[[goal]]
figure = "nets_rerouted"
max    = 41
