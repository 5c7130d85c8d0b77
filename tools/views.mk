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
SHIFT_SDC_FILE = constraints/$(GRADE)_shift.sdc

LAYOUT_TOOL ?= laypnr
FINAL_DIR   ?= $(BUILD_DIR)/final
FLOW_COMMON ?= flow/load.tcl $(LAYOUT_TIMING)

.PHONY: views views-clean FORCE
.PRECIOUS: $(VIEWS_DIR)/timing_%.sha256 $(VIEWS_DIR)/timing_shift_%.sha256
FORCE:

views: $(addprefix $(VIEWS_DIR)/,spe.lef spe.gds spe.v spe.spef spe.sdc spe_shift.sdc) \
       $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spe_$(corner).lib $(VIEWS_DIR)/spe_shift_$(corner).lib)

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
	$(call views_session,flow/timing_model.tcl,$(VIEWS_DIR)/timing_$*.log,VIEW_CORNER=$* VIEW_MODEL=spe_$* SDC_FILE=$(VIEWS_SDC))
	@grep "^worst slack" $(VIEWS_DIR)/timing_$*.log | sed "s/^/views: $* /"

# The shift models come from the shift constraints in the same way. Their
# copy also drops the case analysis of scan_enable, so that the models hold
# its setup and hold arcs on both clocks, which a top needs to time the
# switch between shift and capture. A top that holds scan_enable at 1 in
# shift mode disables those arcs.
VIEWS_SHIFT_SDC = $(VIEWS_DIR)/spe_shift_undriven.sdc

$(VIEWS_SHIFT_SDC): $(SHIFT_SDC_FILE)
	@mkdir -p $(@D)
	grep -v -e '^ *set_driving_cell' -e '^ *set_case_analysis .*scan_enable' $< > $@

$(VIEWS_DIR)/timing_shift_%.sha256: $(VIEWS_FINAL)/spe.odb $(VIEWS_DIR)/spe.spef $(VIEWS_SHIFT_SDC) \
    flow/timing_model.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp)

$(VIEWS_DIR)/spe_shift_%.lib: $(VIEWS_DIR)/timing_shift_%.sha256
	$(call views_session,flow/timing_model.tcl,$(VIEWS_DIR)/timing_shift_$*.log,VIEW_CORNER=$* VIEW_MODEL=spe_shift_$* SDC_FILE=$(VIEWS_SHIFT_SDC))
	@grep "^worst slack" $(VIEWS_DIR)/timing_shift_$*.log | sed "s/^/views: shift $* /"

views-clean:
	rm -rf $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

VIEWS_TIMER  ?= sta
VIEWS_YOSYS  ?= yosys

# The routed timing summary is that of the stage whose database the final
# stage reads (hold/hold.rpt behind the hold repair, route/route.rpt without
# it), because fill adds no timing.
VIEWS_LAST_STAGE   := $(shell sed -n 's|^set input_db .*/\([a-z_]*\)/spe\.odb$$|\1|p' flow/final.tcl)
VIEWS_ROUTE_REPORT ?= $(VIEWS_LAYOUT)/$(VIEWS_LAST_STAGE)/$(VIEWS_LAST_STAGE).rpt

# Clock-to-output of the models is timed at these outputs, clock pin
# transition (ps) and load (fF). The shift models must also hold setup and
# hold arcs for every scan input bit, and for scan_enable on both clocks.
VIEWS_REGISTERED_OUTPUT = weight_ready
VIEWS_SHIFT_OUTPUTS     = scan_out
VIEWS_SHIFT_INPUTS      = scan_in scan_enable
VIEWS_SHIFT_EVERY_CLOCK = scan_enable
VIEWS_PIN_TRANSITION    = 20
VIEWS_PIN_LOAD          = 5

# Worst slack of a model session against the routed summary and against flat
# timing of the final netlist, in ps. The model sessions read parasitics
# extracted again after fill and leave the input ports without a driving
# cell, which moved hold at FF by 4.7 ps on the current layout. Dropping the
# hold uncertainty alone moves it by 8 ps.
VIEWS_SLACK_TOLERANCE = 5

# Clock-to-output of a model inside a small top, with the derates of its
# constraints, against flat timing of the final netlist at the same corner
# and under the same constraints, in ps. The two agreed within 2.6 ps on the
# current layout, and the models of the two corners differ by 100 ps or more.
VIEWS_ARRIVAL_TOLERANCE = 5

.PHONY: views-check

views-check: views
	$(PYTHON) scripts/check_views.py --design $(DESIGN) --views $(VIEWS_DIR) \
	  --final-def $(VIEWS_FINAL)/spe.def --final-gds $(VIEWS_FINAL)/spe.gds --route-report $(VIEWS_ROUTE_REPORT) \
	  --sdc $(SDC_FILE) --model-sdc $(VIEWS_SDC) --shift-sdc $(SHIFT_SDC_FILE) --shift-model-sdc $(VIEWS_SHIFT_SDC) \
	  --physical-cells '$(PHYSICAL_CELLS)' --registered-output '$(VIEWS_REGISTERED_OUTPUT)' \
	  --shift-outputs '$(VIEWS_SHIFT_OUTPUTS)' --shift-inputs '$(VIEWS_SHIFT_INPUTS)' \
	  --shift-every-clock '$(VIEWS_SHIFT_EVERY_CLOCK)' --transition $(VIEWS_PIN_TRANSITION) --load $(VIEWS_PIN_LOAD) \
	  --slack-tolerance $(VIEWS_SLACK_TOLERANCE) --arrival-tolerance $(VIEWS_ARRIVAL_TOLERANCE) \
	  --timer '$(VIEWS_TIMER) -no_init -no_splash -exit' --timer-script scripts/views_check.tcl \
	  --yosys '$(VIEWS_YOSYS)' --report $(VIEWS_DIR)/views_check.rpt
