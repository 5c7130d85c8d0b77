# ============================================================================
# global_route.tcl
# Global route on M2 to M7 with repair on its wires
# ============================================================================

set input_db $::env(BUILD_DIR)/cts/spe.odb
set timing_corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
set out_dir $build/route
file mkdir $out_dir

estimate_parasitics -placement
read_constraints_again

# ----------------------------------------------------------------------------
# First route
# ----------------------------------------------------------------------------

# Signals take M2 to M7 and clocks M4 to M7, and M8 and M9 are left to the
# supply mesh. Pins on M1 are reached from M2. Overflow stops the stage.
file delete -force $out_dir/congestion.rpt $out_dir/congestion_final.rpt
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_summary $out_dir/global_route_first.rpt

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# The routes give longer wires than the placement estimate, mostly on the
# crossbar and the weight fan-out. Nets that repair touches are routed again
# at the end of the incremental session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_missed_only
buffer_bare_ports $::env(PORT_BUFFER)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/congestion_final.rpt

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
write_stage_summary $out_dir/global_route.rpt

# Gcell edges over their reduced capacity, each an entry of the report,
# which is not written when there are none
set congested 0
if {[file exists $out_dir/congestion_final.rpt]} {
  set handle [open $out_dir/congestion_final.rpt]
  set congested [regexp -all {violation type} [read $handle]]
  close $handle
}
set summary [open $out_dir/global_route.rpt a]
puts $summary [format "%-28s %10d" congested_edges $congested]
close $summary
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/global_route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/global_route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/global_route_electrical.rpt

write_db  $out_dir/global_route.odb
write_def $out_dir/global_route.def

# Setup slack of every functional endpoint within 200 ps of failing at SS,
# for the table of endpoint classes (make endpoint-classes)
write_endpoint_slacks $out_dir/global_route_endpoints.tsv ss 200
