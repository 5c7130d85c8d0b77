# ============================================================================
# synth.tcl
# gatesyn synthesis of spe at the slow corner
# ============================================================================

# Words: output folder, functional SDC, then the RTL sources in order.
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir $out_dir/stages

set platform $env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first and gives the units. RVT and SLVT follow, and the SRAM view
# goes last.
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set bank_master $env(BANK_MASTER)
read_liberty $platform/lib/NLDM/$bank_master.lib

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/$bank_master.lef]

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# The platform's fractional-drive cells stay out as in its own flow. DFFHQx4
# has no scan twin and the asynchronous-reset flop has no scan version, so
# every register maps to DFFHQNx*, which the scan swap turns into SDFHx*.
# Registers are LVT only: their clock-to-output starts every path of the
# core clock, and LVT has no share limit.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* SDF* DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Duplicated ready flops, pipeline registers and constant registers are kept
# under their RTL names, because the layout scripts and the sign-off register
# check find them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n hresetn}
set_thread_count 4

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# Derivatives are selected by defines of their design files.
set define_options {}
foreach define $env(RTL_DEFINES) {
  lappend define_options -define $define
}
read_rtl -top spe {*}$define_options $sources
link_design

# A gate whose enable is constant would otherwise be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates held: [llength $clock_gates]"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/spe.v
write_register_record $out_dir/registers.tsv

report_results                    > $out_dir/results.txt
report_estimate -path_count 4     > $out_dir/estimate.txt
report_cell_usage -flat           > $out_dir/cells.txt
report_design_area                > $out_dir/area.txt
report_checks -path_count 5       > $out_dir/timing.txt
report_checks -path_count 50 -format end > $out_dir/timing_endpoints.txt
report_checks -path_count 5 -from [all_registers] -to [all_registers] > $out_dir/timing_registers.txt
report_check_types -violators     > $out_dir/electrical.txt
report_self_check                 > $out_dir/self_check.txt

# Cell mix by threshold voltage and kind, with buffers and ties apart.
set area 0.0
set counts [dict create total 0 LVT 0 RVT 0 SLVT 0 buffers 0 inverters 0 ties 0 \
  flops 0 clock_gates 0 macros 0 logic 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  dict incr counts total
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
  }
  switch -glob -- $master {
    fakeram*  { dict incr counts macros }
    TIE*      { dict incr counts ties }
    ICG*      { dict incr counts clock_gates }
    DFF*      { dict incr counts flops }
    BUF*      { dict incr counts buffers }
    HB*       { dict incr counts buffers }
    INV*      { dict incr counts inverters }
  }
}
dict set counts logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total])}]

set summary [open $out_dir/summary.txt w]
dict for {name value} $counts {
  puts $summary [format "%-12s %8d" $name $value]
}
puts $summary [format "%-12s %8.1f" slvt_pct $slvt_share]
puts $summary [format "%-12s %8.1f" area_um2 $area]
puts $summary [format "%-12s %8.1f" wns_ps [worst_slack -max]]
puts $summary [format "%-12s %8.1f" tns_ps [total_negative_slack -max]]
close $summary

# Timing repair in layout adds SLVT cells rather than removing them, so a
# netlist already above the limit is refused here.
if {$slvt_share > 35.0} {
  puts "Error: SLVT cells are [format %.1f $slvt_share]% of all cells, above 35%"
  exit 1
}
