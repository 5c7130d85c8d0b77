# ============================================================================
# power_grid.tcl
# M1 to M9 supply mesh of spe
# ============================================================================

set input_db $::env(BUILD_DIR)/floorplan/floorplan.odb
source [file join [file dirname [info script]] load.tcl]
set out_dir $build/floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# A strap setting holds width and pitch, and may add the offset of the first
# strap as a share of the pitch in place of the layer's own below.
proc straps {grid layer setting offset} {
  lassign $::env($setting) width pitch share
  if {$share ne ""} {
    set offset $share
  }
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
    -offset [expr {$offset * $pitch}] -snap_to_grid
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
straps core M5 STRAPS_M5 0.25
straps core M6 STRAPS_M6 0.25
straps core M7 STRAPS_M7 0.5
straps core M8 STRAPS_M8 0.5
straps core M9 STRAPS_M9 0.25

# V6 and V7 cuts need 45 nm of spacing and V8 cuts 57 nm, wider than the
# default via arrays leave on wide straps.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------

# The banks bring their supplies out as M4 stripes across the whole macro.
# Dense M5 straps over each bank pick them up and reach the core M6 straps.
# The grid's halo is half the row keep-out in y, so that the core straps
# still cross the last rail beside a bank and give it a via.
define_pdn_grid -name bank -macro -cells $::env(BANK_MASTER) -voltage_domains CORE \
  -halo [list $::env(BANK_HALO_X) [expr {$::env(BANK_HALO_Y) / 2}]]
straps bank M5 BANK_STRAPS_M5 0.5
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen -failed_via_report $out_dir/power_grid_vias.rpt

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out_dir/power_grid_$net.rpt
}

write_db  $out_dir/power_grid.odb
write_def $out_dir/power_grid.def
