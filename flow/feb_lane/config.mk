ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_BUILD ?= $(ROOT)/build/feb_lane
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist

export DESIGN_NAME = feb_lane
export DESIGN_NICKNAME = feb_lane
export PLATFORM = ihp-sg13g2

# parasitics of the layers and cuts
export LAYER_PARASITICS_FILE = $(ROOT)/flow/layer_rc.tcl

# synthesis
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/feb_lane.v
export SDC_FILE ?= $(ROOT)/constraints/feb_lane_func.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# floorplan: sizes from the floorplan generator
export FLOORPLAN_DIR = $(LEVEL_BUILD)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MAKE_TRACKS = $(ROOT)/flow/tracks.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(ROOT)/flow/macro_halos.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(ROOT)/flow/pdn_lane.tcl
export POST_PDN_TCL = $(ROOT)/flow/check_grid.tcl
export MAX_ROUTING_LAYER = Metal5

# scan: eight chains on the core clock
export SCAN_CHAINS = clk 0 8
export SCAN_MAX_LENGTH = 600
export SCAN_SYNC_FIRST = *.stage1*

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(ROOT)/flow/pins.tcl
export PLACE_DENSITY = 0.60
