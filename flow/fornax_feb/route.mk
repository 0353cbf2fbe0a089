include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
export FASTROUTE_TCL = $(ROOT)/flow/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(ROOT)/flow/report_stage.tcl

# fill before detailed routing, decap cells in every gap of four sites or more (runs/decap_1.rst)
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(ROOT)/flow/fill.tcl

# stream: the cells, the ring memories and the routed lane
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(LANE_BUILD)/final/feb_lane.gds

# the ECO stage (flow/eco.tcl): sign-off read the setup slack about 0.25 ns below the flow's at the
# slow corner, and a 1,300 um wire from one inverter 2.57 ns slow at its far pin against Liberty's
# 2.51 ns, where the flow read 2.27 ns; so a margin of 0.4 ns, and nets over 60% of the slew limit
# on the extracted wires are buffered anew
export ECO_SETUP_MARGIN = 0.4
export ECO_SLOW_NET_PCT = 60

# antenna diodes at the lanes' inputs, before global routing
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/block_diodes.tcl
