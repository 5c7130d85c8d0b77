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
