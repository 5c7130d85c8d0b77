# ============================================================================
# hold_repair.tcl
# Hold repair on the routed block's extracted wires
# ============================================================================

set input_db $::env(BUILD_DIR)/route/spe.odb
set timing_corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set out_dir $build/hold
file mkdir $out_dir

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/before.spef
read_spef  $out_dir/before.spef
read_constraints_again
write_stage_summary $out_dir/before.rpt

# ----------------------------------------------------------------------------
# Bank clock leads
# ----------------------------------------------------------------------------

# Routing moves each bank clock against the registers by a few ps, and by
# more where its buffer is large. Each bank outside the tolerance of the
# lead takes the buffer size that brings it closest on the extracted wires,
# ahead of the hold repair, which then sees the bank clocks as they stay.
# The cells that change are placed again and their nets routed anew below.
set bank_cells [trim_bank_leads clk_core ss $::env(CTS_BANK_LEAD) $::env(CTS_BANK_TOLERANCE) \
  $::env(CTS_BANK_SIZES) $::env(CTS_BANK_DELAYS) $::env(CTS_BALANCE_SLEW) $::env(CTS_BANK_SPREAD) \
  $::env(BANK_MASTER) $out_dir/bank_leads.rpt]
set bank_nets {}
foreach inst $bank_cells {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend bank_nets [$term getNet]
    }
  }
}
puts "hold_repair: [llength $bank_cells] bank clock cells resized"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every placed cell is locked, so that legalization moves only the new
# buffers and the routes of the other cells stay valid.
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  dict set nets_before [$net getName] [lsort [lmap term [$net getITerms] {$term getId}]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $bank_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A net whose pins changed loses its wires and is routed again. New nets have
# none yet.
set rerouted 0
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![dict exists $nets_before $name]} {
    incr added
    continue
  }
  if {[dict get $nets_before $name] ne [lsort [lmap term [$net getITerms] {$term getId}]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
# The nets of resized bank clock cells keep their pins but not their pin
# shapes, and are routed again too.
foreach net [lsort -unique $bank_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "hold_repair: $added new nets, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -or_seed $::env(SEED) -verbose 1

set handle [open $out_dir/route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations > 0} {
  error "$violations router violations are left, see $out_dir/route_drc.rpt"
}

# Written ahead of extraction, which drops the router's patches, under names
# that the end of the stage gives them only once every check holds
write_db  $out_dir/spe.odb.part
write_def $out_dir/spe.def.part

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The figures of the stage read each gate as sign-off does, where the repair
# above took the layout tool's own, more pessimistic reading of inputs that
# carry one signal.
time_as_signoff
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/spe.spef
read_spef  $out_dir/spe.spef
read_constraints_again
write_stage_summary $out_dir/hold.rpt
set summary [open $out_dir/hold.rpt a]
puts $summary [format "%-28s %10d" new_nets $added]
puts $summary [format "%-28s %10d" rerouted_nets $rerouted]
puts $summary [format "%-28s %10d" router_violations $violations]
close $summary
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/hold_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/hold_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/hold_electrical.rpt

# The stage keeps its database only with setup met at SS and hold at FF.
set setup [worst_slack -max -scene ss]
set hold  [worst_slack -min -scene ff]
if {$setup < 0 || $hold < 0} {
  error [format "setup slack %.1f ps at SS, hold slack %.1f ps at FF after the repair" $setup $hold]
}
foreach view {odb def} {
  file rename -force $out_dir/spe.$view.part $out_dir/spe.$view
}
