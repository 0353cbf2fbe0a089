include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
export FASTROUTE_TCL = $(ROOT)/flow/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(ROOT)/flow/report_stage.tcl

# fill before detailed routing; decap cells break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(ROOT)/flow/fill.tcl

# stream: the cells, the ring memories and the routed lane
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(LANE_BUILD)/final/feb_lane.gds

# antenna diodes at the lanes' inputs, before global routing
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/block_diodes.tcl
