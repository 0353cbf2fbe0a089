ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_BUILD ?= $(ROOT)/build/fornax_feb
LANE_BUILD ?= $(ROOT)/build/feb_lane
LANE_VIEWS ?= $(LANE_BUILD)/views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN_NAME = fornax_feb
export DESIGN_NICKNAME = fornax_feb
export PLATFORM = ihp-sg13g2

# parasitics of the layers and cuts
export LAYER_PARASITICS_FILE = $(ROOT)/flow/layer_rc.tcl

# synthesis, with the lanes as hardened blocks
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/fornax_feb.v
export SDC_FILE ?= $(ROOT)/constraints/fornax_feb_func.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(LANE_VIEWS)/feb_lane.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/feb_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(LANE_VIEWS)/feb_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(LANE_VIEWS)/feb_lane_typ.lib
export CORNERS = slow fast

# floorplan: sizes from the floorplan generator
export FLOORPLAN_DIR = $(LEVEL_BUILD)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MAKE_TRACKS = $(ROOT)/flow/tracks.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(ROOT)/flow/macro_halos.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(ROOT)/flow/pdn_top.tcl
export POST_PDN_TCL = $(ROOT)/flow/supply_taps.tcl
export MAX_ROUTING_LAYER = TopMetal1

# scan: eleven chains on the core clock and one on the bus clock; the tap's flops stay off them
export SCAN_CHAINS = clk 32 11 hclk 43 1
export SCAN_MAX_LENGTH = 600
export SCAN_SYNC_FIRST = *.stage1*

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(ROOT)/flow/pins.tcl
# the TAP's cells are fenced beside its pins, which the pin placement has put by then
export PRE_GLOBAL_PLACE_TCL = $(ROOT)/flow/tap_region.tcl
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/scan_pins.tcl
export PLACE_DENSITY = 0.55

# repair keeps a fifth below the capacitance limits, because the lane outputs cross the band on
# long wires and extraction at the slow corner adds about 12% to the placement estimate
export CAP_MARGIN = 20

# and keeps slews to about 1 ns, 60% below Liberty's 2.5 ns: weak cells on long wires with slower
# edges read up to 0.5 ns later in sign-off's timing than in the flow's
export SLEW_MARGIN = 60
