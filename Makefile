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
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

# A grade is one sign-off configuration of the block, built from the same
# sources into a folder of its own: spe is the standard grade at 1.0 GHz and
# spe_1250 the 1.25 GHz grade (design specification, section 7). Targets
# build the grade that GRADE names, and signoff builds every grade.
GRADES       := spe spe_1250 spe_square spe_parity
GRADE        ?= spe
CONFIG       := signoff/$(GRADE).toml
DESIGN_JSON  := $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("$(CONFIG)", "rb"))["design"])')
export GRADE
export BUILD_DIR ?= build/$(GRADE)

# A fresh checkout has no build link, so build/ is made a plain folder.
$(shell test -e build || mkdir -p build)

RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')
export RTL_DEFINES

.PHONY: synth equivalence equivalence-place early formal ci ci-signoff signoff model-test bench doc-pictures FORCE
FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content_stamp,files,text) writes the sha256 of the files and the
# text to the target, and leaves the target untouched when neither changed.
# Outputs depend on the stamp, so a stage is redone on new content and never
# on new dates alone. Any path that ends in the build folder's name is
# written as BUILD_DIR in the stamp, so that the same folder named by another
# path (relative, absolute or through a link) renews nothing.
STAMP_PATHS = sed -E 's,(^|[ =])([^ =]*/)?$(notdir $(BUILD_DIR))/,\1BUILD_DIR/,g'

define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | $(STAMP_PATHS) > $@.new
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
# exact. The accumulator adder is then proved equal to + of the sign-extended
# tree sum, and the task broken, whose reference takes the tree sum as
# unsigned, must fail.
SBY ?= sby

formal:
	@mkdir -p $(BUILD_DIR)/formal
	$(SBY) -f --prefix $(BUILD_DIR)/formal/arbiter formal/arbiter_bound.sby > $(BUILD_DIR)/formal/arbiter.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/formal/arbiter.log; exit 1; }
	@grep -q "arbiter_bound.*DONE (PASS" $(BUILD_DIR)/formal/arbiter.log
	@grep -q "arbiter_tight.*DONE (FAIL" $(BUILD_DIR)/formal/arbiter.log
	@echo "formal: round-robin bound of LANES cycles and the reference pointer proved, LANES - 1 refuted"
	$(SBY) -f --prefix $(BUILD_DIR)/formal/prefix_adder formal/prefix_adder.sby > $(BUILD_DIR)/formal/prefix_adder.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/formal/prefix_adder.log; exit 1; }
	@grep -q "prefix_adder_equal.*DONE (PASS" $(BUILD_DIR)/formal/prefix_adder.log
	@grep -q "prefix_adder_broken.*DONE (FAIL" $(BUILD_DIR)/formal/prefix_adder.log
	@echo "formal: the accumulator adder equals + of the sign-extended tree sum for every input, and a reference without the sign extension is refuted"

# SIGNOFF_JOBS, where set, fixes the cores of the early run.
SIGNOFF_JOBS ?=

early: $(PLACE_DEF)
	$(SIGNOFF) run $(CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --early $(PLACE_DEF) --out $(BUILD_DIR)/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI calls 'make -k -j 3 ci', which runs three lanes side by side, each on a
# fixed number of cores so that its results repeat: the standard grade's
# bench, coverage and mutants; the other configurations' checks with the
# model tests and proofs; and the placement flow of each configuration in
# its own folder, one after another at the layout's own thread count. The
# grades share the RTL and the bench. The bench runs at each speed grade's
# period, and coverage and mutants on the standard grade's configuration.
# The square derivative runs the standard grade's period, so its
# configuration is checked for the lock and the design alone. The parity
# derivative has RTL and bench code of its own, so it runs bench, coverage
# and mutants too. The faults check of each grade that runs the bench plants
# the faults of its configuration in a copy and runs the test that must
# catch them.
CI_JOBS ?= 3

.PHONY: ci-grade ci-lane-spe ci-lane-configurations ci-lane-layouts $(addprefix ci-grade-,$(GRADES))

ci: ci-lane-spe ci-lane-configurations ci-lane-layouts

ci-lane-spe:
	$(SIGNOFF) run signoff/spe.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants,faults --out build/spe/ci

ci-lane-configurations:
	status=0; \
	$(SIGNOFF) run signoff/spe_parity.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants,faults \
	  --out build/spe_parity/ci || status=1; \
	$(SIGNOFF) run signoff/spe_1250.toml -j $(CI_JOBS) --only lock,design,bench,faults --out build/spe_1250/ci || status=1; \
	$(SIGNOFF) run signoff/spe_square.toml -j $(CI_JOBS) --only lock,design --out build/spe_square/ci || status=1; \
	$(MAKE) -j 1 constraints-check || status=1; \
	$(MAKE) -j 1 model-test || status=1; \
	$(MAKE) -j 1 formal || status=1; \
	exit $$status

ci-lane-layouts:
	status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) -k -j 1 GRADE=$$grade BUILD_DIR=build/$$grade SIGNOFF_JOBS=$(CI_JOBS) ci-grade || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each grade's periods and port shares stand in constraints/grades.json, and
# each mode's lines in constraints/<mode>.sdc.in, shared by the grades.
# constraints writes constraints/<grade>_<mode>.sdc from them. constraints-check
# writes nothing and fails where a written file or a port budget of a grade's
# sign-off configuration differs from what the template and its share give.
.PHONY: constraints constraints-check

constraints:
	$(PYTHON) scripts/write_constraints.py

constraints-check:
	$(PYTHON) scripts/write_constraints.py --check

$(addprefix ci-grade-,$(GRADES)): ci-grade-%:
	$(MAKE) -k GRADE=$* BUILD_DIR=build/$* ci-grade

ci-grade: place place-check equivalence-place early layout-check

# ----------------------------------------------------------------------------
# Committed pictures
# ----------------------------------------------------------------------------

# The README's layout picture and the congestion and spare cell pictures of
# the grade's routed block, copied from the final stage's pictures.
doc-pictures: $(BUILD_DIR)/final/spe.png
	mkdir -p doc/images
	cp $(BUILD_DIR)/final/spe_small.png doc/images/$(GRADE)_layout.png
	cp $(BUILD_DIR)/final/spe_congestion_small.png doc/images/$(GRADE)_congestion.png
	cp $(BUILD_DIR)/final/spe_spares.png doc/images/$(GRADE)_spares.png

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
                 $(FLOW_HOME)/platforms/asap7/lef/$(BANK_MASTER).lef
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
	  ARRIVAL_SDC=$(SDC_FILE) ARRIVAL_OUT=$(HOLD_DIR) \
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
	  --def $(BUILD_DIR)/final/spe.def --limits signoff/$(GRADE).limits.toml --report $(DIAGNOSIS_DIR)/power_breakdown.txt

# ----------------------------------------------------------------------------
# Bank paths
# ----------------------------------------------------------------------------

# Each bank's clock lead beside the worst setup and hold slack of its read,
# address and write-data paths, on the final layout with sign-off's
# parasitics, one corner a session (design specification, section 2.1).
# Parasitics that do not match the layout, as after a new layout without a
# new sign-off run, fail the target.
.PHONY: bank-paths

bank-paths:
	@test -f $(SIGNOFF_DIR)/report.json || { echo "bank-paths: no sign-off run in $(SIGNOFF_DIR)"; exit 1; }
	@mkdir -p $(DIAGNOSIS_DIR)
	for corner in SS FF; do \
	  BANK_DEF=$(FINAL_DIR)/spe.def BANK_SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef BANK_CORNER=$$corner \
	  BANK_MODE=func BANK_TABLE=$(DIAGNOSIS_DIR)/bank_paths_$$corner.tsv \
	  $(PICTURE_TOOL) -no_init -exit scripts/bank_paths.tcl > $(DIAGNOSIS_DIR)/bank_paths_$$corner.log 2>&1 \
	  || { tail -n 20 $(DIAGNOSIS_DIR)/bank_paths_$$corner.log; exit 1; }; \
	  if grep -q 'STA-16[45][0-9]' $(DIAGNOSIS_DIR)/bank_paths_$$corner.log; then \
	    echo "bank-paths: the $$corner parasitics name cells or nets that the layout lacks"; exit 1; fi; \
	done
	$(PYTHON) scripts/bank_paths.py --ss $(DIAGNOSIS_DIR)/bank_paths_SS.tsv --ff $(DIAGNOSIS_DIR)/bank_paths_FF.tsv \
	  --shift-sta $(SIGNOFF_DIR)/timing/shift/FF/sta.tsv --clock-report $(FINAL_DIR)/clock_SS.rpt \
	  --hold-buffers $(CHECKS_DIR)/hold/hold_buffers.tsv --out $(DIAGNOSIS_DIR)/bank_paths.tsv
	column -t -s "$$(printf '\t')" $(DIAGNOSIS_DIR)/bank_paths.tsv

# ----------------------------------------------------------------------------
# Path classes and the accumulator loop
# ----------------------------------------------------------------------------

# Setup slack by endpoint class at global route, and at SS in the grade's
# last sign-off run where there is one; clocks, box and slack of each lane's
# accumulator loop in the final layout; span of the crossbar's read data
# nets at global route; slack of the bank read path by lane at placement.
.PHONY: endpoint-classes accumulator-loop crossbar-wires read-path

endpoint-classes: $(BUILD_DIR)/route/global_route.def
	$(PYTHON) scripts/endpoint_classes.py $(BUILD_DIR)/route/global_route_endpoints.tsv \
	  --out $(BUILD_DIR)/route/endpoint_classes.txt
	if [ -f $(SIGNOFF_DIR)/timing/func/SS/sta.tsv ]; then \
	  $(PYTHON) scripts/endpoint_classes.py $(SIGNOFF_DIR)/timing/func/SS/sta.tsv \
	    --out $(SIGNOFF_DIR)/endpoint_classes.txt; fi

accumulator-loop: $(FINAL_DIR)/spe.def
	LOOP_DEF=$(FINAL_DIR)/spe.def LOOP_REPORT=$(FINAL_DIR)/accumulator_loop.rpt \
	  $(PICTURE_TOOL) -no_init -exit scripts/accumulator_loop.tcl > $(FINAL_DIR)/accumulator_loop.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/accumulator_loop.log; exit 1; }
	cat $(FINAL_DIR)/accumulator_loop.rpt

read-path: $(PLACE_DEF)
	READ_DEF=$< READ_REPORT=$(BUILD_DIR)/place/read_path.rpt \
	  $(PICTURE_TOOL) -no_init -exit scripts/read_path.tcl > $(BUILD_DIR)/place/read_path.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/place/read_path.log; exit 1; }
	cat $(BUILD_DIR)/place/read_path.rpt

crossbar-wires: $(BUILD_DIR)/route/global_route.def
	WIRES_DEF=$< WIRES_REPORT=$(BUILD_DIR)/route/crossbar_wires.rpt \
	  $(PICTURE_TOOL) -no_init -exit scripts/crossbar_wires.tcl > $(BUILD_DIR)/route/crossbar_wires.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/route/crossbar_wires.log; exit 1; }
	cat $(BUILD_DIR)/route/crossbar_wires.rpt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Layout stages to GDS add themselves to SIGNOFF_INPUTS.
SIGNOFF_INPUTS += synth

# signoff builds and signs off every grade in turn, each in its own folder
# below build/. For one grade, the layout is built first; its checks, the
# views check and the sign-off run then all run, and any one failing fails
# the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff-grade

signoff:
	status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) GRADE=$$grade BUILD_DIR=build/$$grade signoff-grade || status=1; \
	done; \
	exit $$status

signoff-grade: $(SIGNOFF_INPUTS)
	status=0; \
	$(MAKE) constraints-check || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k views-check || status=1; \
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff $(SIGNOFF_FLAGS) || status=1; \
	exit $$status
