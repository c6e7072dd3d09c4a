# ==============================================================================
# ttm_chip_drc.toml : DRC of the release with the kit's extra rules
# ==============================================================================

include  = ["signoff/ttm_chip.limits.toml", "signoff/ttm_chip.common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ttm_chip.v"
def   = "build/flow/final/ttm_chip.def"
gds   = "build/flow/final/ttm_chip_filled.gds"

[decks]
extra_rules = true
