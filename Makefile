ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
NUM_CORES ?= 8
PYTHON ?= python3

.DEFAULT_GOAL := all
include $(ROOT)/tools/tools.mk

KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LEFS = $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef
CELL_SLOW = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LANE_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
RING_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

RTL ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
LANE_SDC ?= $(ROOT)/constraints/feb_lane_func.sdc
TOP_SDC ?= $(ROOT)/constraints/fornax_feb_func.sdc
# the constraints source the sign-off's port-budget helper
SDC_HELPER_DIR ?= /opt/signoff

LANE_SDC_FILES = $(wildcard $(dir $(LANE_SDC))feb_lane_*.sdc)
TOP_SDC_FILES = $(wildcard $(dir $(TOP_SDC))fornax_feb_*.sdc)

LANE = $(BUILD)/feb_lane
TOP = $(BUILD)/fornax_feb

# floorplan: channel between the lane's banks; channels between the lanes, and the top's band
LANE_FLOORPLAN = --channel 100 --halo 10
TOP_FLOORPLAN = --channel 40 --band 300 --halo 10
RESULTS = orfs/results/ihp-sg13g2/$(1)/base

.PHONY: ci checks count-entries signoff drc-extra-top drc-extra-markers drc-extra-areas views-top all synth-lane floorplan-lane place-lane check-lane equivalence-lane ci-flow abstract-lane synth-top \
  floorplan-top place-top images clean FORCE cts-lane grt-lane route-lane gds-lane cts-top grt-top \
  route-top gds-top images-final
all: gds-lane abstract-lane gds-top views-top images images-final

# a stage's stamp holds the hash of its inputs' content, and of its settings, and changes only with them
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|$(ROOT)/||'; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# $(call flow,level,sdc[,settings]) runs the stock flow's make on a level, with flow/LEVEL/config.mk
# or the later stages' settings; the flow copies its SDC, so it gets one that sources the
# constraints where they stand
flow = mkdir -p $(BUILD)/$(1) && echo "source $(2)" > $(BUILD)/$(1)/flow.sdc && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)/$(or $(3),config).mk \
  WORK_HOME=$(BUILD)/$(1)/orfs LEVEL_BUILD=$(BUILD)/$(1) LANE_BUILD=$(BUILD)/feb_lane SDC_FILE=$(BUILD)/$(1)/flow.sdc \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE)

FLOORPLAN_INPUTS = $(ROOT)/flow/floorplan.py $(ROOT)/flow/tracks.tcl $(ROOT)/flow/scan_clock.tcl \
  $(ROOT)/flow/scan_swap.tcl $(ROOT)/flow/macros.tcl $(ROOT)/flow/macro_halos.tcl $(ROOT)/flow/check_grid.tcl \
  $(ROOT)/flow/layer_rc.tcl
PLACE_INPUTS = $(ROOT)/flow/scan_stitch.tcl $(ROOT)/flow/pins.tcl $(ROOT)/flow/scan_pins.tcl $(ROOT)/flow/report_place.tcl

# lane
synth-lane: $(LANE)/synth/feb_lane.v
floorplan-lane: $(LANE)/floorplan/2_floorplan.odb
place-lane: $(LANE)/place/feb_lane.def

$(LANE)/synth.stamp: FORCE
	$(call stamp,$(RTL) $(LANE_SDC_FILES) $(SYNTHESIS_SCRIPT) $(ROOT)/tools/tools.mk)

$(LANE)/synth/feb_lane.v: $(LANE)/synth.stamp
	$(call synthesize,feb_lane,$(RTL),$(LANE_SDC),$(CELL_SLOW) $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib,\
	  $(CELL_LEFS) $(SRAM_DIR)/lef/$(LANE_SRAM).lef,$(LANE)/synth)
	$(PYTHON) $(ROOT)/flow/cell_count.py $@ feb_lane | tee $(LANE)/synth/cell_count.txt

$(LANE)/floorplan.stamp: $(LANE)/synth/feb_lane.v FORCE
	$(call stamp,$(LANE)/synth/feb_lane.v $(LANE_SDC_FILES) $(FLOORPLAN_INPUTS) $(ROOT)/flow/pdn_lane.tcl \
	  $(ROOT)/flow/feb_lane/config.mk,$(LANE_FLOORPLAN))

$(LANE)/floorplan/2_floorplan.odb: $(LANE)/floorplan.stamp
	$(PYTHON) $(ROOT)/flow/floorplan.py --level lane --top feb_lane --netlist $(LANE)/synth/feb_lane.v \
	  --lef $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(LANE_SRAM).lef $(LANE_FLOORPLAN) --out $(LANE)/floorplan
	rm -rf $(LANE)/orfs
	$(call flow,feb_lane,$(LANE_SDC)) do-yosys do-1_synth do-floorplan
	cp $(LANE)/$(call RESULTS,feb_lane)/2_floorplan.odb $(LANE)/$(call RESULTS,feb_lane)/2_floorplan.sdc $(LANE)/floorplan/

$(LANE)/place.stamp: $(LANE)/floorplan.stamp FORCE
	$(call stamp,$(LANE)/floorplan.stamp $(PLACE_INPUTS) $(ROOT)/flow/feb_lane/config.mk)

$(LANE)/place/feb_lane.def: $(LANE)/place.stamp $(LANE)/floorplan/2_floorplan.odb
	rm -f $(LANE)/$(call RESULTS,feb_lane)/3_*
	mkdir -p $(LANE)/$(call RESULTS,feb_lane)
	cp $(LANE)/floorplan/2_floorplan.odb $(LANE)/floorplan/2_floorplan.sdc $(LANE)/$(call RESULTS,feb_lane)/
	$(call flow,feb_lane,$(LANE_SDC)) do-place
	mkdir -p $(LANE)/place
	$(call flow,feb_lane,$(LANE_SDC)) run RUN_SCRIPT=$(ROOT)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place REPORT_DIR=$(LANE)/place
	cp $(LANE)/$(call RESULTS,feb_lane)/3_place.odb $(LANE)/$(call RESULTS,feb_lane)/3_place.sdc $(LANE)/place/

# clock tree, global route, detailed route and the final layout; each stage starts from the
# database that the stage before saved
cts-lane: $(LANE)/cts/4_cts.odb
grt-lane: $(LANE)/grt/5_1_grt.odb
route-lane: $(LANE)/route/5_route.odb
gds-lane: $(LANE)/final/feb_lane.gds

CTS_INPUTS = $(ROOT)/flow/post_cts.tcl $(ROOT)/flow/clock_balance.tcl $(ROOT)/flow/report_stage.tcl $(ROOT)/flow/memory_clock_detach.tcl \
  $(ROOT)/flow/clock_gate_place.tcl
GRT_INPUTS = $(ROOT)/flow/fastroute.tcl $(ROOT)/flow/report_stage.tcl
ROUTE_INPUTS = $(ROOT)/flow/fill.tcl

# $(call restart,level,files) puts a saved database back where the stock flow looks for it
restart = mkdir -p $(BUILD)/$(1)/$(call RESULTS,$(1)) && cp $(2) $(BUILD)/$(1)/$(call RESULTS,$(1))/

# the database that each level's final stage streams: the lane's from the ECO, the top's from the
# trunk stage after it
FINAL_FROM_feb_lane = eco
FINAL_FROM_fornax_feb = trunk

# $(call later_stages,level,sdc,more inputs of the tree,more inputs of global routing) writes the
# rules from the tree to the stream
define later_stages
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/place.stamp FORCE
	$$(call stamp,$(BUILD)/$(1)/place.stamp $$($(2)_FILES) $$(CTS_INPUTS) $(3) $(ROOT)/flow/$(1)/cts.mk)

$(BUILD)/$(1)/cts/4_cts.odb: $(BUILD)/$(1)/cts.stamp $(BUILD)/$(1)/place/$(1).def
	rm -f $(BUILD)/$(1)/$(call RESULTS,$(1))/[456]_*
	$$(call restart,$(1),$(BUILD)/$(1)/place/3_place.odb $(BUILD)/$(1)/place/3_place.sdc)
	$$(call flow,$(1),$$($(2)),cts) do-cts REPORT_STAGE=cts
	mkdir -p $(BUILD)/$(1)/cts
	cp $(BUILD)/$(1)/$(call RESULTS,$(1))/4_cts.odb $(BUILD)/$(1)/$(call RESULTS,$(1))/4_cts.sdc $(BUILD)/$(1)/cts/

$(BUILD)/$(1)/grt.stamp: $(BUILD)/$(1)/cts.stamp FORCE
	$$(call stamp,$(BUILD)/$(1)/cts.stamp $$(GRT_INPUTS) $(4) $(ROOT)/flow/$(1)/route.mk)

$(BUILD)/$(1)/grt/5_1_grt.odb: $(BUILD)/$(1)/grt.stamp $(BUILD)/$(1)/cts/4_cts.odb
	rm -f $(BUILD)/$(1)/$(call RESULTS,$(1))/[56]_*
	$$(call restart,$(1),$(BUILD)/$(1)/cts/4_cts.odb $(BUILD)/$(1)/cts/4_cts.sdc)
	$$(call flow,$(1),$$($(2)),route) do-grt REPORT_STAGE=grt
	mkdir -p $(BUILD)/$(1)/grt
	cp $(BUILD)/$(1)/$(call RESULTS,$(1))/5_1_grt.odb $(BUILD)/$(1)/$(call RESULTS,$(1))/5_1_grt.sdc $(BUILD)/$(1)/grt/

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/grt.stamp FORCE
	$$(call stamp,$(BUILD)/$(1)/grt.stamp $$(ROUTE_INPUTS))

$(BUILD)/$(1)/route/5_route.odb: $(BUILD)/$(1)/route.stamp $(BUILD)/$(1)/grt/5_1_grt.odb
	rm -f $(BUILD)/$(1)/$(call RESULTS,$(1))/5_[23]_* $(BUILD)/$(1)/$(call RESULTS,$(1))/5_route* \
	  $(BUILD)/$(1)/$(call RESULTS,$(1))/6_*
	$$(call restart,$(1),$(BUILD)/$(1)/grt/5_1_grt.odb $(BUILD)/$(1)/grt/5_1_grt.sdc)
	$$(call flow,$(1),$$($(2)),route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(BUILD)/$(1)/route
	cp $(BUILD)/$(1)/$(call RESULTS,$(1))/5_route.odb $(BUILD)/$(1)/$(call RESULTS,$(1))/5_route.sdc $(BUILD)/$(1)/route/

# final fixes: the nets that the router's report names are routed again alone (flow/eco.tcl)
$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/route.stamp FORCE
	$$(call stamp,$(BUILD)/$(1)/route.stamp $(ROOT)/flow/eco.tcl)

$(BUILD)/$(1)/eco/5_route.odb: $(BUILD)/$(1)/eco.stamp $(BUILD)/$(1)/route/5_route.odb
	mkdir -p $(BUILD)/$(1)/eco
	cp $(BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/5_route_drc.rpt $(BUILD)/$(1)/eco/route_drc.rpt
	$$(call restart,$(1),$(BUILD)/$(1)/route/5_route.odb $(BUILD)/$(1)/route/5_route.sdc)
	$$(call flow,$(1),$$($(2)),route) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_DRC_REPORT=$(BUILD)/$(1)/eco/route_drc.rpt ECO_ODB=$(BUILD)/$(1)/eco/5_route.odb ECO_DIR=$(BUILD)/$(1)/eco
	cp $(BUILD)/$(1)/route/5_route.sdc $(BUILD)/$(1)/eco/

# the final database, DEF, netlist and extracted parasitics, and the stream with the cells' and
# the macros' layouts merged in; the flow's layer file finds its LEFs from the DEF's folder, so
# the DEF is streamed where the flow wrote it and copied after
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/$(FINAL_FROM_$(1))/5_route.odb
	rm -f $(BUILD)/$(1)/$(call RESULTS,$(1))/6_*
	$$(call restart,$(1),$(BUILD)/$(1)/$(FINAL_FROM_$(1))/5_route.odb $(BUILD)/$(1)/$(FINAL_FROM_$(1))/5_route.sdc)
	$$(call flow,$(1),$$($(2)),route) do-finish do-gds
	$$(call flow,$(1),$$($(2)),route) run RUN_SCRIPT=$(ROOT)/flow/report_stage.tcl \
	  RUN_LOG_NAME_STEM=report_final REPORT_STAGE=final REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc \
	  REPORT_SPEF=$(BUILD)/$(1)/$(call RESULTS,$(1))/6_final.spef
	mkdir -p $(BUILD)/$(1)/final
	cd $(BUILD)/$(1)/$(call RESULTS,$(1)) && cp 6_final.odb 6_final.sdc 6_final.spef $(BUILD)/$(1)/final/ && \
	  cp 6_final.def $(BUILD)/$(1)/final/$(1).def && cp 6_final.v $(BUILD)/$(1)/final/$(1).v && \
	  cp 6_final.gds $(BUILD)/$(1)/final/$(1).gds
endef
$(eval $(call later_stages,feb_lane,LANE_SDC))

# the routed lane's abstract for the top: LEF, and a timing model for each corner from its own session
abstract-lane: $(LANE)/views/feb_lane.lef

$(LANE)/abstract.stamp: $(LANE)/eco.stamp FORCE
	$(call stamp,$(LANE)/eco.stamp $(LANE_SDC_FILES) $(ROOT)/flow/abstract.tcl)

$(LANE)/views/feb_lane.lef: $(LANE)/abstract.stamp $(LANE)/final/feb_lane.gds
	rm -rf $(LANE)/views && mkdir -p $(LANE)/views/sdc
	for file in $(LANE_SDC_FILES); do grep -v set_driving_cell $$file > $(LANE)/views/sdc/$$(basename $$file); done
	for corner in fast typ slow; do \
	  $(call flow,feb_lane,$(LANE_SDC)) run RUN_SCRIPT=$(ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(LANE)/views ABSTRACT_ODB=$(LANE)/final/6_final.odb \
	    ABSTRACT_SPEF=$(LANE)/final/6_final.spef \
	    ABSTRACT_SDC=$(LANE)/views/sdc/$(notdir $(LANE_SDC)) > $(LANE)/views/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(LANE)/views/abstract_$$corner.log; exit 1; }; \
	done

# top, with the lanes as hardened blocks
synth-top: $(TOP)/synth/fornax_feb.v
floorplan-top: $(TOP)/floorplan/2_floorplan.odb
place-top: $(TOP)/place/fornax_feb.def

TOP_LIBS = $(CELL_SLOW) $(SRAM_DIR)/lib/$(RING_SRAM)_slow_1p08V_125C.lib $(LANE)/views/feb_lane_slow.lib
TOP_LEFS = $(CELL_LEFS) $(SRAM_DIR)/lef/$(RING_SRAM).lef $(LANE)/views/feb_lane.lef

$(TOP)/synth.stamp: $(LANE)/views/feb_lane.lef FORCE
	$(call stamp,$(RTL) $(TOP_SDC_FILES) $(SYNTHESIS_SCRIPT) $(ROOT)/tools/tools.mk $(LANE)/views/feb_lane.lef \
	  $(LANE)/views/feb_lane_slow.lib)

$(TOP)/synth/fornax_feb.v: $(TOP)/synth.stamp
	$(call synthesize,fornax_feb,$(RTL),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(TOP)/synth,feb_lane)
	$(PYTHON) $(ROOT)/flow/cell_count.py $@ fornax_feb | tee $(TOP)/synth/cell_count.txt

$(TOP)/floorplan.stamp: $(TOP)/synth/fornax_feb.v FORCE
	$(call stamp,$(TOP)/synth/fornax_feb.v $(TOP_SDC_FILES) $(FLOORPLAN_INPUTS) $(ROOT)/flow/pdn_top.tcl \
	  $(ROOT)/flow/supply_taps.tcl $(ROOT)/flow/fornax_feb/config.mk $(LANE)/views/feb_lane.lef,$(TOP_FLOORPLAN))

$(TOP)/floorplan/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(PYTHON) $(ROOT)/flow/floorplan.py --level top --top fornax_feb --netlist $(TOP)/synth/fornax_feb.v \
	  --lef $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(RING_SRAM).lef $(LANE)/views/feb_lane.lef \
	  $(TOP_FLOORPLAN) --out $(TOP)/floorplan
	rm -rf $(TOP)/orfs
	$(call flow,fornax_feb,$(TOP_SDC)) do-yosys do-1_synth do-floorplan
	cp $(TOP)/$(call RESULTS,fornax_feb)/2_floorplan.odb $(TOP)/$(call RESULTS,fornax_feb)/2_floorplan.sdc $(TOP)/floorplan/

$(TOP)/place.stamp: $(TOP)/floorplan.stamp FORCE
	$(call stamp,$(TOP)/floorplan.stamp $(PLACE_INPUTS) $(ROOT)/flow/tap_region.tcl $(ROOT)/flow/fornax_feb/config.mk)

$(TOP)/place/fornax_feb.def: $(TOP)/place.stamp $(TOP)/floorplan/2_floorplan.odb
	rm -f $(TOP)/$(call RESULTS,fornax_feb)/3_*
	mkdir -p $(TOP)/$(call RESULTS,fornax_feb)
	cp $(TOP)/floorplan/2_floorplan.odb $(TOP)/floorplan/2_floorplan.sdc $(TOP)/$(call RESULTS,fornax_feb)/
	$(call flow,fornax_feb,$(TOP_SDC)) do-place
	mkdir -p $(TOP)/place
	$(call flow,fornax_feb,$(TOP_SDC)) run RUN_SCRIPT=$(ROOT)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place REPORT_DIR=$(TOP)/place
	cp $(TOP)/$(call RESULTS,fornax_feb)/3_place.odb $(TOP)/$(call RESULTS,fornax_feb)/3_place.sdc $(TOP)/place/

# the top's clock tree, routing and stream, with the routed lane's layout merged in
cts-top: $(TOP)/cts/4_cts.odb
grt-top: $(TOP)/grt/5_1_grt.odb
route-top: $(TOP)/route/5_route.odb
gds-top: $(TOP)/final/fornax_feb.gds

$(eval $(call later_stages,fornax_feb,TOP_SDC,$(ROOT)/flow/clock_trunk.tcl $(LANE)/final/feb_lane.gds,\
  $(ROOT)/flow/block_diodes.tcl))

# the trunk's tapers away from pins at the trunk's rule again (flow/trunk_width.tcl), after the ECO
$(TOP)/trunk.stamp: $(TOP)/eco.stamp FORCE
	$(call stamp,$(TOP)/eco.stamp $(ROOT)/flow/trunk_stage.tcl $(ROOT)/flow/trunk_width.tcl)

$(TOP)/trunk/5_route.odb: $(TOP)/trunk.stamp $(TOP)/eco/5_route.odb
	mkdir -p $(TOP)/trunk
	$(call restart,fornax_feb,$(TOP)/eco/5_route.odb $(TOP)/eco/5_route.sdc)
	$(call flow,fornax_feb,$(TOP_SDC),route) run RUN_SCRIPT=$(ROOT)/flow/trunk_stage.tcl RUN_LOG_NAME_STEM=5_5_trunk \
	  TRUNK_RULE=clock_trunk TRUNK_ODB=$(TOP)/trunk/5_route.odb
	cp $(TOP)/eco/5_route.sdc $(TOP)/trunk/

# the top's hand-off views: LEF, and a timing model for each corner from its own session, beside
# the final GDS, netlist, SPEF and the constraints by mode
views-top: $(TOP)/views/fornax_feb.lef

$(TOP)/abstract.stamp: $(TOP)/trunk.stamp FORCE
	$(call stamp,$(TOP)/trunk.stamp $(TOP_SDC_FILES) $(ROOT)/flow/abstract.tcl)

$(TOP)/views/fornax_feb.lef: $(TOP)/abstract.stamp $(TOP)/final/fornax_feb.gds
	rm -rf $(TOP)/views && mkdir -p $(TOP)/views/sdc
	for file in $(TOP_SDC_FILES); do grep -v set_driving_cell $$file > $(TOP)/views/sdc/$$(basename $$file); done
	for corner in fast typ slow; do \
	  $(call flow,fornax_feb,$(TOP_SDC)) run RUN_SCRIPT=$(ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(TOP)/views ABSTRACT_ODB=$(TOP)/final/6_final.odb \
	    ABSTRACT_SPEF=$(TOP)/final/6_final.spef \
	    ABSTRACT_SDC=$(TOP)/views/sdc/$(notdir $(TOP_SDC)) > $(TOP)/views/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(TOP)/views/abstract_$$corner.log; exit 1; }; \
	done

# pictures of the placed levels, from their DEFs
images: $(LANE)/place/feb_lane.png $(TOP)/place/fornax_feb.png

$(LANE)/place/feb_lane.png: $(LANE)/place/feb_lane.def $(ROOT)/flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(CELL_LEFS) $(SRAM_DIR)/lef/$(LANE_SRAM).lef" IMAGE_DEF=$< \
	  IMAGE_PNG=$@ IMAGE_WIDTH=800 openroad -no_splash -exit $(ROOT)/flow/image.tcl > $@.log 2>&1

$(TOP)/place/fornax_feb.png: $(TOP)/place/fornax_feb.def $(ROOT)/flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$< \
	  IMAGE_PNG=$@ IMAGE_WIDTH=1400 openroad -no_splash -exit $(ROOT)/flow/image.tcl > $@.log 2>&1

# pictures of the routed levels
images-final: $(LANE)/final/feb_lane.png $(TOP)/final/fornax_feb.png

$(LANE)/final/feb_lane.png: $(LANE)/final/feb_lane.gds $(ROOT)/flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(CELL_LEFS) $(SRAM_DIR)/lef/$(LANE_SRAM).lef" IMAGE_DEF=$(LANE)/final/feb_lane.def \
	  IMAGE_PNG=$@ IMAGE_WIDTH=800 openroad -no_splash -exit $(ROOT)/flow/image.tcl > $@.log 2>&1

$(TOP)/final/fornax_feb.png: $(TOP)/final/fornax_feb.gds $(ROOT)/flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP)/final/fornax_feb.def \
	  IMAGE_PNG=$@ IMAGE_WIDTH=1400 openroad -no_splash -exit $(ROOT)/flow/image.tcl > $@.log 2>&1

# checks for CI: constraints, macros and supplies on the placed lane, then its netlist against the RTL
check-lane: $(LANE)/place/check.log
equivalence-lane: $(LANE)/equivalence/run.log
ci-flow: check-lane equivalence-lane

$(LANE)/place/check.log: $(LANE)/place/feb_lane.def $(ROOT)/flow/check_place.tcl
	$(call flow,feb_lane,$(LANE_SDC)) run RUN_SCRIPT=$(ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place \
	  CHECK_SDC=$(LANE_SDC) > $@.new 2>&1 || (tail -30 $@.new; exit 1)
	! grep -E 'STA-036[3-9]|STA-0471|^Warning: There (are|is) ' $@.new
	mv $@.new $@

$(LANE)/equivalence/run.log: $(LANE)/place/feb_lane.def
	$(call prove,feb_lane,$(RTL),$(LANE)/place/feb_lane.v,$(LANE)/synth,$(CELL_SLOW) \
	  $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib,$(LANE)/equivalence,clk)

# the project's own checks on the final layouts, for what sign-off does not measure: timing and the
# clock flat across the levels, the flat power grid, TopMetal2 spacing, the trunk's width, the
# floorplan's measures, and gate-level scan shift, reset and memory test; the power and timing
# checks read the sign-off runs' folders under build/signoff
include $(ROOT)/scripts/checks_timing.mk
include $(ROOT)/scripts/checks_power.mk
include $(ROOT)/scripts/checks_layout.mk
include $(ROOT)/scripts/checks_gate.mk
include $(ROOT)/scripts/checks_survivors.mk
include $(ROOT)/scripts/handoff.mk

CHECKS = check-flat-timing check-flat-clock check-clock-slew check-flat-ir check-current-density check-tm2-spacing check-trunk \
  check-floorplan-final check-claim-place check-scan-shift check-reset check-mbist-gates check-survivors

# the claim table's size against the planned cell count: the top synthesized at each CLAIM_COUNTS
# value (the parameter's default set in a copy of the RTL), and the lane's cells four times
CLAIM_COUNTS ?= 8 12 16
COUNT = $(BUILD)/count
count-entries: $(foreach n,$(CLAIM_COUNTS),$(COUNT)/$(n)/cell_count.txt) $(LANE)/synth/feb_lane.v
	$(PYTHON) $(ROOT)/scripts/count_table.py --lane $(LANE)/synth/cell_count.txt \
	  $(foreach n,$(CLAIM_COUNTS),$(n)=$(COUNT)/$(n)/cell_count.txt) | tee $(COUNT)/table.txt

$(COUNT)/%/cell_count.txt: $(LANE)/views/feb_lane.lef $(LANE)/views/feb_lane_slow.lib $(RTL)
	rm -rf $(COUNT)/$*/rtl && mkdir -p $(COUNT)/$*/rtl && cp $(RTL) $(COUNT)/$*/rtl/
	sed -i -E 's/^(  parameter int CLAIM_ENTRIES = )[0-9]+$$/\1$*/' $(COUNT)/$*/rtl/fornax_feb.sv
	grep -q "^  parameter int CLAIM_ENTRIES = $*$$" $(COUNT)/$*/rtl/fornax_feb.sv
	$(call synthesize,fornax_feb,$(addprefix $(COUNT)/$*/rtl/,$(notdir $(RTL))),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(COUNT)/$*/synth,feb_lane)
	$(PYTHON) $(ROOT)/flow/cell_count.py $(COUNT)/$*/synth/fornax_feb.v fornax_feb > $@

checks:
	@failed=""; for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

# every level to GDS, sign-off of the lane and then the top, each recorded in runs/signoff.csv,
# then the checks; only SIGNOFF PASS at both levels and passing checks end well
SIGNOFF_CORES ?= $(NUM_CORES)

signoff: all
	mkdir -p $(BUILD)/signoff && cd $(ROOT) && for level in feb_lane fornax_feb; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/$$level \
	    2>&1 | tee $(BUILD)/signoff/$$level.log; \
	done
	-$(MAKE) --no-print-directory checks 2>&1 | tee $(BUILD)/checks.log
	@status=0; for level in feb_lane fornax_feb; do \
	  tail -1 $(BUILD)/signoff/$$level.log | grep -q '^SIGNOFF PASS' || { echo "$$level: not signed off"; status=1; }; \
	done; \
	grep -q '^checks passed' $(BUILD)/checks.log || { echo "project checks: not all passed"; status=1; }; \
	exit $$status

# the top's DRC with the kit's extra rules, which the whole run leaves out (signoff/fornax_feb.toml,
# [decks]): the same configuration without that setting, written under build/, DRC alone; its
# decks take hours, so each time-out is six times the tool's own
drc-extra-top:
	mkdir -p $(BUILD)/signoff && { echo 'name = "fornax_feb"'; echo 'patience = 6'; \
	  sed -e '/^\[decks\]/,/^extra_rules/d' $(ROOT)/signoff/fornax_feb.toml; } > $(BUILD)/signoff/fornax_feb_extra.toml
	cd $(ROOT) && signoff run $(BUILD)/signoff/fornax_feb_extra.toml -j $(SIGNOFF_CORES) --only drc \
	  --out $(BUILD)/signoff/fornax_feb.drc_extra 2>&1 | tee $(BUILD)/signoff/fornax_feb.drc_extra.log

# where the main deck's markers of that run lie, against the kit's single-port memories in the lanes
drc-extra-markers:
	python3 $(ROOT)/scripts/drc_markers_in_memories.py $(BUILD)/signoff/fornax_feb.drc_extra/drc/back.lyrdb \
	  --top-def $(TOP)/final/fornax_feb.def --lane-def $(LANE)/final/feb_lane.def \
	  --memory-lef $(SRAM_DIR)/lef/$(LANE_SRAM).lef

# each minimum-area marker of that run's extra rules (the metal area rules are in its deck extra5),
# measured on the top's own stream: sign-off's copy of a placed lane keeps only part of the lane's
# metal, and a piece that it cuts can read below the limit
drc-extra-areas:
	$${PYTHON_EXE:-python3} $(ROOT)/scripts/drc_marker_areas.py $(BUILD)/signoff/fornax_feb.drc_extra/drc/extra5.lyrdb \
	  --gds $(TOP)/final/fornax_feb.gds

# the decoupling capacitance of the decap cells in both final DEFs (doc/integration.rst, Supply)
decap-report:
	@mkdir -p $(BUILD)/checks
	$(PYTHON) $(ROOT)/scripts/decap_capacitance.py --cdl $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
	  --ngspice $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice --level feb_lane $(LANE)/final/feb_lane.def \
	  --level fornax_feb $(TOP)/final/fornax_feb.def --copies feb_lane 4 | tee $(BUILD)/checks/decap.txt
.PHONY: decap-report

# the landing checks that CI runs
ci:
	bash $(ROOT)/scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/feb_lane $(BUILD)/fornax_feb

FORCE:

.DELETE_ON_ERROR:
