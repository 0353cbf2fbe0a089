# gate-level checks of the final netlists of the top and the lane, read together

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
PYTHON ?= python3
ifndef TOOLS_DIR
include $(ROOT)/tools/tools.mk
endif

GATE_TOP_NETLIST ?= $(BUILD)/fornax_feb/final/fornax_feb.v
GATE_LANE_NETLIST ?= $(BUILD)/feb_lane/final/feb_lane.v

# the stitch logs of the place stage, compared where they exist
GATE_TOP_STITCH_LOG ?= $(BUILD)/fornax_feb/orfs/logs/ihp-sg13g2/fornax_feb/base/3_1_place_gp_skip_io.log
GATE_LANE_STITCH_LOG ?= $(BUILD)/feb_lane/orfs/logs/ihp-sg13g2/feb_lane/base/3_1_place_gp_skip_io.log

GATE_CHECKS ?= $(BUILD)/checks
GATE_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

.PHONY: check-gates check-scan-shift check-reset check-mbist-gates
check-gates: check-scan-shift check-reset check-mbist-gates

# the chains are traced in the netlists first; the shift testbench takes their lengths
check-scan-shift:
	@mkdir -p $(GATE_CHECKS)/scan_shift
	$(PYTHON) $(ROOT)/scripts/scan_chains.py --top-netlist $(GATE_TOP_NETLIST) \
	  --lane-netlist $(GATE_LANE_NETLIST) --cells $(GATE_CELL_MODELS) --macros $(GATE_SRAM_MODELS) \
	  --top-log $(GATE_TOP_STITCH_LOG) --lane-log $(GATE_LANE_STITCH_LOG) \
	  --out $(GATE_CHECKS)/scan_shift/chains.txt > $(GATE_CHECKS)/scan_chains.rpt 2>&1; \
	  status=$$?; grep -v '^PASS chain' $(GATE_CHECKS)/scan_chains.rpt; exit $$status
	$(call gate_sim,scan_shift,scan_shift_tb,$(ROOT)/tests/gate/scan_shift_tb.sv,$(GATE_LANE_NETLIST),\
	  $(GATE_TOP_NETLIST),$(GATE_CHECKS)/scan_shift,$(GATE_CHECKS)/scan_shift.rpt,+chains=$(GATE_CHECKS)/scan_shift/chains.txt)

check-reset:
	$(call gate_sim,reset,reset_tb,$(ROOT)/tests/gate/reset_tb.sv,$(GATE_LANE_NETLIST),\
	  $(GATE_TOP_NETLIST),$(GATE_CHECKS)/reset,$(GATE_CHECKS)/reset.rpt)

check-mbist-gates:
	$(call gate_sim,mbist_gates,mbist_tb,$(ROOT)/tests/gate/sram_bist_monitor.sv $(ROOT)/tests/gate/mbist_tb.sv,\
	  $(GATE_LANE_NETLIST),$(GATE_TOP_NETLIST),$(GATE_CHECKS)/mbist_gates,$(GATE_CHECKS)/mbist_gates.rpt)
