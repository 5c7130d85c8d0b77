# ============================================================================
# timing_model.tcl
# Liberty model of the final block at one corner
# ============================================================================

set model_corner $::env(VIEW_CORNER)
set model_name   $::env(VIEW_MODEL)
set input_db $::env(BUILD_DIR)/final/spe.odb
set timing_corners [string tolower $model_corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set out_dir $build/views
time_as_signoff

# ----------------------------------------------------------------------------
# Extracted wires and constraints
# ----------------------------------------------------------------------------

read_spef $out_dir/spe.spef
foreach clock [all_clocks] {
  unset_input_delay  -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(SDC_FILE)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name $model_name -cell_name spe $out_dir/$model_name.lib
