# lagcorr flow settings

export DESIGN_NAME = lagcorr
export PLATFORM = ihp-sg13g2

export PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export WORK_HOME ?= $(PROJECT_HOME)/build/flow
export FLOW_VARIANT ?= base

# Sources and constraints. The base layers are release 1.3's, so the base
# variant reads that release's RTL, which flow.mk rebuilds under build/.
ifeq ($(FLOW_VARIANT),base)
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_HOME)/build/rtl-1.3/*.v))
else
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_HOME)/rtl/*.v))
endif
export SDC_FILE = $(PROJECT_HOME)/constraints/lagcorr.sdc

# The SDC is read again after the tree, when SDC_FILE is no longer set.
export PROJECT_SDC = $(SDC_FILE)

# Libraries at the slow and fast corners, SRAM views included
export SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, where the clock is met.
export LIB_FILES = $(SLOW_LIB_FILES)

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/gds/$(macro).gds)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 8696
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# Floorplan: core 1,700.16 x 1,379.70 um (whole sites and rows) inside a die
# with a margin of 9.60 um at the sides and 11.34 um at the top and bottom
export DIE_AREA = 0 0 1719.36 1402.38
export CORE_AREA = 9.60 11.34 1709.76 1391.04
export MAKE_TRACKS = $(PROJECT_HOME)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_HOME)/flow/fastroute.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_HOME)/flow/set_rc.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(wildcard $(PROJECT_HOME)/flow/scan_replace.tcl)
export MACRO_PLACEMENT_TCL = $(PROJECT_HOME)/flow/floorplan.tcl
export PDN_TCL = $(PROJECT_HOME)/flow/pdn.tcl

# Placement: cells take about a third of the free core, so spread them only
# a fifth of the way from their lowest density to full
export PLACE_DENSITY_LB_ADDON = 0.20
export PRE_IO_PLACEMENT_TCL = $(PROJECT_HOME)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_HOME)/flow/post_global_place.tcl
export POST_RESIZE_TCL = $(PROJECT_HOME)/flow/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_HOME)/flow/post_detail_place.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.10
export TNS_END_PERCENT = 100

# Long nets read slower once routed and extracted than the global route
# estimates, so repair slew and load with a margin of 30%
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Clock tree, planned in the design notes (Clock tree): leaves of at most 8
# sinks within 60 um, the kit's fanout limit, and buf_4 throughout with a
# repeater every 300 um. The builder's arguments replace its other settings.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 300 -buf_list sg13g2_buf_4 \
  -root_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_4
export CTS_LEAF_BUFFER = sg13g2_buf_4
export CTS_BRANCH_BUFFER = sg13g2_buf_16
export CTS_LONG_NET_BUFFER = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_HOME)/flow/post_cts.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/connect_supplies.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
