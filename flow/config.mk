# ==============================================================================
# config.mk : flow settings of ttm_chip
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR   ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME     = ttm_chip
export DESIGN_NICKNAME = ttm_chip
export PLATFORM        = ihp-sg13g2

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Netlist, constraints and libraries
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/synth/ttm_chip.v
export SDC_FILE            ?= $(BUILD_DIR)/synth/ttm_chip.sdc

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# Pads are never to stand in for buffers
export DONT_USE_CELLS = sg13g2_IOPad*

export NUM_CORES      ?= 4
export OR_SEED        = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export DIE_AREA  = 0 0 2720 2960
export CORE_AREA = 360 360 2360 2600

# Notch at the south-east corner of the core, relative to the core origin
export CORE_NOTCH = 1280 0 2000 750

export FOOTPRINT_TCL      = $(FLOW_DIR)/pad_ring.tcl
export IO_LENGTH          = 180
export IO_BONDPAD_SIZE    = 70
export IO_SEALRING_OFFSET = 70
export DONT_BUFFER_PORTS  = 1

export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/groups.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/rows.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/supply_straps.tcl

# Soft halos that the macro step leaves round the fixed SRAMs
export MACRO_PLACE_HALO     = 10 10

# Flops kept off the scan chains: the TAP, the TDO register, first sync stages
export SCAN_EXCLUDE         = */u_tap/* u_tdo/* */u_stage1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.35
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS          ?= $(BUILD_DIR)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
export PLACED_DEF            = $(BUILD_DIR)/ttm_chip_placed.def

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Hooks after placement read the flow's SDC again, since ORFS unsets SDC_FILE
export TTM_FLOW_SDC = $(PROJECT_DIR)/constraints/ttm_flow.sdc

# The Liberty fanout limit of 8 binds the clock nets as well. Skew is bounded,
# since the tree builder otherwise spends it on data paths. The builder spaces
# its own cells: a buffer distance of 160 um strung repeaters along every
# trunk and took clk_core from 3.1 to 5.7 ns of latency. A leaf net carries
# about 35 fF, which sg13g2_buf_2 drives at a quarter of the internal energy
# of sg13g2_buf_8, the builder's own choice (runs 18 and 19).
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -sink_clustering_buffer sg13g2_buf_2
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

export CTS_SETUP_MARGIN       = 0.3

# Hold into the SRAMs is near 1 ns at the slow corner and leaves little room
export HOLD_SLACK_MARGIN = 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export SKIP_ANTENNA_REPAIR   = 1

# Decap cells break M1.b in the kit's deck, so only plain fill is used
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Hold margin of the repair on extracted parasitics. The extraction is
# nominal, and the minimum RC of sign-off's fast corner read 0.034 ns lower
# at the worst end.
export ECO_HOLD_MARGIN = 0.05
