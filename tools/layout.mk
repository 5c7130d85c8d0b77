# ============================================================================
# layout.mk
# Layout stages of spe run by laypnr
# ============================================================================

include flow/settings.mk

LAYOUT_TOOL  ?= laypnr
PICTURE_TOOL ?= openroad
STREAM_TOOL  ?= klayout
PYTHON       ?= python3

export BUILD_DIR ?= build/$(GRADE)

FLOORPLAN_DIR = $(BUILD_DIR)/floorplan
SCAN_DIR      = $(BUILD_DIR)/scan
PLACE_DIR     = $(BUILD_DIR)/place
CTS_DIR       = $(BUILD_DIR)/cts
ROUTE_DIR     = $(BUILD_DIR)/route
HOLD_REPAIR_DIR = $(BUILD_DIR)/hold
FINAL_DIR     = $(BUILD_DIR)/final
SLICE_SITES   = $(SCAN_DIR)/slice_sites.tsv

# Timer settings beyond OpenROAD's commands, which flow/load.tcl sources in
# every laypnr session; the layout stages and views count them as an input.
export LAYOUT_TIMING = tools/layout_timing.tcl

FLOW_COMMON = flow/load.tcl $(LAYOUT_TIMING)
FLOW_REPORT = flow/report.tcl

# Settings reach the scripts through the environment. Each stamp holds the
# values that its stage reads, so that a change in flow/settings.mk or on the
# command line renews that stage and the ones after it, and no other.
COMMON_SETTINGS    = DESIGN NETLIST SDC_FILE PLATFORM_DIR BANK_MASTER VT_LIST DONT_USE THREADS \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ROWS DIE_ASPECT CORE_MARGIN BANK_ROWS BANK_ROW_GAP BANK_HALO_X BANK_HALO_Y TAP_DISTANCE \
                     TAP_MASTER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SCAN_CHAINS
GRID_SETTINGS      = STRAPS_M5 STRAPS_M6 STRAPS_M7 STRAPS_M8 STRAPS_M9 BANK_STRAPS_M5 \
                     BANK_HALO_X BANK_HALO_Y
SCAN_SETTINGS      = SCAN_CHAINS SCAN_SYNC_FIRST_STAGE
SLICE_SETTINGS     = SLICE_LANE SLICE_GROUPS SLICE_ROW_FILL BANK_HALO_X
SPARE_SETTINGS     = SPARE_TILE_UNITS SPARE_TILE_BANK SPARE_UNIT_GROUPS SPARE_CELLS SPARE_FLAVOR SPARE_TIE \
                     SPARE_TIE_FANOUT SPARE_DEFAULT_CLOCK SPARE_FLOP_CLOCKS
PLACE_SETTINGS     = PLACE_DENSITY SETUP_MARGIN POWER_ACTIVITY SEED
CTS_SETTINGS       = SPARE_PATTERN CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_SINK_SLEW CTS_SKEW \
                     CTS_BALANCE_WINDOW CTS_BALANCE_SLEW CTS_BALANCE_SETUP POWER_ACTIVITY \
                     CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_SLEW \
                     CTS_BANK_BUFFER CTS_BANK_LEAD CTS_BANK_REACH CTS_BANK_TRIALS CTS_BANK_RETAP_TRIALS CTS_BANK_TOLERANCE CTS_BANK_RETAP_REACH \
                     CTS_BANK_SIZES CTS_BANK_DELAYS CTS_BANK_SPREAD CTS_GATE_MASTERS CTS_GATE_SETUP_RESERVE CTS_GATE_POWER CTS_SETUP_MARGIN CTS_HOLD_MARGIN \
                     PORT_BUFFER SCAN_CHAINS SCAN_SYNC_FIRST_STAGE
ROUTE_SETTINGS     = SETUP_MARGIN ROUTE_HOLD_MARGIN PORT_BUFFER
HOLD_SETTINGS      = ECO_HOLD_MARGIN SEED CTS_BANK_LEAD CTS_BANK_TOLERANCE CTS_BANK_SIZES CTS_BANK_DELAYS \
                     CTS_BALANCE_SLEW CTS_BANK_SPREAD

.PHONY: floorplan scan place cts route hold final clock-report layout layout-check layout-pictures layout-clean FORCE
FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sha256 of every input of a stage and the values of the
# settings named in the call. It is rewritten only when that text changes, so
# a stage runs again on new content and never on new dates alone. Paths into
# the build folder are written as BUILD_DIR (STAMP_PATHS in the Makefile).
define refresh_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   $(foreach name,$(COMMON_SETTINGS) $(1),echo '$(name)=$($(name))';) } \
	  | $(STAMP_PATHS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ renewed"; fi
endef

# $(call run_stage,script,log)
define run_stage
	@echo "layout: $(1)"
	@$(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "layout: $(1) failed, see $(2)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DIR)/power_grid.def

$(FLOORPLAN_DIR)/floorplan.sha256: $(NETLIST) $(SDC_FILE) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DIR)/floorplan.def: $(FLOORPLAN_DIR)/floorplan.sha256
	$(call run_stage,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

$(FLOORPLAN_DIR)/power_grid.sha256: $(FLOORPLAN_DIR)/floorplan.def flow/power_grid.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp,$(GRID_SETTINGS))

$(FLOORPLAN_DIR)/power_grid.def: $(FLOORPLAN_DIR)/power_grid.sha256
	$(call run_stage,flow/power_grid.tcl,$(FLOORPLAN_DIR)/power_grid.log)

# ----------------------------------------------------------------------------
# Scan, slices and global placement
# ----------------------------------------------------------------------------

scan: $(SCAN_DIR)/spare_cells.def $(SCAN_DIR)/slice_check.rpt

$(SCAN_DIR)/scan_swap.sha256: $(FLOORPLAN_DIR)/power_grid.def flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp)

$(SCAN_DIR)/scan_swap.def: $(SCAN_DIR)/scan_swap.sha256
	$(call run_stage,flow/scan_swap.tcl,$(SCAN_DIR)/scan_swap.log)

$(SCAN_DIR)/slice_place.sha256: $(SCAN_DIR)/scan_swap.def flow/slice_place.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp,$(SLICE_SETTINGS))

$(SCAN_DIR)/slice_place.def: $(SCAN_DIR)/slice_place.sha256
	$(call run_stage,flow/slice_place.tcl,$(SCAN_DIR)/slice_place.log)

$(SLICE_SITES): $(SCAN_DIR)/slice_place.def ;

$(SCAN_DIR)/global_place.sha256: $(SCAN_DIR)/slice_place.def flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp,$(PLACE_SETTINGS))

$(SCAN_DIR)/global_place.def: $(SCAN_DIR)/global_place.sha256
	$(call run_stage,flow/global_place.tcl,$(SCAN_DIR)/global_place.log)

$(SCAN_DIR)/scan_stitch.sha256: $(SCAN_DIR)/global_place.def flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp,$(SCAN_SETTINGS))

$(SCAN_DIR)/scan_stitch.def: $(SCAN_DIR)/scan_stitch.sha256
	$(call run_stage,flow/scan_stitch.tcl,$(SCAN_DIR)/scan_stitch.log)

$(SCAN_DIR)/spare_cells.sha256: $(SCAN_DIR)/scan_stitch.def flow/spare_cells.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp,$(SPARE_SETTINGS))

$(SCAN_DIR)/spare_cells.def: $(SCAN_DIR)/spare_cells.sha256
	$(call run_stage,flow/spare_cells.tcl,$(SCAN_DIR)/spare_cells.log)

# ----------------------------------------------------------------------------
# Placement with timing repair
# ----------------------------------------------------------------------------

place: $(PLACE_DIR)/spe.def $(PLACE_DIR)/slice_check.rpt $(PLACE_DIR)/spare_check.rpt

$(PLACE_DIR)/place.sha256: $(SCAN_DIR)/spare_cells.def $(SLICE_SITES) flow/place.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp,$(PLACE_SETTINGS))

$(PLACE_DIR)/spe.def: $(PLACE_DIR)/place.sha256
	$(call run_stage,flow/place.tcl,$(PLACE_DIR)/place.log)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(CTS_DIR)/spe.def $(CTS_DIR)/slice_check.rpt $(CTS_DIR)/spare_check.rpt

$(CTS_DIR)/cts.sha256: $(PLACE_DIR)/spe.def flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl $(FLOW_COMMON) $(FLOW_REPORT) \
    $(SDC_FILE) FORCE
	$(call refresh_stamp,$(CTS_SETTINGS))

$(CTS_DIR)/spe.def: $(CTS_DIR)/cts.sha256
	$(call run_stage,flow/cts.tcl,$(CTS_DIR)/cts.log)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route: $(ROUTE_DIR)/spe.def $(ROUTE_DIR)/slice_check.rpt $(ROUTE_DIR)/spare_check.rpt

$(ROUTE_DIR)/global_route.sha256: $(CTS_DIR)/spe.def flow/global_route.tcl $(FLOW_COMMON) $(FLOW_REPORT) \
    $(SDC_FILE) FORCE
	$(call refresh_stamp,$(ROUTE_SETTINGS))

$(ROUTE_DIR)/global_route.def: $(ROUTE_DIR)/global_route.sha256
	$(call run_stage,flow/global_route.tcl,$(ROUTE_DIR)/global_route.log)

$(ROUTE_DIR)/detailed_route.sha256: $(ROUTE_DIR)/global_route.def flow/detailed_route.tcl $(FLOW_COMMON) \
    $(FLOW_REPORT) $(SDC_FILE) FORCE
	$(call refresh_stamp,SEED)

$(ROUTE_DIR)/spe.def: $(ROUTE_DIR)/detailed_route.sha256
	$(call run_stage,flow/detailed_route.tcl,$(ROUTE_DIR)/detailed_route.log)

# ----------------------------------------------------------------------------
# Hold repair on extracted wires
# ----------------------------------------------------------------------------

hold: $(HOLD_REPAIR_DIR)/spe.def $(HOLD_REPAIR_DIR)/slice_check.rpt $(HOLD_REPAIR_DIR)/spare_check.rpt

$(HOLD_REPAIR_DIR)/hold.sha256: $(ROUTE_DIR)/spe.def flow/hold_repair.tcl flow/clock_balance.tcl $(FLOW_COMMON) $(FLOW_REPORT) $(SDC_FILE) FORCE
	$(call refresh_stamp,$(HOLD_SETTINGS))

$(HOLD_REPAIR_DIR)/spe.def: $(HOLD_REPAIR_DIR)/hold.sha256
	$(call run_stage,flow/hold_repair.tcl,$(HOLD_REPAIR_DIR)/hold.log)

# ----------------------------------------------------------------------------
# Fill, final views and stream
# ----------------------------------------------------------------------------

final: $(FINAL_DIR)/spe.def $(FINAL_DIR)/spe.gds $(FINAL_DIR)/slice_check.rpt $(FINAL_DIR)/spare_check.rpt

$(FINAL_DIR)/final.sha256: $(HOLD_REPAIR_DIR)/spe.def flow/final.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp,FILL_CELLS PHYSICAL_CELLS)

$(FINAL_DIR)/spe.def: $(FINAL_DIR)/final.sha256
	$(call run_stage,flow/final.tcl,$(FINAL_DIR)/final.log)

$(FINAL_DIR)/spe.v: $(FINAL_DIR)/spe.def ;

# The stream tool reads the LEF files named here, with their full paths.
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/$(BANK_MASTER).lef

# $(call stream_rules,folder) streams the folder's spe.def to spe.gds. The
# bank macro has no layout in the kit, so its cell stays empty.
define stream_rules
$(1)/stream.sha256: $(1)/spe.def scripts/merge_gds.py FORCE
	$$(call refresh_stamp,CELL_GDS STREAM_TECH STREAM_LEFS)

$(1)/spe.gds: $(1)/stream.sha256
	@echo "stream: $$@"
	@QT_QPA_PLATFORM=offscreen $$(STREAM_TOOL) -zz -rd def_file=$(1)/spe.def -rd out_file=$$@ \
	  -rd top=$$(DESIGN) -rd tech=$$(STREAM_TECH) -rd lefs="$$(STREAM_LEFS)" -rd gds="$$(CELL_GDS)" \
	  -rd empty='$$(BANK_MASTER)' -r scripts/merge_gds.py > $(1)/stream.log 2>&1 \
	  || { tail -n 20 $(1)/stream.log; rm -f $$@; exit 1; }
	@tail -n 1 $(1)/stream.log
endef

$(eval $(call stream_rules,$(FINAL_DIR)))

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Insertion, skew and clock pin slew of the final layout, one corner a
# session. The typical corner holds the clock pins to the specification's
# 60 ps, and the slow corner each tree's register skew to its 30 ps and each
# bank clock's lead to the range of CTS_BANK_LEAD_RANGE. A report that fails
# is moved aside, so that the next run makes it again.
CLOCK_CORNERS    = SS FF TT
CLOCK_SLEW_LIMIT = 60
CLOCK_SKEW_LIMIT = 30

clock-report: $(foreach corner,$(CLOCK_CORNERS),$(FINAL_DIR)/clock_$(corner).rpt)

$(FINAL_DIR)/clock.sha256: $(FINAL_DIR)/spe.def scripts/clock_report.tcl $(SDC_FILE) FORCE
	$(call refresh_stamp,CLOCK_CORNERS CLOCK_SLEW_LIMIT CLOCK_SKEW_LIMIT CTS_BANK_LEAD_RANGE)

$(FINAL_DIR)/clock_%.rpt: $(FINAL_DIR)/clock.sha256
	@CLOCK_DEF=$(FINAL_DIR)/spe.def CLOCK_CORNER=$* CLOCK_REPORT=$@ \
	  CLOCK_SLEW_LIMIT=$(if $(filter TT,$*),$(CLOCK_SLEW_LIMIT),0) \
	  CLOCK_SKEW_LIMIT=$(if $(filter SS,$*),$(CLOCK_SKEW_LIMIT),0) \
	  CLOCK_LEAD_RANGE="$(if $(filter SS,$*),$(CTS_BANK_LEAD_RANGE))" \
	  $(PICTURE_TOOL) -no_init -exit scripts/clock_report.tcl > $(FINAL_DIR)/clock_$*.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/clock_$*.log; mv -f $@ $@.failed 2>/dev/null; exit 1; }
	@tail -n 1 $(FINAL_DIR)/clock_$*.log

# ----------------------------------------------------------------------------
# Whole layout
# ----------------------------------------------------------------------------

# Each stage target runs the slice placement check on its own database, so
# the figure is recorded after every stage.
layout: scan place cts route hold final clock-report $(FINAL_DIR)/spe.png

SIGNOFF_INPUTS += scan place cts route hold final clock-report

# The checks of netlist and layers read the final views.
FINAL_NETLIST = $(FINAL_DIR)/spe.v
FINAL_DEF     = $(FINAL_DIR)/spe.def

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The slice groups may differ by grade, so the check reads the grade's own
# settings after the common ones.
SLICE_SETTINGS = flow/settings.mk $(wildcard flow/grade_$(GRADE).mk)

# $(call slice_check_rules,folder,stage,def,log) checks the lane slices of a
# stage's DEF and adds the figure to the stage's log.
define slice_check_rules
$(1)/slice_check.sha256: $(3) $(SLICE_SITES) scripts/slice_placement.py scripts/def_reader.py $(SLICE_SETTINGS) FORCE
	$$(call refresh_stamp)

$(1)/slice_check.rpt: $(1)/slice_check.sha256
	$(PYTHON) scripts/slice_placement.py --def $(3) --sites $(SLICE_SITES) --settings $(SLICE_SETTINGS) --stage $(2) --report $$@ \
	  | tee -a $(4)
endef

$(eval $(call slice_check_rules,$(CTS_DIR),cts,$(CTS_DIR)/spe.def,$(CTS_DIR)/cts.log))
$(eval $(call slice_check_rules,$(ROUTE_DIR),route,$(ROUTE_DIR)/spe.def,$(ROUTE_DIR)/detailed_route.log))
$(eval $(call slice_check_rules,$(HOLD_REPAIR_DIR),hold,$(HOLD_REPAIR_DIR)/spe.def,$(HOLD_REPAIR_DIR)/hold.log))
$(eval $(call slice_check_rules,$(FINAL_DIR),final,$(FINAL_DIR)/spe.def,$(FINAL_DIR)/final.log))

$(SCAN_DIR)/slice_check.sha256: $(SCAN_DIR)/scan_stitch.def $(SLICE_SITES) scripts/slice_placement.py \
    scripts/def_reader.py $(SLICE_SETTINGS) FORCE
	$(call refresh_stamp)

$(SCAN_DIR)/slice_check.rpt: $(SCAN_DIR)/slice_check.sha256
	$(PYTHON) scripts/slice_placement.py --def $(SCAN_DIR)/scan_stitch.def \
	  --sites $(SLICE_SITES) --settings $(SLICE_SETTINGS) --stage scan --report $@

$(PLACE_DIR)/slice_check.sha256: $(PLACE_DIR)/spe.def $(SLICE_SITES) scripts/slice_placement.py \
    scripts/def_reader.py $(SLICE_SETTINGS) FORCE
	$(call refresh_stamp)

$(PLACE_DIR)/slice_check.rpt: $(PLACE_DIR)/slice_check.sha256
	$(PYTHON) scripts/slice_placement.py --def $(PLACE_DIR)/spe.def \
	  --sites $(SLICE_SITES) --settings $(SLICE_SETTINGS) --stage place --report $@

# $(call spare_check_rules,folder,stage,def,log) checks the spare cell groups
# of a stage's DEF and adds the result to the stage's log.
define spare_check_rules
$(1)/spare_check.sha256: $(3) scripts/spare_cells.py scripts/def_reader.py flow/settings.mk FORCE
	$$(call refresh_stamp)

$(1)/spare_check.rpt: $(1)/spare_check.sha256
	$(PYTHON) scripts/spare_cells.py --def $(3) --stage $(2) --report $$@ | tee -a $(4)
endef

$(eval $(call spare_check_rules,$(PLACE_DIR),place,$(PLACE_DIR)/spe.def,$(PLACE_DIR)/place.log))
$(eval $(call spare_check_rules,$(CTS_DIR),cts,$(CTS_DIR)/spe.def,$(CTS_DIR)/cts.log))
$(eval $(call spare_check_rules,$(ROUTE_DIR),route,$(ROUTE_DIR)/spe.def,$(ROUTE_DIR)/detailed_route.log))
$(eval $(call spare_check_rules,$(HOLD_REPAIR_DIR),hold,$(HOLD_REPAIR_DIR)/spe.def,$(HOLD_REPAIR_DIR)/hold.log))
$(eval $(call spare_check_rules,$(FINAL_DIR),final,$(FINAL_DIR)/spe.def,$(FINAL_DIR)/final.log))

layout-check: $(PLACE_DIR)/floorplan_check.rpt $(PLACE_DIR)/spare_check.rpt

# The check reads the grade's own settings after the common ones, and its
# limits for the outline goals.
CHECK_SETTINGS = flow/settings.mk $(wildcard flow/grade_$(GRADE).mk)
CHECK_LIMITS   = signoff/$(GRADE).limits.toml

$(PLACE_DIR)/floorplan_check.sha256: $(FLOORPLAN_DIR)/floorplan.def $(PLACE_DIR)/spe.def \
    scripts/check_floorplan.py scripts/def_reader.py $(CHECK_SETTINGS) $(CHECK_LIMITS) FORCE
	$(call refresh_stamp)

$(PLACE_DIR)/floorplan_check.rpt: $(PLACE_DIR)/floorplan_check.sha256
	$(PYTHON) scripts/check_floorplan.py --settings $(CHECK_SETTINGS) --limits $(CHECK_LIMITS) \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(PLACE_DIR)/spe.def --report $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The layout database is not readable by the picture tool, so it reads each
# stage's DEF.
PICTURE_STAGES = floorplan/power_grid scan/global_place place/spe final/spe

layout-pictures: $(foreach stage,$(PICTURE_STAGES),$(BUILD_DIR)/$(stage).png)

# $(call picture_rules,folder) draws STAGE.png from STAGE.def below the
# folder, with a congestion map for placed and routed stages.
define picture_rules
.PRECIOUS: $(1)/%.picture.sha256

$(1)/%.picture.sha256: $(1)/%.def flow/picture.tcl FORCE
	$$(call refresh_stamp,$$(SLICE_SETTINGS) SPARE_PATTERN)

$(1)/%.png: $(1)/%.picture.sha256
	@PICTURE_DEF=$(1)/$$*.def PICTURE_OUT=$(1)/$$* PICTURE_ROUTE=$$(if $$(filter place/% final/%,$$*),1,0) \
	  QT_QPA_PLATFORM=offscreen timeout 600 \
	  $$(PICTURE_TOOL) -no_init -gui flow/picture.tcl > $(1)/$$*.picture.log 2>&1 \
	  || { tail -n 20 $(1)/$$*.picture.log; exit 1; }
endef

$(eval $(call picture_rules,$(BUILD_DIR)))

layout-clean:
	rm -rf $(FLOORPLAN_DIR) $(SCAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(HOLD_REPAIR_DIR) $(FINAL_DIR)
