include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
export FASTROUTE_TCL = $(ROOT)/flow/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(ROOT)/flow/report_stage.tcl

# fill before detailed routing, decap cells in every gap of four sites or more (runs/decap_1.rst)
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(ROOT)/flow/fill.tcl

# stream: the cells and the memories
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
