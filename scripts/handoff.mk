# the hand-off views of the lane and the top, from the final databases of both levels and their
# sign-off runs, in one folder with a list of its files; included by the Makefile after
# tools/tools.mk, which gives OPENROAD_EXE
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
PYTHON ?= python3
KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ifndef OPENROAD_EXE
include $(ROOT)/tools/tools.mk
endif
HANDOFF_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))

# The inputs are not prerequisites, so that a missing layout or sign-off run fails the hand-off
# instead of starting a build. The folder is made anew on every run.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(HANDOFF_DIR:%/=%).logs
HANDOFF_LANE_FINAL ?= $(BUILD)/feb_lane/final
HANDOFF_TOP_FINAL ?= $(BUILD)/fornax_feb/final
HANDOFF_LANE_VIEWS ?= $(BUILD)/feb_lane/views
HANDOFF_TOP_VIEWS ?= $(BUILD)/fornax_feb/views
HANDOFF_LANE_PARASITICS ?= $(BUILD)/signoff/feb_lane/parasitics
HANDOFF_TOP_PARASITICS ?= $(BUILD)/signoff/fornax_feb/parasitics
HANDOFF_CONSTRAINTS ?= $(ROOT)/constraints
HANDOFF_MODES ?= func shift capture mbist
HANDOFF_TAP_RTL ?= $(ROOT)/rtl/feb_tap.sv
HANDOFF_TAP_DOCUMENT ?= $(ROOT)/doc/interface.rst
# the IR and EM reports come from their own target, whose folder is taken whole
HANDOFF_IR_EM ?= $(BUILD)/checks/ir_em
HANDOFF_IR_EM_TARGET ?= ir-em-report
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
# rules side by side, one thread each
HANDOFF_JOBS ?= 3

HANDOFF_LANE = $(HANDOFF_DIR)/feb_lane
HANDOFF_TOP = $(HANDOFF_DIR)/fornax_feb
HANDOFF_MANIFEST = $(HANDOFF_LOGS)/manifest.txt
HANDOFF_FINAL_feb_lane = $(HANDOFF_LANE_FINAL)
HANDOFF_FINAL_fornax_feb = $(HANDOFF_TOP_FINAL)
HANDOFF_VIEWS_feb_lane = $(HANDOFF_LANE_VIEWS)
HANDOFF_VIEWS_fornax_feb = $(HANDOFF_TOP_VIEWS)
HANDOFF_PARASITICS_feb_lane = $(HANDOFF_LANE_PARASITICS)
HANDOFF_PARASITICS_fornax_feb = $(HANDOFF_TOP_PARASITICS)

# corners of the timing models and of sign-off's extraction: the cells' and the memories' names
# for each, and the extraction is named after the cells'
HANDOFF_CORNERS = slow typ fast
HANDOFF_CELLS_slow = slow_1p08V_125C
HANDOFF_CELLS_typ = typ_1p20V_25C
HANDOFF_CELLS_fast = fast_1p32V_m40C
HANDOFF_SRAMS_slow = slow_1p08V_125C
HANDOFF_SRAMS_typ = typ_1p20V_25C
HANDOFF_SRAMS_fast = fast_1p32V_m55C
HANDOFF_EXTRACTIONS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CELLS_$(corner)))

# each level's libraries at one corner: cells, memories and, at the top, the lane's model
handoff_libs_feb_lane = $(KIT)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_$(1)).lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(HANDOFF_SRAMS_$(1)).lib
handoff_libs_fornax_feb = $(KIT)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_$(1)).lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(HANDOFF_SRAMS_$(1)).lib $(HANDOFF_LANE_VIEWS)/feb_lane_$(1).lib

HANDOFF_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
HANDOFF_SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

HANDOFF_FILES = $(foreach level,feb_lane fornax_feb,$(addprefix $(HANDOFF_DIR)/$(level)/$(level),\
    .gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v $(HANDOFF_EXTRACTIONS:%=_%.spef) _nominal.spef $(HANDOFF_MODES:%=_%.sdc))) \
  $(HANDOFF_TOP)/fornax_feb_flat.v $(HANDOFF_DIR)/fornax_feb_tap_instructions.csv $(HANDOFF_DIR)/fornax_feb_clock_arrivals.csv

# the stage that made each view, as the list gives it
HANDOFF_STAGE_FINAL_feb_lane = final stage of the lane on its ECO database (make gds-lane)
HANDOFF_STAGE_FINAL_fornax_feb = final stage of the top on its trunk database (make gds-top)
HANDOFF_STAGE_ABSTRACT_feb_lane = lane abstract (make abstract-lane)
HANDOFF_STAGE_ABSTRACT_fornax_feb = top abstract (make views-top)
HANDOFF_STAGE_GDS_copied = with the lanes merged at streaming
HANDOFF_STAGE_GDS_merged = with the lanes merged at hand-off by scripts/handoff_gds.py
HANDOFF_STAGE_NOMINAL = extraction of the final stage at nominal RC
HANDOFF_STAGE_SIGNOFF = sign-off's extraction
HANDOFF_STAGE_SDC = hand-off timer session on the final database (flow/write_sdc.tcl) read back by flow/read_sdc_check.tcl
HANDOFF_STAGE_FLAT = hand-off: the lane's and the top's final netlists joined
HANDOFF_STAGE_TAP = hand-off: scripts/tap_instructions.py from the RTL
HANDOFF_STAGE_IR_EM = IR and EM reports (make ir-em-report)
HANDOFF_STAGE_ARRIVALS = hand-off timer session for each corner on the final database with the written func SDC (flow/clock_arrivals.tcl)

.PHONY: handoff handoff-views
.DELETE_ON_ERROR:

handoff: $(HANDOFF_IR_EM_TARGET)
	@case "$(notdir $(HANDOFF_DIR:%/=%))" in handoff*) ;; \
	  *) echo "handoff: HANDOFF_DIR must name a folder called handoff..., as it is emptied"; exit 1;; esac
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_LANE) $(HANDOFF_TOP) $(HANDOFF_LOGS)
	@touch $(HANDOFF_MANIFEST)
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) -j $(HANDOFF_JOBS) handoff-views
	$(PYTHON) $(ROOT)/scripts/handoff_list.py --folder $(HANDOFF_DIR) --manifest $(HANDOFF_MANIFEST) \
	  --expect $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) --out $(HANDOFF_DIR)/files.csv

handoff-views: $(HANDOFF_FILES) $(HANDOFF_DIR)/ir_em

# $(call handoff_row,file,level,view,stage) lists a file that a rule made
handoff_row = echo "$(patsubst $(HANDOFF_DIR)/%,%,$(1))|$(2)|$(3)|$(4)" >> $(HANDOFF_MANIFEST)

# $(call handoff_copy,source,file,level,view,stage,pattern) copies a view that holds the pattern
define handoff_copy
	@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
	@grep -q -m 1 -E '$(6)' $(1) || { echo "handoff: $(1) holds no '$(6)'"; exit 1; }
	cp $(1) $(2)
	@$(call handoff_row,$(2),$(3),$(4),$(5))
endef

# layout
# The top's stream should hold the lanes already. The script checks that every cell of the lane's
# own GDS is in it, and merges the lane in where its cell is empty.
$(HANDOFF_LANE)/feb_lane.gds:
	$(HANDOFF_KLAYOUT_PYTHON) $(ROOT)/scripts/handoff_gds.py $(HANDOFF_LANE_FINAL)/feb_lane.gds --top feb_lane \
	  --out $@.new > $(HANDOFF_LOGS)/feb_lane_gds.log 2>&1 || { cat $(HANDOFF_LOGS)/feb_lane_gds.log; exit 1; }
	mv $@.new $@
	@$(call handoff_row,$@,feb_lane,gds,$(HANDOFF_STAGE_FINAL_feb_lane))

$(HANDOFF_TOP)/fornax_feb.gds:
	how=$$($(HANDOFF_KLAYOUT_PYTHON) $(ROOT)/scripts/handoff_gds.py $(HANDOFF_TOP_FINAL)/fornax_feb.gds --top fornax_feb \
	  --block feb_lane --block-gds $(HANDOFF_LANE_FINAL)/feb_lane.gds --placements 4 --out $@.new \
	  2> $(HANDOFF_LOGS)/fornax_feb_gds.log) || { cat $(HANDOFF_LOGS)/fornax_feb_gds.log; exit 1; }; \
	  cat $(HANDOFF_LOGS)/fornax_feb_gds.log; \
	  case $$how in copied) stage='$(HANDOFF_STAGE_GDS_copied)';; merged) stage='$(HANDOFF_STAGE_GDS_merged)';; \
	    *) echo "handoff: no merge result from scripts/handoff_gds.py"; exit 1;; esac; \
	  mv $@.new $@ && $(call handoff_row,$@,fornax_feb,gds,$(HANDOFF_STAGE_FINAL_fornax_feb) $$stage)

# abstracts and timing models, each corner's from its own session
$(HANDOFF_LANE)/feb_lane.lef:
	$(call handoff_copy,$(HANDOFF_LANE_VIEWS)/feb_lane.lef,$@,feb_lane,lef,$(HANDOFF_STAGE_ABSTRACT_feb_lane) in the slow session,^MACRO feb_lane$$)

$(HANDOFF_TOP)/fornax_feb.lef:
	$(call handoff_copy,$(HANDOFF_TOP_VIEWS)/fornax_feb.lef,$@,fornax_feb,lef,$(HANDOFF_STAGE_ABSTRACT_fornax_feb) in the slow session,^MACRO fornax_feb$$)

$(HANDOFF_LANE)/feb_lane_%.lib:
	@test -s $(HANDOFF_LANE_VIEWS)/abstract_$*.log || { echo "handoff: no session log of the lane's $* model"; exit 1; }
	$(call handoff_copy,$(HANDOFF_LANE_VIEWS)/feb_lane_$*.lib,$@,feb_lane,liberty,$(HANDOFF_STAGE_ABSTRACT_feb_lane) in the $* session,^library *\( *feb_lane_$* *\))

$(HANDOFF_TOP)/fornax_feb_%.lib:
	@test -s $(HANDOFF_TOP_VIEWS)/abstract_$*.log || { echo "handoff: no session log of the top's $* model"; exit 1; }
	$(call handoff_copy,$(HANDOFF_TOP_VIEWS)/fornax_feb_$*.lib,$@,fornax_feb,liberty,$(HANDOFF_STAGE_ABSTRACT_fornax_feb) in the $* session,^library *\( *fornax_feb_$* *\))

# netlists
$(HANDOFF_LANE)/feb_lane.v:
	$(call handoff_copy,$(HANDOFF_LANE_FINAL)/feb_lane.v,$@,feb_lane,verilog,$(HANDOFF_STAGE_FINAL_feb_lane),^module feb_lane )

$(HANDOFF_TOP)/fornax_feb.v:
	$(call handoff_copy,$(HANDOFF_TOP_FINAL)/fornax_feb.v,$@,fornax_feb,verilog,$(HANDOFF_STAGE_FINAL_fornax_feb),^module fornax_feb )

# The top's netlist names feb_lane without defining it, so the lane's netlist is put in front of it,
# and the joined file is elaborated with the kit's cell and memory models.
$(HANDOFF_TOP)/fornax_feb_flat.v:
	@for netlist in $(HANDOFF_LANE_FINAL)/feb_lane.v $(HANDOFF_TOP_FINAL)/fornax_feb.v; do \
	  test -s $$netlist || { echo "handoff: $$netlist is missing or empty"; exit 1; }; done
	@! grep -q '^module feb_lane ' $(HANDOFF_TOP_FINAL)/fornax_feb.v || { echo "handoff: the top's netlist defines feb_lane"; exit 1; }
	{ echo "// fornax_feb for flat simulation: the final netlists of feb_lane and of fornax_feb"; \
	  cat $(HANDOFF_LANE_FINAL)/feb_lane.v $(HANDOFF_TOP_FINAL)/fornax_feb.v; } > $@.new
	@[ "$$(grep -c '^module ' $@.new)" -eq 2 ] || { echo "handoff: $@ does not hold two modules"; exit 1; }
	@[ "$$(grep -cE '^ *feb_lane [A-Za-z_0-9]+ \(' $@.new)" -eq 4 ] || { echo "handoff: $@ does not place feb_lane 4 times"; exit 1; }
	$(call elaborate,fornax_feb,$(HANDOFF_CELL_MODELS) $(HANDOFF_SRAM_MODELS) $@.new,$(HANDOFF_LOGS)/fornax_feb_flat.log)
	mv $@.new $@
	@$(call handoff_row,$@,fornax_feb,verilog,$(HANDOFF_STAGE_FLAT))

# parasitics: sign-off's extraction at each corner, and the flow's own at nominal RC
$(HANDOFF_LANE)/feb_lane_nominal.spef:
	$(call handoff_copy,$(HANDOFF_LANE_FINAL)/6_final.spef,$@,feb_lane,spef,$(HANDOFF_STAGE_NOMINAL),^\*DESIGN "feb_lane")

$(HANDOFF_TOP)/fornax_feb_nominal.spef:
	$(call handoff_copy,$(HANDOFF_TOP_FINAL)/6_final.spef,$@,fornax_feb,spef,$(HANDOFF_STAGE_NOMINAL),^\*DESIGN "fornax_feb")

$(HANDOFF_LANE)/feb_lane_%.spef:
	$(call handoff_copy,$(HANDOFF_LANE_PARASITICS)/$*.spef,$@,feb_lane,spef,$(HANDOFF_STAGE_SIGNOFF) at $*,^\*DESIGN "feb_lane")

$(HANDOFF_TOP)/fornax_feb_%.spef:
	$(call handoff_copy,$(HANDOFF_TOP_PARASITICS)/$*.spef,$@,fornax_feb,spef,$(HANDOFF_STAGE_SIGNOFF) at $*,^\*DESIGN "fornax_feb")

# constraints by mode
# $(call handoff_sdc,level,mode): the timer reads the project's constraints with the sign-off
# helper on the final database at every corner and writes them out, and a fresh session reads the
# written file. The second fails on a warning while it reads the file and on other slack, and
# either fails on a warning that the other did not give, such as one on a constraint that matched
# nothing and was left out of the file. The lane's timing model brings warnings of its own into
# both sessions at the top.
handoff_sdc_env = SDC_CORNERS="$(HANDOFF_CORNERS)" SDC_ODB=$(HANDOFF_FINAL_$(1))/6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),SDC_LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))" \
    SDC_SPEF_$(corner)=$(HANDOFF_PARASITICS_$(1))/$(HANDOFF_CELLS_$(corner)).spef) \
  SDC_SLACK=$(HANDOFF_LOGS)/$(1)_$(2).slack
handoff_warnings = grep -E '^\[WARNING|^Warning' $(1) | sort -u

define handoff_sdc
	@test -s $(HANDOFF_CONSTRAINTS)/$(1)_$(2).sdc || { echo "handoff: no constraints $(HANDOFF_CONSTRAINTS)/$(1)_$(2).sdc"; exit 1; }
	$(call handoff_sdc_env,$(1),$(2)) SDC_SOURCE=$(HANDOFF_CONSTRAINTS)/$(1)_$(2).sdc SDC_OUT=$@.new \
	  $(OPENROAD_EXE) -no_splash -threads 1 -exit $(ROOT)/flow/write_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2).write.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$(2).write.log; exit 1; }
	@! grep -n -E '^ *source |clock_arrival|at_mean_arrival' $@.new || { echo "handoff: $@ still calls the helper"; exit 1; }
	@grep -q -- '-reference_pin ' $@.new || { echo "handoff: no port budget in $@ names its reference register"; exit 1; }
	$(call handoff_sdc_env,$(1),$(2)) SDC_WRITTEN=$@.new \
	  $(OPENROAD_EXE) -no_splash -threads 1 -exit $(ROOT)/flow/read_sdc_check.tcl > $(HANDOFF_LOGS)/$(1)_$(2).read.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$(2).read.log; exit 1; }
	@! sed -n '/^sdc: reading /,/^sdc: read /p' $(HANDOFF_LOGS)/$(1)_$(2).read.log | grep -E '^\[WARNING|^Warning' \
	  || { echo "handoff: warnings on reading $@ back"; exit 1; }
	@$(call handoff_warnings,$(HANDOFF_LOGS)/$(1)_$(2).write.log) > $(HANDOFF_LOGS)/$(1)_$(2).write.warnings
	@! $(call handoff_warnings,$(HANDOFF_LOGS)/$(1)_$(2).read.log) | comm -3 $(HANDOFF_LOGS)/$(1)_$(2).write.warnings - | grep . \
	  || { echo "handoff: the two sessions of $@ give different warnings"; exit 1; }
	@grep '^sdc: ' $(HANDOFF_LOGS)/$(1)_$(2).read.log | grep -v 'reading\|read /'
	mv $@.new $@
	@$(call handoff_row,$@,$(1),sdc,$(HANDOFF_STAGE_SDC))
endef

$(HANDOFF_LANE)/feb_lane_%.sdc:
	$(call handoff_sdc,feb_lane,$*)

$(HANDOFF_TOP)/fornax_feb_%.sdc:
	$(call handoff_sdc,fornax_feb,$*)

# reports and the tap's instructions
$(HANDOFF_DIR)/ir_em:
	@test -d $(HANDOFF_IR_EM) || { echo "handoff: no IR and EM reports in $(HANDOFF_IR_EM)"; exit 1; }
	@[ -n "$$(find $(HANDOFF_IR_EM) -type f)" ] || { echo "handoff: $(HANDOFF_IR_EM) is empty"; exit 1; }
	cp -r $(HANDOFF_IR_EM) $@.new && mv $@.new $@
	@find $@ -type f | sort | while read -r file; do \
	  case $$file in *feb_lane*) level=feb_lane;; *) level=fornax_feb;; esac; \
	  echo "$${file#$(HANDOFF_DIR)/}|$$level|ir_em|$(HANDOFF_STAGE_IR_EM)" >> $(HANDOFF_MANIFEST); \
	done

$(HANDOFF_DIR)/fornax_feb_tap_instructions.csv:
	$(PYTHON) $(ROOT)/scripts/tap_instructions.py --rtl $(HANDOFF_TAP_RTL) --document $(HANDOFF_TAP_DOCUMENT) --out $@
	@$(call handoff_row,$@,fornax_feb,tap,$(HANDOFF_STAGE_TAP))

# clock arrivals at the reference registers of the top's func SDC
# One session for each corner reads the written file, which brings the derates, with that corner's
# libraries and the hand-off's extraction at that corner. Each session waits for all three
# extractions, since a pattern rule cannot name its own corner's file.
HANDOFF_ARRIVAL_SDC = $(HANDOFF_TOP)/fornax_feb_func.sdc
HANDOFF_ARRIVAL_REFERENCES = $(HANDOFF_LOGS)/fornax_feb_clock_references.txt
HANDOFF_ARRIVAL_REPORTS = $(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/fornax_feb_clock_arrivals_%.txt)

$(HANDOFF_ARRIVAL_REFERENCES): $(HANDOFF_ARRIVAL_SDC)
	$(PYTHON) $(ROOT)/scripts/clock_arrivals.py references --sdc $< --out $@

$(HANDOFF_LOGS)/fornax_feb_clock_arrivals_%.txt: $(HANDOFF_ARRIVAL_REFERENCES) $(HANDOFF_EXTRACTIONS:%=$(HANDOFF_TOP)/fornax_feb_%.spef)
	@for input in $(HANDOFF_TOP_FINAL)/6_final.odb $(call handoff_libs_fornax_feb,$*); do \
	  test -s $$input || { echo "handoff: $$input is missing or empty"; exit 1; }; done
	ARRIVAL_CORNER=$* ARRIVAL_LIBS="$(call handoff_libs_fornax_feb,$*)" ARRIVAL_ODB=$(HANDOFF_TOP_FINAL)/6_final.odb \
	  ARRIVAL_SPEF=$(HANDOFF_TOP)/fornax_feb_$(HANDOFF_CELLS_$*).spef ARRIVAL_SDC=$(HANDOFF_ARRIVAL_SDC) \
	  ARRIVAL_REFERENCES=$(HANDOFF_ARRIVAL_REFERENCES) ARRIVAL_OUT=$@.new \
	  $(OPENROAD_EXE) -no_splash -threads 1 -exit $(ROOT)/flow/clock_arrivals.tcl > $(HANDOFF_LOGS)/fornax_feb_clock_arrivals_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/fornax_feb_clock_arrivals_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF_DIR)/fornax_feb_clock_arrivals.csv: $(HANDOFF_ARRIVAL_REPORTS)
	$(PYTHON) $(ROOT)/scripts/clock_arrivals.py table --sdc $(HANDOFF_ARRIVAL_SDC) --corners $(HANDOFF_CORNERS) \
	  --reports $(HANDOFF_ARRIVAL_REPORTS) --out $@.new
	mv $@.new $@
	@$(call handoff_row,$@,fornax_feb,clock_arrivals,$(HANDOFF_STAGE_ARRIVALS))
