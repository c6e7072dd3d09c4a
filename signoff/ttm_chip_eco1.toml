# ==============================================================================
# ttm_chip_eco1.toml : sign-off configuration of release 1.1
# ==============================================================================

include  = ["signoff/ttm_chip.limits.toml", "signoff/ttm_chip.common.toml"]
name     = "ttm_chip_eco1"
design   = "build/eco1/design.json"
patience = 3

# The patched RTL's synthesis is the reference of the equivalence check
[files]
synth = "build/eco1/synth/ttm_chip.v"
def   = "build/eco1/final/ttm_chip.def"
gds   = "build/eco1/final/ttm_chip_filled.gds"

# ------------------------------------------------------------------------------
# Release 1.0's routed database
# ------------------------------------------------------------------------------

[frozen]
start = "build/flow/final/ttm_chip.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The change is one gate on four nets: the register's net, the gate's output,
# the first repeater's output, which loses the controller's own load, and
# the test_mode net that the gate taps. Nothing else may move.
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4
