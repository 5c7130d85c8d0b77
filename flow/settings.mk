# ============================================================================
# settings.mk
# Layout settings of spe by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

export DESIGN        = spe
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export NETLIST       = $(BUILD_DIR)/synth/spe.v
export SDC_FILE      = constraints/$(GRADE)_func.sdc
export BANK_MASTER   = fakeram7_256x32

# Cell flavors by LEF name: L is LVT, R is RVT, SL is SLVT.
export VT_LIST       = L R SL
export DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* ICG*
export TAP_MASTER    = TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Every stage
# ----------------------------------------------------------------------------

export THREADS       = 8
export SEED          = 17
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENT      = 0.25

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTILIZATION = 54
export DIE_ASPECT       = 2
export CORE_MARGIN      = 1.08
export CORE_ROWS        = 309
export BANK_ROWS        = 1
export BANK_ROW_GAP     = 0
export BANK_HALO_X      = 1.08
export BANK_HALO_Y      = 0.54
export TAP_DISTANCE     = 25
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Strap width and pitch in um, by layer. M8 and M9 at 10.8 um, against
# 21.6 um in 2.0, took the placement stage's drop estimate of the 1.25 GHz
# grade from 1.78% to 1.05% (design specification, section 7.9).
export STRAPS_M5      = 0.12  5.4
export STRAPS_M6      = 0.288 5.4
export STRAPS_M7      = 0.544 10.8
export STRAPS_M8      = 1.6   10.8
export STRAPS_M9      = 1.6   10.8
export BANK_STRAPS_M5 = 0.12  2.16

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS            = 16
export SCAN_SYNC_FIRST_STAGE  = *_sync.stage1*

# ----------------------------------------------------------------------------
# Slice placement
# ----------------------------------------------------------------------------

# Lane datapath registers, east to west, as name patterns below each lane
export SLICE_LANE     = gen_lane[%d].u_lane_datapath
export SLICE_GROUPS   = capture_data capture_weights product_stage1 product_stage2 tree_sum accumulator
export SLICE_ROW_FILL = 0.75
export SLICE_LIMIT    = 90

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Eleven groups of 32 cells, about 1% of the placed cells. The kit has no
# two-input multiplexer, so AO22 with a spare inverter serves as one.
export SPARE_TILE_UNITS   = gen_lane[%d].u_lane_control gen_bank[%d].u_bank_arbiter
export SPARE_TILE_BANK    = gen_bank[%d].u_sram.u_ram
export SPARE_UNIT_GROUPS  = capture:u_weight_port result:u_requantizer,u_result_port \
                            registers:u_registers,u_register_bridge,u_ahb_slave
export SPARE_CELLS        = INVx2:4 BUFx2:3 NAND2x1:4 NOR2x1:4 AND2x2:2 OR2x2:2 AOI22x1:2 \
                            OAI22x1:2 AO22x1:2 XOR2x1:2 XNOR2x1:1 DFFHQNx1:4
export SPARE_FLAVOR       = L
export SPARE_TIE          = TIELOx1
export SPARE_TIE_FANOUT   = 24
export SPARE_DEFAULT_CLOCK = clk_core
export SPARE_FLOP_CLOCKS  = registers:hclk,clk_core
export SPARE_PATTERN      = spare_*
export SPARE_REACH        = 12

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY   = 0.65
export SETUP_MARGIN    = 0
export POWER_ACTIVITY  = 0.2

# Setup slack in ps that the repair behind the clock tree aims at (design
# specification, section 7.5). At 0 ps the standard grade's routed setup
# rested on whether the repair's last sizing pass was kept, and one trial
# tree lost 27.8 ps at the routed stage for it (run record r27).
export CTS_SETUP_MARGIN = 25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CLOCK_WIRE_LAYER = M5
export CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                          BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_BANK_BUFFER  = BUFx6f_ASAP7_75t_L

# The root cell also heads the tree behind every clock gate. As BUFx24 it put
# 160 large buffers behind ICGx1 gates, and BUFx6f gave 0.86 mW less clock
# power with the same register slew.
export CTS_ROOT_BUFFER  = BUFx6f_ASAP7_75t_L

# Times in ps, distances in um. Empty clustering and leaf slew settings leave
# the tree builder's own.
export CTS_SINK_SLEW        = 60
export CTS_SKEW             = 30
export CTS_CLUSTER_SIZE     =
export CTS_CLUSTER_DIAMETER =
export CTS_LEAF_SLEW        =
export CTS_BANK_REACH       = 20
export CTS_BANK_TRIALS      = 4

# Bank clock lead ahead of the mean register clock at SS, and the range that
# the clock report of the final layout holds each bank to (design
# specification, section 2.1). Once the leaves are balanced, each bank
# further than the tolerance from the lead tries the sizes of the list, an
# early one a delay buffer of the second list in front, and then the ungated
# tree nets within the second reach that come closest. A trial may widen the
# tree's register spread by the given ps at most.
export CTS_BANK_LEAD        = 35
export CTS_BANK_LEAD_RANGE  = 30 40
export CTS_BANK_TOLERANCE   = 2
export CTS_BANK_RETAP_REACH = 40
export CTS_BANK_RETAP_TRIALS = 8
export CTS_BANK_SIZES       = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
                              BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_BANK_DELAYS      = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_BANK_SPREAD      = 1.0

# Clock gates above the leaves after the window try these masters, kept
# where the tree's register spread narrows, the setup slack at the gate's
# enable and registers stays above the block's worst register path plus the
# reserve (ps), and the clock cell power rises by at most the limit (mW).
# Empty for none.
export CTS_GATE_MASTERS      = ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
export CTS_GATE_SETUP_RESERVE = 10
export CTS_GATE_POWER         = 0.05

# Leaf balance: the width of the window that the register clocks are brought
# into, the register clock slew that its steps may not exceed, and the setup
# slack on the placement estimate below which a step may not take the paths
# at a leaf's registers, empty for none (design specification, section 2.1).
export CTS_BALANCE_WINDOW   = 14
export CTS_BALANCE_SLEW     = 45
export CTS_BALANCE_SETUP    =

# ----------------------------------------------------------------------------
# Repair behind the clock tree
# ----------------------------------------------------------------------------

# Hold slack in ps kept at FF beyond the 8 ps uncertainty, by stage, and the
# buffer for ports that repair left bare. The tree and global route stages
# repair what their own parasitics show. The routed stage keeps the block's
# hold reserve of 5 ps plus the largest difference between its extraction
# and sign-off's that the grade's own correlation found (design
# specification, sections 4.11 and 4.12).
export CTS_HOLD_MARGIN   = 0
export ROUTE_HOLD_MARGIN = 0
export ECO_HOLD_MARGIN   = 8.5
export PORT_BUFFER       = BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Fill and stream
# ----------------------------------------------------------------------------

# The filler of a gap takes the flavor of the cells beside it, so each
# flavor brings its own set.
FILL_MASTERS          = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS     = $(foreach vt,$(VT_LIST),$(foreach cell,$(FILL_MASTERS),$(cell)_ASAP7_75t_$(vt)))
export PHYSICAL_CELLS = TAPCELL_ASAP7_75t_L DECAP* FILLER*
CELL_GDS              = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_TECH           = $(PLATFORM_DIR)/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

# A speed grade other than the standard one changes settings in a file of its
# own, read last (design specification, section 7).
-include flow/grade_$(GRADE).mk
