# ============================================================================
# checks.mk
# Project checks beyond sign-off, with poppy simulations
# ============================================================================

POPPY     ?= poppy
PYTHON    ?= python3
BUILD_DIR ?= build/$(GRADE)
FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR     ?= $(BUILD_DIR)/synth
PLACE_DEF     ?= $(BUILD_DIR)/place/spe.def
PLACE_NETLIST ?= $(BUILD_DIR)/place/spe.v
RTL_FILES     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_RTL    ?= $(RTL_FILES)
TB_DIR        ?= tb

CHECKS_DIR = $(BUILD_DIR)/checks
ASAP7_DIR  = $(FLOW_HOME)/platforms/asap7
TECH_LEF   = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  = $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(ASAP7_DIR)/lef/$(BANK_MASTER).lef

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The latest layout stage. The routing stage moves these on when it lands.
FINAL_NETLIST ?= $(PLACE_NETLIST)
FINAL_DEF     ?= $(PLACE_DEF)

XCHECK_NETLIST ?= $(SYNTH_DIR)/spe.v
SCAN_NETLIST   ?= $(FINAL_NETLIST)
VT_NETLIST     ?= $(FINAL_NETLIST)
VT_DEF         ?= $(FINAL_DEF)
GATE_NETLIST   ?= $(FINAL_NETLIST)
HOLD_NETLIST   ?= $(FINAL_NETLIST)
LAYER_DEF      ?= $(BUILD_DIR)/hold/spe.def

GATED_REGISTERS = gen_lane[*].u_lane_datapath.* gen_lane[*].u_lane_fifo.* gen_lane[*].u_lane_control.* \
                  gen_bank[*].u_bank_arbiter.* u_requantizer.*
SLVT_LIMIT      = 35
HOLD_LIMIT     ?= 1500
SIGNAL_LAYERS   = M1 M2 M3 M4 M5 M6 M7
SUPPLY_LAYERS   = M1 M2 M3 M4 M5 M6 M7 M8 M9
MESH_LAYERS     = M8 M9

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The platform models only its RVT cells, so the model file adds an LVT and
# an SLVT copy of each.
KIT_MODELS  = $(addprefix $(ASAP7_DIR)/verilog/stdcell/, \
                asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_MODELS = $(CHECKS_DIR)/cell_models.v
RAM_MODEL   = $(TB_DIR)/models/$(BANK_MASTER).sv
GATE_MODEL  = $(TB_DIR)/models/ICGx1_ASAP7_75t_R.sv

SIM_OPTIONS     = --timescale 1ns/1ps --threads 4 $(addprefix -D ,$(RTL_DEFINES))
NETLIST_OPTIONS = $(SIM_OPTIONS) -nospecify $(CELL_MODELS) $(RAM_MODEL)

# $(call simulation_result,label,log) judges a run whose exit status is in
# $$status. It passes only on status 0 with a PASS line and no FAIL line.
define simulation_result
if [ $$status -eq 0 ] && grep -q -E '^[A-Z]+ PASS' $(2) && ! grep -q -E '^[A-Z]+ FAIL' $(2); then \
  echo "$(1): $$(grep -E '^[A-Z]+ PASS' $(2) | tail -n 1)"; \
else \
  grep -E '^(ERROR|[A-Z]+ FAIL)|: error' $(2) | head -n 20 || true; \
  echo "$(1): FAIL, simulator exit status $$status, see $(2)"; \
  exit 1; \
fi
endef

.PHONY: checks restart-check xcheck xcheck-rtl xcheck-netlist scan-check vt-check gate-check hold-check layer-check

checks: restart-check xcheck scan-check vt-check gate-check hold-check layer-check

$(CELL_MODELS): scripts/cell_models.py
	@$(PYTHON) scripts/cell_models.py --out $@ $(KIT_MODELS)

# ----------------------------------------------------------------------------
# Core reset across traffic
# ----------------------------------------------------------------------------

# tb/spe_restart_tb.sv in four states at the grade's core period, on two
# seeds. The sign-off configurations plant a fault in each port's ready
# register and expect this target to fail.
RESTART_DIR    = $(CHECKS_DIR)/restart
RESTART_SEEDS  = 1 2
RESTART_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

restart-check:
	@mkdir -p $(RESTART_DIR)
	@for seed in $(RESTART_SEEDS); do \
	  status=0; $(POPPY) sim $(SIM_OPTIONS) $(RAM_MODEL) $(GATE_MODEL) $(XCHECK_RTL) $(TB_DIR)/spe_restart_tb.sv \
	    --top spe_restart_tb +seed=$$seed +period_ns=$(RESTART_PERIOD) > $(RESTART_DIR)/seed$$seed.log 2>&1 || status=$$?; \
	  $(call simulation_result,restart seed $$seed,$(RESTART_DIR)/seed$$seed.log); \
	done

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

XCHECK_DIR = $(CHECKS_DIR)/xcheck

xcheck: xcheck-rtl $(if $(XCHECK_NETLIST),xcheck-netlist)

xcheck-rtl:
	@mkdir -p $(XCHECK_DIR)
	@status=0; $(POPPY) sim $(SIM_OPTIONS) $(RAM_MODEL) $(GATE_MODEL) $(XCHECK_RTL) $(TB_DIR)/spe_reset_tb.sv \
	  --top spe_reset_tb > $(XCHECK_DIR)/rtl.log 2>&1 || status=$$?; \
	  $(call simulation_result,xcheck rtl,$(XCHECK_DIR)/rtl.log)

xcheck-netlist: $(XCHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	@status=0; $(POPPY) sim $(NETLIST_OPTIONS) $(XCHECK_NETLIST) $(TB_DIR)/spe_reset_tb.sv \
	  --top spe_reset_tb > $(XCHECK_DIR)/netlist.log 2>&1 || status=$$?; \
	  $(call simulation_result,xcheck $(XCHECK_NETLIST),$(XCHECK_DIR)/netlist.log)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_CHECK_DIR = $(CHECKS_DIR)/scan

scan-check: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_CHECK_DIR)
	@rm -f $(SCAN_CHECK_DIR)/scan_chains.svh
	@$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --lef $(CELL_LEFS) \
	  --include $(SCAN_CHECK_DIR)/scan_chains.svh --report $(SCAN_CHECK_DIR)/chains.rpt \
	  $(if $(SPARE_PATTERN),--spares '$(SPARE_PATTERN)')
	@status=0; $(POPPY) sim $(NETLIST_OPTIONS) +incdir+$(SCAN_CHECK_DIR) $(SCAN_NETLIST) $(TB_DIR)/spe_scan_tb.sv \
	  --top spe_scan_tb > $(SCAN_CHECK_DIR)/shift.log 2>&1 || status=$$?; \
	  $(call simulation_result,scan $(SCAN_NETLIST),$(SCAN_CHECK_DIR)/shift.log)

# ----------------------------------------------------------------------------
# Threshold voltage mix, clock gates, hold buffers and routing layers
# ----------------------------------------------------------------------------

vt-check: $(VT_NETLIST) $(VT_DEF)
	@$(PYTHON) scripts/vt_share.py $(if $(VT_NETLIST),--netlist $(VT_NETLIST)) \
	  $(if $(VT_DEF),--def $(VT_DEF)) --limit $(SLVT_LIMIT)

gate-check: $(GATE_NETLIST) doc/spec.rst
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/clock_gates.py --netlist $(GATE_NETLIST) --lef $(CELL_LEFS) \
	  --registers $(foreach pattern,$(GATED_REGISTERS),'$(pattern)') --ungated doc/spec.rst \
	  --report $(CHECKS_DIR)/clock_gates.rpt

hold-check: $(HOLD_NETLIST)
	@$(PYTHON) scripts/hold_buffers.py --netlist $(HOLD_NETLIST) --lef $(CELL_LEFS) \
	  --out $(CHECKS_DIR)/hold --max $(HOLD_LIMIT)

layer-check: $(LAYER_DEF)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/route_layers.py --def $(LAYER_DEF) --tech-lef $(TECH_LEF) \
	  --signal-layers $(SIGNAL_LAYERS) --supply-layers $(SUPPLY_LAYERS) --mesh-layers $(MESH_LAYERS) \
	  --report $(CHECKS_DIR)/route_layers.rpt
