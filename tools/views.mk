# ============================================================================
# views.mk
# Hand-off views of spe written by laypnr
# ============================================================================

# The views are written from the final layout in VIEWS_LAYOUT, which an ECO
# can set to its own folder.
VIEWS_LAYOUT  ?= $(BUILD_DIR)
VIEWS_DIR      = $(VIEWS_LAYOUT)/views
VIEWS_FINAL    = $(VIEWS_LAYOUT)/final
VIEWS_THREADS  = 4
VIEWS_CORNERS  = SS FF
SHIFT_SDC_FILE = constraints/spe_shift.sdc

LAYOUT_TOOL ?= laypnr
FINAL_DIR   ?= $(BUILD_DIR)/final
FLOW_COMMON ?= flow/load.tcl

.PHONY: views views-clean FORCE
.PRECIOUS: $(VIEWS_DIR)/timing_%.sha256
FORCE:

views: $(addprefix $(VIEWS_DIR)/,spe.lef spe.gds spe.v spe.spef spe.sdc spe_shift.sdc) \
       $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spe_$(corner).lib)

# $(call views_session,script,log,environment) runs one session on
# VIEWS_THREADS threads and fails when the target was not written.
define views_session
	@echo "views: $(1) $(3)"
	@BUILD_DIR=$(VIEWS_LAYOUT) THREADS=$(VIEWS_THREADS) $(3) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 \
	  || { tail -n 30 $(2); echo "views: $(1) failed, see $(2)"; exit 1; }
	@test -s $@ || { echo "views: $(1) wrote no $@"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Copies of the final layout
# ----------------------------------------------------------------------------

# The final stage writes its database beside its DEF.
$(FINAL_DIR)/spe.odb: $(FINAL_DIR)/spe.def ;

$(VIEWS_DIR)/spe.gds: $(VIEWS_FINAL)/spe.gds
	@mkdir -p $(@D)
	cp -p $< $@

$(VIEWS_DIR)/spe.v: $(VIEWS_FINAL)/spe.v
	@mkdir -p $(@D)
	cp -p $< $@

# ----------------------------------------------------------------------------
# Abstract, parasitics and constraints
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/views.sha256: $(VIEWS_FINAL)/spe.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/views.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp,SHIFT_SDC_FILE)

$(VIEWS_DIR)/spe.lef: $(VIEWS_DIR)/views.sha256
	$(call views_session,flow/views.tcl,$(VIEWS_DIR)/views.log,SHIFT_SDC_FILE=$(SHIFT_SDC_FILE))

$(VIEWS_DIR)/spe.spef $(VIEWS_DIR)/spe.sdc $(VIEWS_DIR)/spe_shift.sdc: $(VIEWS_DIR)/spe.lef ;

# ----------------------------------------------------------------------------
# Timing models, one corner a session
# ----------------------------------------------------------------------------

# write_timing_model counts the driving cell of the clock port into every
# arc, and with two corners loaded a fast model can take the slow corner's
# clock-to-output. Each model is therefore written from a copy of the
# functional constraints without set_driving_cell, in a session that loads
# its corner alone.
VIEWS_SDC = $(VIEWS_DIR)/spe_func_undriven.sdc

$(VIEWS_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_DIR)/timing_%.sha256: $(VIEWS_FINAL)/spe.odb $(VIEWS_DIR)/spe.spef $(VIEWS_SDC) flow/timing_model.tcl \
    $(FLOW_COMMON) FORCE
	$(call refresh_stamp)

$(VIEWS_DIR)/spe_%.lib: $(VIEWS_DIR)/timing_%.sha256
	$(call views_session,flow/timing_model.tcl,$(VIEWS_DIR)/timing_$*.log,VIEW_CORNER=$* SDC_FILE=$(VIEWS_SDC))
	@grep "^worst slack" $(VIEWS_DIR)/timing_$*.log | sed "s/^/views: $* /"

views-clean:
	rm -rf $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

VIEWS_TIMER  ?= sta
VIEWS_YOSYS  ?= yosys
ROUTE_DIR    ?= $(BUILD_DIR)/route

# Timing summary of the routed layout that the models are held to
VIEWS_ROUTE_REPORT ?= $(ROUTE_DIR)/route.rpt

# Clock-to-output of the models is compared at this output, clock pin
# transition (ps) and load (fF).
VIEWS_REGISTERED_OUTPUT = weight_ready
VIEWS_PIN_TRANSITION    = 20
VIEWS_PIN_LOAD          = 5

# The model sessions time the routed wires with the libraries and constraints
# of the routing stage, but read parasitics extracted again after fill and
# leave the input ports without a driving cell. On this layout that moved the
# worst slacks by 0.1 ps (setup, SS) and 0.3 ps (hold, FF), and the driving
# cell adds only about 1 ps at an input port (ahb_wdata at FF). A model timed
# on other wires or constraints differs by far more: the global-route
# estimate gave 10 ps less setup slack at SS, and dropping the hold
# uncertainty adds 8 ps at FF. The tolerance in ps lies between the two.
VIEWS_SLACK_TOLERANCE = 5

.PHONY: views-check

views-check: views
	$(PYTHON) scripts/check_views.py --design $(DESIGN) --views $(VIEWS_DIR) \
	  --final-def $(VIEWS_FINAL)/spe.def --final-gds $(VIEWS_FINAL)/spe.gds --route-report $(VIEWS_ROUTE_REPORT) \
	  --sdc $(SDC_FILE) --physical-cells '$(PHYSICAL_CELLS)' --registered-output $(VIEWS_REGISTERED_OUTPUT) \
	  --transition $(VIEWS_PIN_TRANSITION) --load $(VIEWS_PIN_LOAD) --slack-tolerance $(VIEWS_SLACK_TOLERANCE) \
	  --timer '$(VIEWS_TIMER) -no_init -no_splash -exit' --timer-script scripts/views_check.tcl \
	  --yosys '$(VIEWS_YOSYS)' --report $(VIEWS_DIR)/views_check.rpt
