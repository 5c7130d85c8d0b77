# ============================================================================
# hold_correlation.tcl
# Hold slack at FF per endpoint of a stage
# ============================================================================

# Stage to time and table to write
set stage $::env(HOLD_STAGE)
set out_path $::env(HOLD_OUT)
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]

set databases {
  cts          cts/spe.odb
  global_route route/global_route.odb
  route        route/spe.odb
  hold         hold/spe.odb
}
if {![dict exists $databases $stage]} {
  error "HOLD_STAGE is $stage, not one of [dict keys $databases]"
}
set input_db [file join $::env(BUILD_DIR) [dict get $databases $stage]]
set spef_path [file join $::env(BUILD_DIR) [file dirname [dict get $databases $stage]] spe.spef]
set inputs [list $input_db]
if {$stage in {route hold}} {
  lappend inputs $spef_path
}
foreach path $inputs {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}

set timing_corners {ss ff}
set ::clock_tree_built 1
source [file join $flow_dir load.tcl]

# ----------------------------------------------------------------------------
# Parasitics as the stage had them
# ----------------------------------------------------------------------------

# The constraints are read again on the parasitics that the stage had when it
# read them, because the reference pin of the port delays is chosen then.
# The clock tree stage read them before its repair, on a placement that no
# database keeps, so its port paths may all be off by one small offset.
switch $stage {
  cts {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -placement
  }
  route -
  hold {
    read_spef $spef_path
  }
}
read_constraints_again

set references {}
foreach clock [all_clocks] {
  set options [at_mean_arrival [get_name $clock]]
  set index [lsearch -exact $options -reference_pin]
  if {$index < 0} {
    error "no reference pin for [get_name $clock]"
  }
  lappend references [get_name $clock] [get_full_name [lindex $options $index+1]]
}

# The database keeps the routing guides of the stage's last global route,
# which the estimate reads.
if {$stage eq "global_route"} {
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------

set ends [sta::find_timing_paths -path_delay min -scenes ff -group_path_count 100000000 \
  -endpoint_path_count 1]
if {[llength $ends] == 0} {
  error "no hold path at ff in $input_db"
}

set out [open $out_path.tmp w]
puts $out "# stage $stage"
puts $out "# database $input_db"
puts $out "# worst_hold_ff_ps [format %.3f [worst_slack -min -scene ff]]"
foreach {clock pin} $references {
  puts $out "# reference $clock $pin"
}
puts $out [join {endpoint slack_ps startpoint} \t]
foreach end $ends {
  set slack [expr {[$end slack] * 1e12}]
  set endpoint [get_full_name [$end pin]]
  set startpoint [get_full_name [[[$end path] start_path] pin]]
  puts $out [format "%s\t%.3f\t%s" $endpoint $slack $startpoint]
}
close $out
file rename -force $out_path.tmp $out_path
puts "hold_correlation: [llength $ends] endpoints of $stage written to $out_path"
