# ============================================================================
# grade_spe_square.mk
# Layout settings of the square-outline derivative of spe
# ============================================================================

# The derivative is the standard grade in a square outline of the same area,
# built from the same sources, scripts and settings but for those below
# (design specification, section 8).

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 440 rows of 0.27 um and the 1.08 um margin give a 120.96 um square, the
# largest on the row grid within the 14,652 um2 of the 2:1 outline.
export DIE_ASPECT = 1
export CORE_ROWS  = 440

# One row of eight banks would leave channels of 4.3 um, too narrow for a
# lane's slices beside its read pins. Two rows of four leave 19.2 um, and
# face each other across the crossbar band (section 8.3).
export BANK_ROWS    = 2
export BANK_ROW_GAP = 10.8

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The M7 straps start 0.7 of a pitch into the core, against 0.5 in the
# grades, so that a VDD and a VSS strap cross every bank. At 0.5 the two
# banks of the east column had only a VSS strap above them, and their VDD
# drop reached 13.2 mV against at most 6.3 mV in the other banks (section
# 8.6).
export STRAPS_M7 = 0.544 10.8 0.7

# ----------------------------------------------------------------------------
# Repair behind the clock tree
# ----------------------------------------------------------------------------

# The routed stage keeps 8.5 ps of hold beyond the uncertainty, against 4.5
# in the grades, so that about 6 ps remain at FF after the largest loss to
# sign-off seen so far (section 8.8).
export ECO_HOLD_MARGIN = 8.5
