# synthesis: gatesyn; place and route: laypnr under OpenROAD-flow-scripts; equivalence: eqcheck
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

OPENROAD_EXE = /usr/local/bin/laypnr
SYNTHESIS_SCRIPT = $(TOOLS_DIR)/synth.tcl

# cells that synthesis leaves alone: the platform's list, and the scan flops that the flow swaps in
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* \
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# $(call synthesize,top,sources,sdc,libraries,lefs,folder,black boxes)
define synthesize
	rm -rf $(6) && mkdir -p $(6)
	NUM_CORES=$(NUM_CORES) SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_LIBS="$(4)" \
	  SYNTH_LEFS="$(5)" SYNTH_OUT_DIR=$(6) SYNTH_BLACKBOXES="$(7)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  gatesyn --run-record $(6)/run.json $(SYNTHESIS_SCRIPT) > $(6)/synth.log 2>&1 \
	  || (tail -20 $(6)/synth.log; exit 1)
	grep -E '^(Warning|Error|Note: \[FLOW-04)' $(6)/synth.log || true
endef

# $(call prove,top,sources,netlist,synthesis folder,libraries,folder,clocks)
# eqcheck wants a real folder with its inputs one level below; the scan outputs are taken off both
# sides and scan_en is held at 0, so the stitched chains need no model in the RTL
define prove
	rm -rf $(6) && mkdir -p $(6)/in
	cd $(realpath $(dir $(6)))/$(notdir $(6)) && \
	gatesyn ref --top $(1) $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out --findings in/findings.txt \
	  -o in/ref.v $(2) > ref.log 2>&1 || (cat ref.log; exit 1)
	$(PYTHON) $(TOOLS_DIR)/eqcheck_netlist.py $(3) $(6)/in/net.v $(1) scan_out
	cp -r $(4)/stages $(6)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(5),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(7),'$(clock)'))]"; \
	  $(if $(word 2,$(7)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(6)/job.yaml
	cd $(realpath $(dir $(6)))/$(notdir $(6)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log; exit $$status
endef
comma := ,

# $(call elaborate,top,files,log) elaborates a netlist with its cell models in the simulator, and
# fails on any message
define elaborate
	poppy elab --top $(1) $(2) > $(3) 2>&1 || { head -20 $(3); exit 1; }
	@! grep . $(3) || { echo "elaborate: messages in $(3)"; exit 1; }
endef

# the tools that the flow and the landing checks call
check-tools:
	@for tool in signoff gatesyn laypnr eqcheck openroad; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
.PHONY: check-tools

# every bench run in the four-state simulator, from reset values and from a random start
bench-sim:
	python3 $(TOOLS_DIR)/bench_sim.py designs/fornax_feb.json --jobs 6 --out $(BUILD)/bench_sim; first=$$?; \
	python3 $(TOOLS_DIR)/bench_sim.py designs/fornax_feb.json --jobs 6 --random-start 7 --out $(BUILD)/bench_sim_random; \
	  second=$$?; [ $$first -eq 0 ] && [ $$second -eq 0 ]
.PHONY: bench-sim

# every bench run with the checkers of tb/checkers bound into each lane (its clock gates and memory
# read flags, window load, sequencer, butterfly, peak search, interpolation and fit), from reset
# values and from a random start; ASSERT_RTL points the runs at another copy of the RTL
ASSERT_RTL ?= rtl
ASSERT_OUT ?= $(BUILD)/check_assertions
ASSERT_THREADS ?= 3
ASSERT_FILES = tb/checkers/feb_win_load_check.sv tb/checkers/feb_fit_check.sv \
  tb/checkers/feb_lane_gate_check.sv tb/checkers/feb_seq_check.sv tb/checkers/feb_search_check.sv \
  tb/checkers/feb_interp_check.sv tb/checkers/feb_butterfly_check.sv tb/checkers/feb_checker_binds.sv
# seven checkers in each of the four lanes
ASSERT_CHECKERS = 28
check_assertions = python3 $(TOOLS_DIR)/bench_sim.py designs/fornax_feb.json --jobs 1 \
  --threads $(ASSERT_THREADS) --rtl $(ASSERT_RTL) $(foreach file,$(ASSERT_FILES),--extra $(file)) \
  --checkers $(ASSERT_CHECKERS)

check-assertions:
	$(check_assertions) --out $(ASSERT_OUT)/reset; first=$$?; \
	$(check_assertions) --random-start 7 --out $(ASSERT_OUT)/random_start; second=$$?; \
	  [ $$first -eq 0 ] && [ $$second -eq 0 ]
.PHONY: check-assertions

# each clock gate's enable duty in the workload run: the bench with scripts/gate_duty.sv bound into
# every clock gate wrapper, in the four-state simulator; scripts/gate_duty.py counts the flip-flops
# behind each gate in the netlists after synthesis and writes doc/gate_duty.rst
GATE_DUTY_OUT ?= $(BUILD)/gate_duty
gate-duty: $(BUILD)/feb_lane/synth/feb_lane.v $(BUILD)/fornax_feb/synth/fornax_feb.v
	python3 $(TOOLS_DIR)/bench_sim.py designs/fornax_feb.json --jobs 6 --extra scripts/gate_duty.sv \
	  --out $(GATE_DUTY_OUT)
	python3 scripts/gate_duty.py $(GATE_DUTY_OUT)/test=workload.log --netlist $(BUILD)/feb_lane/synth/feb_lane.v \
	  --netlist $(BUILD)/fornax_feb/synth/fornax_feb.v --out doc/gate_duty.rst
.PHONY: gate-duty

# gate-level simulation of the final netlists in Poppy, with the kit's cell and SRAM models
# $(call gate_sim,name,bench top,bench files,lane netlist,top netlist,folder,report,plusargs)
GATE_SIM_THREADS ?= 3
gate_sim = $(or $(PYTHON),python3) $(TOOLS_DIR)/gate_sim.py --name $(1) --top $(2) --bench $(3) \
  --netlist $(4) $(5) --out $(6) --report $(7) --threads $(GATE_SIM_THREADS) \
  $(foreach plusarg,$(8),--plusarg=$(plusarg))
