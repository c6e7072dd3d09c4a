# ==============================================================================
# models.mk : kit cell models for simulation
# ==============================================================================
# Included from a top Makefile, or run as make -f tools/models.mk models

ifndef models_mk_included
models_mk_included := 1

KIT_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS_DIR  ?= build/models

MODEL_LIBS = $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(KIT_LIB_DIR)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

.PHONY: models

models: $(MODELS_DIR)/cells.v

# The generator writes no model for clock gates (see tests/models)
$(MODELS_DIR)/cells.v: $(MODEL_LIBS)
	mkdir -p $(MODELS_DIR)
	gatesyn models $(foreach lib,$(MODEL_LIBS),--lib $(lib)) -o $@

endif
