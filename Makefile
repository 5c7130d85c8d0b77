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

# The round-robin bound of one bank arbiter, proved unbounded. The task
# tight asks for one cycle less and must fail, which shows the bound exact.
SBY ?= sby

formal:
	@mkdir -p $(BUILD_DIR)/formal
	$(SBY) -f --prefix $(BUILD_DIR)/formal/arbiter formal/arbiter_bound.sby > $(BUILD_DIR)/formal/arbiter.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/formal/arbiter.log; exit 1; }
	@grep -q "arbiter_bound.*DONE (PASS" $(BUILD_DIR)/formal/arbiter.log
	@grep -q "arbiter_tight.*DONE (FAIL" $(BUILD_DIR)/formal/arbiter.log
	@echo "formal: round-robin bound of LANES cycles proved, LANES - 1 refuted"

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
