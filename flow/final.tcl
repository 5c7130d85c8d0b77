# ============================================================================
# final.tcl
# Fill, final DEF and netlist of the routed block
# ============================================================================

set input_db $::env(BUILD_DIR)/hold/spe.odb
source [file join [file dirname [info script]] load.tcl]
set out_dir $build/final
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells take every gap that one fits, widest first, and filler cells
# the rest, so that every row is filled from end to end.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $out_dir/spe.odb
write_def     $out_dir/spe.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out_dir/spe.v

set fill [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DECAP|FILLER)} $master]} {
    dict incr fill $master
  }
}
set report [open $out_dir/fill.rpt w]
dict for {master count} $fill {
  puts $report [format "%-28s %8d" $master $count]
}
close $report
