# ============================================================================
# check.mk
# Checks of the placed layout run by laypnr
# ============================================================================

CHECK_TOOL ?= laypnr
CHECK_DIR   = $(BUILD_DIR)/place_check
CHECK_SDC   = constraints/$(GRADE)_func.sdc constraints/$(GRADE)_shift.sdc
CHECK_INPUT = $(PLACE_DEF) $(CHECK_SDC) scripts/check_placed.tcl tools/check.mk

.PHONY: place-check

place-check: $(CHECK_DIR)/passed

$(CHECK_DIR)/inputs.sha256: $(CHECK_INPUT) FORCE
	$(call content_stamp,$(CHECK_INPUT),$(shell $(CHECK_TOOL) --version))

# The timer only warns of a constraint whose object matches nothing
# (STA-0354, STA-0366 and the like), so the log is searched for them.
$(CHECK_DIR)/passed: $(CHECK_DIR)/inputs.sha256
	@rm -f $@
	@echo "placed layout check: $(PLACE_DEF)"
	@CHECK_DEF=$(PLACE_DEF) CHECK_SDC='$(CHECK_SDC)' \
	  $(CHECK_TOOL) -exit scripts/check_placed.tcl > $(CHECK_DIR)/check.log 2>&1 \
	  || { grep -E "^(FAIL|unconnected|unconstrained|Error)" $(CHECK_DIR)/check.log; exit 1; }
	@if grep -E "\[WARNING STA-[0-9]+\].* not found" $(CHECK_DIR)/check.log; then \
	  echo "FAIL: constraints name objects that do not exist"; exit 1; fi
	@grep "^check:" $(CHECK_DIR)/check.log | tail -n 1
	@touch $@
