# ============================================================================
# synth.mk
# Synthesis by gatesyn and equivalence by eqcheck
# ============================================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

SYNTH_DIR   = $(BUILD_DIR)/synth
SYNTH_SDC   = constraints/$(GRADE)_func.sdc
SYNTH_INPUT = $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/spe.v

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUT) FORCE
	$(call content_stamp,$(SYNTH_INPUT),$(shell $(GATESYN) --version) $(BANK_MASTER) $(RTL_DEFINES))

$(SYNTH_DIR)/spe.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $@"
	@$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(SYNTH_DIR)/synth.log; echo "synthesis failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

EQCHECK_NETLIST_synth = $(SYNTH_DIR)/spe.v
EQCHECK_NETLIST_place = $(PLACE_NETLIST)

LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY     = $(foreach vt,LVT RVT SLVT, \
                $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(LIBERTY_DIR)/$(BANK_MASTER).lib

.PHONY: eqcheck eqcheck-place

equivalence eqcheck: $(BUILD_DIR)/equivalence/synth/passed

equivalence-place eqcheck-place: $(BUILD_DIR)/equivalence/place/passed

# Reference from the RTL, without the scan outputs that only the netlist
# drives
REFERENCE_INPUT = $(DESIGN_JSON) $(RTL_FILES)

$(BUILD_DIR)/equivalence/reference/inputs.sha256: $(REFERENCE_INPUT) FORCE
	$(call content_stamp,$(REFERENCE_INPUT),$(shell $(GATESYN) --version) $(LIBERTY) $(RTL_DEFINES))

$(BUILD_DIR)/equivalence/reference/spe.v: $(BUILD_DIR)/equivalence/reference/inputs.sha256
	@$(GATESYN) ref --top spe $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -n 30 $(@D)/ref.log; exit 1; }

.SECONDEXPANSION:
.PRECIOUS: $(BUILD_DIR)/equivalence/%/inputs.sha256

$(BUILD_DIR)/equivalence/%/inputs.sha256: $$(EQCHECK_NETLIST_$$*) $(BUILD_DIR)/equivalence/reference/spe.v \
    $(SYNTH_DIR)/spe.v tools/eqcheck.sh tools/drop_scan_outputs.py FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(shell $(EQCHECK) --version))

$(BUILD_DIR)/equivalence/%/passed: $(BUILD_DIR)/equivalence/%/inputs.sha256
	@rm -f $@
	@echo "equivalence: $(EQCHECK_NETLIST_$*)"
	@tools/eqcheck.sh $(BUILD_DIR)/equivalence/$*/run $(EQCHECK_NETLIST_$*) $(BUILD_DIR)/equivalence/reference \
	  $(SYNTH_DIR)/stages $(LIBERTY)
	@touch $@
