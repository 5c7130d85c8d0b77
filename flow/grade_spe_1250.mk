# ============================================================================
# grade_spe_1250.mk
# Layout settings of the 1.25 GHz grade of spe
# ============================================================================

# The grade is built from the same sources, scripts and settings as the
# standard grade, but for the repair margin below (design specification,
# section 7).

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Synthesis leaves most cells RVT. At a repair margin of 0 ps the grade
# reached global route with 8 ps on its worst functional path, all in RVT
# cells that LVT would speed up by a quarter. Repair at placement, after the
# tree and at global route therefore aims 25 ps above the uncertainty, which
# moves the cells of the paths within that margin to LVT and, where that is
# not enough, to SLVT (section 7.5).
export SETUP_MARGIN = 25

# Behind the tree the repair aims at 40 ps, 5% of the period: at 25 ps the
# requantizer's input paths ended 5.1 ps below the grade's setup of 6.0 at
# sign-off, and at 40 ps 5.1 ps above it (run record r27).
export CTS_SETUP_MARGIN = 40
