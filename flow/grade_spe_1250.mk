# ============================================================================
# grade_spe_1250.mk
# Layout and synthesis settings of the 1.25 GHz grade of spe
# ============================================================================

# The grade is built from the same sources and flow as the standard grade.
# Only the settings below differ (design specification, section 7).

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The kit's full adder comes in one drive only, and at SS its carry takes 35
# to 45 ps and its sum 65 to 100 ps. At 0.8 ns it set the worst path of the
# multipliers, the adder tree and the requantizer; built of AO, OA, MAJ and
# XOR cells instead, their worst slack at global route rose by 13 to 37 ps
# (section 7.6).
export SYNTH_DONT_USE = FAx1_ASAP7_75t_*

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
