# ============================================================================
# place.tcl
# Placement with electrical and setup repair at SS
# ============================================================================

set input_db $::env(BUILD_DIR)/scan/spare_cells.odb
source [file join [file dirname [info script]] load.tcl]
set out_dir $build/place
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The functional constraints hold scan_enable at 0, under which repair may
# leave its net alone. Freed here, its buffer tree is repaired like any other
# net with thousands of loads, and the shift paths are timed as well.
unset_case_analysis [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The slices stay fixed from the slice script on, so legalization moves the
# new buffers and resized cells around them. Released here, they drifted by
# up to 1.1 um along their rows.
detailed_placement
improve_placement -random_seed $::env(SEED)
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 > $out_dir/timing_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

set flavors [dict create L 0 R 0 SL 0]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set summary [open $out_dir/place.rpt w]
puts $summary [format "%-16s %10.1f ps" wns [worst_slack -max]]
puts $summary [format "%-16s %10.1f ps" tns [total_negative_slack -max]]
puts $summary [format "%-16s %10d" cells $cells]
puts $summary [format "%-16s %10.1f um2" cell_area $cell_area]
dict for {flavor count} $flavors {
  puts $summary [format "%-16s %10.1f %%" "share_$flavor" [expr {100.0 * $count / $cells}]]
}
close $summary

# Static drop estimate, fed over the M9 straps. The platform gives M8 and M9
# no resistance, so they take the extraction rules' values. The activity is
# an assumed toggle rate and the SRAMs draw what their Liberty gives.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_power_activity -global -activity $::env(POWER_ACTIVITY)
report_power > $out_dir/power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS \
    -voltage_file $out_dir/ir_$net.csv
}
report_design_area
report_wns
report_tns

write_db      $out_dir/spe.odb
write_def     $out_dir/spe.def
write_verilog $out_dir/spe.v
