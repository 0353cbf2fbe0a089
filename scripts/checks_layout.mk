# layout checks that sign-off does not make, on the routed levels: TopMetal2 wide-line spacing,
# the width of the clock trunk, and the floorplan measures; each writes its report to LAYOUT_CHECKS
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
PYTHON ?= python3
KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2
ifndef OPENROAD_EXE
include $(ROOT)/tools/tools.mk
endif

LAYOUT_LANE_FINAL ?= $(BUILD)/feb_lane/final
LAYOUT_TOP_FINAL ?= $(BUILD)/fornax_feb/final
LAYOUT_LANE_VIEWS ?= $(BUILD)/feb_lane/views
LAYOUT_CHECKS ?= $(BUILD)/checks
LAYOUT_THREADS ?= 2

.PHONY: check-layout check-tm2-spacing check-trunk check-floorplan-final check-claim-place
check-layout: check-tm2-spacing check-trunk check-floorplan-final check-claim-place

# the inputs are not prerequisites, so that a missing layout fails the check instead of starting a build
check-tm2-spacing:
	@mkdir -p $(LAYOUT_CHECKS)
	@$(PYTHON) $(ROOT)/scripts/check_tm2_spacing.py $(LAYOUT_TOP_FINAL)/fornax_feb.gds --map $(KIT)/sg13g2.map \
	  > $(LAYOUT_CHECKS)/tm2_spacing.txt 2>&1; status=$$?; cat $(LAYOUT_CHECKS)/tm2_spacing.txt; exit $$status

# the trunk's width and rule from the database, then the space around its wires in the stream
check-trunk:
	@mkdir -p $(LAYOUT_CHECKS) && rm -f $(LAYOUT_CHECKS)/trunk.nets
	@TRUNK_ODB=$(LAYOUT_TOP_FINAL)/6_final.odb TRUNK_TECH_LEF=$(KIT)/lef/sg13g2_tech.lef TRUNK_RULE=clock_trunk \
	  TRUNK_NETS=$(LAYOUT_CHECKS)/trunk.nets $(OPENROAD_EXE) -no_splash -threads $(LAYOUT_THREADS) \
	  -exit $(ROOT)/flow/check_trunk.tcl > $(LAYOUT_CHECKS)/trunk.log 2>&1; width=$$?; \
	  grep -E '^(PASS|FAIL|INFO)  |^clock trunk: ' $(LAYOUT_CHECKS)/trunk.log > $(LAYOUT_CHECKS)/trunk.txt; \
	  grep -q '^clock trunk: ' $(LAYOUT_CHECKS)/trunk.txt || { tail -5 $(LAYOUT_CHECKS)/trunk.log >> $(LAYOUT_CHECKS)/trunk.txt; width=1; }; \
	  $(PYTHON) $(ROOT)/scripts/check_trunk_spacing.py $(LAYOUT_TOP_FINAL)/fornax_feb.gds --map $(KIT)/sg13g2.map \
	    --nets $(LAYOUT_CHECKS)/trunk.nets >> $(LAYOUT_CHECKS)/trunk.txt 2>&1; spacing=$$?; \
	  cat $(LAYOUT_CHECKS)/trunk.txt; \
	  [ $$width -eq 0 ] && [ $$spacing -eq 0 ]

check-floorplan-final:
	@mkdir -p $(LAYOUT_CHECKS)
	@$(PYTHON) $(ROOT)/scripts/check_floorplan.py lane $(LAYOUT_LANE_FINAL)/feb_lane.def --final \
	  > $(LAYOUT_CHECKS)/floorplan_final_lane.txt 2>&1; lane=$$?; cat $(LAYOUT_CHECKS)/floorplan_final_lane.txt; \
	  $(PYTHON) $(ROOT)/scripts/check_floorplan.py top $(LAYOUT_TOP_FINAL)/fornax_feb.def --final \
	    --lef $(LAYOUT_LANE_VIEWS)/feb_lane.lef > $(LAYOUT_CHECKS)/floorplan_final_top.txt 2>&1; top=$$?; \
	  cat $(LAYOUT_CHECKS)/floorplan_final_top.txt; \
	  [ $$lane -eq 0 ] && [ $$top -eq 0 ]

# the claim table's cells against its data flow on the top's placement, and a picture by unit
LAYOUT_TOP_PLACE ?= $(BUILD)/fornax_feb/place
RING_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
check-claim-place:
	@mkdir -p $(LAYOUT_CHECKS)
	@$(PYTHON) $(ROOT)/scripts/claim_place.py $(LAYOUT_TOP_PLACE)/fornax_feb.def $(LAYOUT_LANE_VIEWS)/feb_lane.lef \
	  $(RING_LEF) > $(LAYOUT_CHECKS)/claim_place.txt 2>&1; status=$$?; \
	  $${PYTHON_EXE:-python3} $(ROOT)/scripts/unit_map.py $(LAYOUT_TOP_PLACE)/fornax_feb.def \
	    $(LAYOUT_CHECKS)/fornax_feb_units.png --lef $(LAYOUT_LANE_VIEWS)/feb_lane.lef $(RING_LEF) \
	    >> $(LAYOUT_CHECKS)/claim_place.txt 2>&1 || status=1; \
	  cat $(LAYOUT_CHECKS)/claim_place.txt; exit $$status
