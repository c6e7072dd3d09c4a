# ==============================================================================
# ttm_chip_eco4.toml : sign-off configuration of release 2.4
# ==============================================================================

include  = ["signoff/ttm_chip.limits.toml", "signoff/ttm_chip.common.toml"]
name     = "ttm_chip_eco4"
design   = "build/eco4/design.json"
patience = 3

# The patched RTL's synthesis is the reference of the equivalence check
[files]
synth = "build/eco4/synth/ttm_chip.v"
def   = "build/eco4/final/ttm_chip.def"
gds   = "build/eco4/final/ttm_chip_filled.gds"

# The extra rules run in windows on this layout, as for release 2.1
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Release 2.2's routed database
# ------------------------------------------------------------------------------

[frozen]
start = "build/eco3/final/ttm_chip.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Workload power of release 2.0, 10% below release 1.2's 83.29 mW (run 17)
[[goal]]
figure = "power_mw"
max    = 74.9

# An OAI21 and an inverter in each of the two tracking channels, and one
# AO21 in front of the drop flag
[[goal]]
figure = "cells_added"
max    = 5

[[goal]]
figure = "cells_moved"
max    = 0

# In each channel the wrap net, which loses its load, the two carry nets and
# the two new nets; for the drop flag the writing, acq_enable and acq_busy
# nets and the new net
[[goal]]
figure = "nets_rerouted"
max    = 14
