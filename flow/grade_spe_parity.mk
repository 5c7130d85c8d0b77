# ============================================================================
# grade_spe_parity.mk
# Layout settings of spe_parity over the common ones
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

# Parity-protected banks, 34 bits a word and 0.57 um wider than those of
# spe. Outline, rows and arrangement stay those of the standard grade.
export BANK_MASTER = fakeram7_256x34

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The frozen rows of spe hold the wider banks and the parity logic at 56.9%
# at the floorplan, against 54% in spe (section 9.5). The rows stay frozen,
# so this figure sets only what the floorplan check holds the layout to.
export CORE_UTILIZATION = 57

# ----------------------------------------------------------------------------
# Slice placement
# ----------------------------------------------------------------------------

# The check register and the word and bank that it records stand between the
# capture column and the multipliers (design specification, section 9.5).
export SLICE_GROUPS = capture_data check_error capture_word check_word capture_bank check_bank \
                      capture_weights product_stage1 product_stage2 tree_sum accumulator

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Without a setup floor the leaf balance took the skew from the requantizer's
# product paths, which lost 7.8 ps at sign-off against 5.0, because the
# placement estimate read them 14 ps better than sign-off. A floor of 50 ps
# keeps it (design specification, section 2.1).
export CTS_BALANCE_SETUP = 50

# ----------------------------------------------------------------------------
# Repair behind the clock tree
# ----------------------------------------------------------------------------

# The routed stage keeps the hold reserve of 5 ps plus the largest loss from
# that stage to sign-off among endpoints within 15 ps of the limit, 3.66 ps
# on the balanced tree, rounded up (design specification, section 4.12).
export ECO_HOLD_MARGIN = 9.0

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The goal of spe plus the parity logic's share of the cells (section 9.6)
HOLD_LIMIT = 1545
