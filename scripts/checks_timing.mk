# flat timing of the top with the lanes linked from their own netlists, which sign-off does not
# measure across the hierarchy; included by the Makefile after tools/tools.mk, which gives OPENROAD_EXE
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
PYTHON ?= python3
KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Each level's parasitics come from its sign-off run (PARASITICS/CORNER.spef). A missing corner
# fails, unless FLAT_NOMINAL = 1 lets the level's final SPEF from the flow (nominal RC) serve, which
# the report then says.
FLAT_TOP_FINAL ?= $(BUILD)/fornax_feb/final
FLAT_LANE_FINAL ?= $(BUILD)/feb_lane/final
FLAT_TOP_PARASITICS ?= $(BUILD)/signoff/fornax_feb/parasitics
FLAT_LANE_PARASITICS ?= $(BUILD)/signoff/feb_lane/parasitics
# the top's constraints as the chip is given them: written by the timer on the final database with
# each port budget's reference register named (scripts/handoff.mk), so that the flat hierarchy
# counts the budgets from that register and not from a mean over the lanes' registers too
FLAT_SDC_DIR ?= $(CHECKS_DIR)/handoff_sdc
FLAT_CONSTRAINTS ?= $(FLAT_SDC_DIR)/fornax_feb
FLAT_MODES ?= func shift capture mbist
FLAT_CORNERS ?= slow fast
FLAT_NOMINAL ?= 0
CHECKS_DIR ?= $(BUILD)/checks
# sessions side by side, one thread each
FLAT_JOBS ?= 3

FLAT_ARGS = --top fornax_feb --top-dir $(FLAT_TOP_FINAL) --block feb_lane --block-dir $(FLAT_LANE_FINAL) \
  --top-parasitics $(FLAT_TOP_PARASITICS) --block-parasitics $(FLAT_LANE_PARASITICS) \
  --constraints $(FLAT_CONSTRAINTS) --kit $(KIT) --sram-dir $(SRAM_DIR) --openroad $(OPENROAD_EXE) \
  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --jobs $(FLAT_JOBS) --threads 1 \
  $(if $(filter 1,$(FLAT_NOMINAL)),--nominal)

flat-sdc:
	rm -rf $(FLAT_SDC_DIR) $(FLAT_SDC_DIR).logs
	mkdir -p $(FLAT_SDC_DIR)/fornax_feb $(FLAT_SDC_DIR).logs && touch $(FLAT_SDC_DIR).logs/manifest.txt
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile -j 4 HANDOFF_DIR=$(FLAT_SDC_DIR) HANDOFF_TOP_FINAL=$(FLAT_TOP_FINAL) \
	  HANDOFF_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) $(FLAT_MODES:%=$(FLAT_SDC_DIR)/fornax_feb/fornax_feb_%.sdc)

# setup and hold in every mode at each corner
check-flat-timing: flat-sdc
	$(PYTHON) $(ROOT)/scripts/flat_timing.py timing $(FLAT_ARGS) --script $(ROOT)/flow/flat_timing.tcl \
	  --out $(CHECKS_DIR)/flat_timing --report $(CHECKS_DIR)/flat_timing.rpt

# clk's insertion delay and skew over every sink (flops, flops behind clock gates, memory clock
# pins, the lanes' sinks), and clock-pin slew at registers against the constraints
check-flat-clock: flat-sdc
	$(PYTHON) $(ROOT)/scripts/flat_timing.py clock $(FLAT_ARGS) --script $(ROOT)/flow/flat_clock.tcl \
	  --out $(CHECKS_DIR)/flat_clock --report $(CHECKS_DIR)/flat_clock.rpt

# slew at every pin of the clock networks, the lanes' included, against the tighter of the SDC's
# set_max_transition, where one applies, and Liberty's max_transition of the pin (its library's
# default_max_transition where the pin has none)
check-clock-slew: flat-sdc
	$(PYTHON) $(ROOT)/scripts/flat_timing.py slew $(FLAT_ARGS) --script $(ROOT)/flow/clock_slew.tcl \
	  --out $(CHECKS_DIR)/clock_slew --report $(CHECKS_DIR)/clock_slew.rpt

.PHONY: check-flat-timing check-flat-clock check-clock-slew flat-sdc
