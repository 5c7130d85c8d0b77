# ============================================================================
# Makefile
# Build, check and sign-off targets of spe
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/spe.toml
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

export BUILD_DIR ?= build/spe

# A fresh checkout has no build link, so build/ is made a plain folder.
$(shell test -e build || mkdir -p build)

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth equivalence equivalence-place early formal ci ci-signoff signoff model-test bench doc-pictures FORCE
FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content_stamp,files,text) writes the sha256 of the files and the
# text to the target, and leaves the target untouched when neither changed.
# Outputs depend on the stamp, so a stage is redone on new content and never
# on new dates alone.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp $@ renewed"; fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

include tools/synth.mk
-include tools/layout.mk
-include tools/views.mk
include tools/check.mk
-include tools/checks.mk

PLACE_DEF     ?= $(BUILD_DIR)/place/spe.def
PLACE_NETLIST ?= $(BUILD_DIR)/place/spe.v

# The placement step writes its netlist beside its DEF.
$(PLACE_NETLIST): $(PLACE_DEF) ;

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

model-test:
	cd model && $(PYTHON) -m unittest -v

bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench --out $(BUILD_DIR)/bench

# The round-robin bound of one bank arbiter, proved unbounded, with every
# grant equal to a reference pointer that holds while no requester asks. The
# task tight asks for one cycle less and must fail, which shows the bound
# exact.
SBY ?= sby

formal:
	@mkdir -p $(BUILD_DIR)/formal
	$(SBY) -f --prefix $(BUILD_DIR)/formal/arbiter formal/arbiter_bound.sby > $(BUILD_DIR)/formal/arbiter.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/formal/arbiter.log; exit 1; }
	@grep -q "arbiter_bound.*DONE (PASS" $(BUILD_DIR)/formal/arbiter.log
	@grep -q "arbiter_tight.*DONE (FAIL" $(BUILD_DIR)/formal/arbiter.log
	@echo "formal: round-robin bound of LANES cycles and the reference pointer proved, LANES - 1 refuted"

early: $(PLACE_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_DEF) --out $(BUILD_DIR)/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI calls 'make -k ci', so a failed step skips only the steps behind it.
ci: ci-signoff model-test formal place place-check equivalence-place early layout-check

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/ci

# ----------------------------------------------------------------------------
# Committed pictures
# ----------------------------------------------------------------------------

# The README's layout picture and the congestion and spare cell pictures of
# the routed block, copied from the final stage's pictures.
doc-pictures: $(BUILD_DIR)/final/spe.png
	mkdir -p doc/images
	cp $(BUILD_DIR)/final/spe_small.png doc/images/spe_layout.png
	cp $(BUILD_DIR)/final/spe_congestion_small.png doc/images/spe_congestion.png
	cp $(BUILD_DIR)/final/spe_spares.png doc/images/spe_spares.png

# ----------------------------------------------------------------------------
# Hold buffer and power diagnosis
# ----------------------------------------------------------------------------

# Tables of the hold buffers, of hold slack at the flow's repair stages
# against sign-off, and of power by group, kind and unit. They read the stage
# databases, the views' parasitics and the sign-off run that make signoff
# leaves in BUILD_DIR, and change nothing there.
DIAGNOSIS_DIR  = $(BUILD_DIR)/diagnosis
SIGNOFF_DIR    = $(BUILD_DIR)/signoff
DIAGNOSIS_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
HOLD_DIR       = $(DIAGNOSIS_DIR)/hold
TIMER         ?= sta

# ps by which a session may read a stage's own hold report differently
HOLD_STATE_TOLERANCE ?= 0.25

.PHONY: diagnosis

diagnosis:
	@test -f $(SIGNOFF_DIR)/report.json || { echo "diagnosis: no sign-off run in $(SIGNOFF_DIR)"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	$(PYTHON) scripts/hold_buffers.py --netlist $(BUILD_DIR)/final/spe.v --lef $(DIAGNOSIS_LEFS) --out $(HOLD_DIR)
	ARRIVAL_CORNER=FF ARRIVAL_NETLIST=$(BUILD_DIR)/final/spe.v ARRIVAL_SPEF=$(BUILD_DIR)/views/spe.spef \
	  ARRIVAL_SDC=constraints/spe_func.sdc ARRIVAL_OUT=$(HOLD_DIR) \
	  ARRIVAL_ENDPOINTS=$(HOLD_DIR)/functional_endpoints.txt ARRIVAL_THROUGH=$(HOLD_DIR)/functional_through.txt \
	  $(TIMER) -no_splash -no_init -threads 4 -exit scripts/clock_arrivals.tcl > $(HOLD_DIR)/clock_arrivals.log 2>&1 \
	  || { tail -n 20 $(HOLD_DIR)/clock_arrivals.log; exit 1; }
	$(PYTHON) scripts/hold_timing.py --netlist $(BUILD_DIR)/final/spe.v --lef $(DIAGNOSIS_LEFS) \
	  --holds $(HOLD_DIR)/hold_buffers.tsv --arrivals $(HOLD_DIR)/clock_arrivals.tsv \
	  --scan-checks $(HOLD_DIR)/scan_checks.tsv --paths $(HOLD_DIR)/hold_paths.tsv \
	  --points $(HOLD_DIR)/hold_path_points.tsv --out $(HOLD_DIR)
	$(PYTHON) scripts/hold_correlation.py measure --tool $(LAYOUT_TOOL) --build $(BUILD_DIR) \
	  --out $(DIAGNOSIS_DIR)/correlation
	$(PYTHON) scripts/hold_correlation.py tables --build $(BUILD_DIR) --sessions $(DIAGNOSIS_DIR)/correlation \
	  --signoff $(SIGNOFF_DIR)/timing/func/FF/sta.tsv --joined $(DIAGNOSIS_DIR)/correlation/hold_joined.tsv \
	  --state-tolerance $(HOLD_STATE_TOLERANCE) \
	  > $(DIAGNOSIS_DIR)/hold_correlation.txt
	$(PYTHON) scripts/power_breakdown.py --signoff $(SIGNOFF_DIR) --netlist $(BUILD_DIR)/final/spe.v \
	  --def $(BUILD_DIR)/final/spe.def --report $(DIAGNOSIS_DIR)/power_breakdown.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Layout stages to GDS add themselves to SIGNOFF_INPUTS.
SIGNOFF_INPUTS += synth

# The layout is built first. Its checks, the views check and the sign-off
# run then all run, and any one failing fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: $(SIGNOFF_INPUTS)
	status=0; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k views-check || status=1; \
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff $(SIGNOFF_FLAGS) || status=1; \
	exit $$status
