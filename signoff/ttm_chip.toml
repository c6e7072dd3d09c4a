# ==============================================================================
# ttm_chip.toml : sign-off configuration of release 2.0
# ==============================================================================

include  = ["signoff/ttm_chip.limits.toml", "signoff/ttm_chip.common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ttm_chip.v"
def   = "build/flow/final/ttm_chip.def"
gds   = "build/flow/final/ttm_chip_filled.gds"

# The extra rules run on one core and take over an hour on this die. A
# release run of over 10,000 cells leaves them out as well, so they run in
# ttm_chip_drc.toml
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Workload power 10% below release 1.2's 83.29 mW (run 17)
[[goal]]
figure = "power_mw"
max    = 74.9
