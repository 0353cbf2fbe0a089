# flat power-grid checks: the top and its four lanes as one resistive network, fed only at the
# top's ten TopMetal2 taps, with each instance's power from a whole sign-off run of each level
# (build/signoff/fornax_feb and build/signoff/feb_lane, whose ir and power folders are read)
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
PYTHON ?= python3
KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

GRID_TOP_DEF ?= $(BUILD)/fornax_feb/final/fornax_feb.def
GRID_LANE_DEF ?= $(BUILD)/feb_lane/final/feb_lane.def
GRID_TOP_IR ?= $(BUILD)/signoff/fornax_feb/ir
GRID_LANE_IR ?= $(BUILD)/signoff/feb_lane/ir
GRID_TOP_POWER ?= $(dir $(GRID_TOP_IR:%/=%))power
GRID_LANE_POWER ?= $(dir $(GRID_LANE_IR:%/=%))power
GRID_TECH_LEF ?= $(KIT)/lef/sg13g2_tech.lef
GRID_LEFS ?= $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
GRID_CHECKS ?= $(BUILD)/checks
GRID_SOLUTION = $(GRID_CHECKS)/flat_power.npz

# the specification's limits: drop per rail at the workload's power, and current density at 1.25
# times that power against the technology LEF's DC limit
GRID_IR_LIMIT_PCT = 1.6
DENSITY_SCALE = 1.25
DENSITY_LIMIT_PCT = 60

# numpy's own threads, two at most
GRID_ENV = OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 MKL_NUM_THREADS=2

.PHONY: check-flat-ir check-current-density flat-power-solution ir-em-report

# one solution serves both checks; it is solved again only when an input file changed
flat-power-solution:
	$(GRID_ENV) $(PYTHON) $(ROOT)/scripts/flat_ir.py solve --top-def $(GRID_TOP_DEF) --lane-def $(GRID_LANE_DEF) \
	  --top-ir $(GRID_TOP_IR) --lane-ir $(GRID_LANE_IR) --top-power $(GRID_TOP_POWER) --lane-power $(GRID_LANE_POWER) \
	  --tech-lef $(GRID_TECH_LEF) --lef $(GRID_LEFS) --out $(GRID_SOLUTION) --reuse

check-flat-ir: flat-power-solution
	$(PYTHON) $(ROOT)/scripts/flat_ir.py drop $(GRID_SOLUTION) --limit-pct $(GRID_IR_LIMIT_PCT) \
	  --report $(GRID_CHECKS)/flat_ir.rpt

check-current-density: flat-power-solution
	$(PYTHON) $(ROOT)/scripts/flat_ir.py density $(GRID_SOLUTION) --scale $(DENSITY_SCALE) \
	  --limit-pct $(DENSITY_LIMIT_PCT) --report $(GRID_CHECKS)/current_density.rpt

# the hand-off's IR and EM reports and drop maps from the same solution; the limits are judged by the
# two checks above, and this target fails only when a report cannot be written
IR_EM_DIR ?= $(BUILD)/checks/ir_em
IR_DROP_LIMIT_PCT = 2
GRID_TOP_LIMITS ?= $(ROOT)/signoff/fornax_feb.limits.toml
GRID_LANE_LIMITS ?= $(ROOT)/signoff/feb_lane.limits.toml
GRID_TOP_REPORT ?= $(dir $(GRID_TOP_POWER:%/=%))report.json
GRID_LANE_REPORT ?= $(dir $(GRID_LANE_POWER:%/=%))report.json

ir-em-report: flat-power-solution
	$(GRID_ENV) $(PYTHON) $(ROOT)/scripts/ir_em_report.py $(GRID_SOLUTION) --out $(IR_EM_DIR) --scale $(DENSITY_SCALE) \
	  --drop-limit-pct $(IR_DROP_LIMIT_PCT) --density-limit-pct $(DENSITY_LIMIT_PCT) --top-limits $(GRID_TOP_LIMITS) \
	  --lane-limits $(GRID_LANE_LIMITS) --top-signoff $(GRID_TOP_REPORT) --lane-signoff $(GRID_LANE_REPORT)
