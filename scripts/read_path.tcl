# ============================================================================
# read_path.tcl
# Setup slack of the bank read path by lane
# ============================================================================

# Run with the picture tool and READ_DEF, READ_REPORT, PLATFORM_DIR, VT_LIST,
# BANK_MASTER and SDC_FILE set, on a placed DEF. The read path runs from a
# bank's clock through its access, the crossbar select and the wire into
# the lane's capture register, so each lane's worst slack into
# capture_data through a read pin is the path's figure, at SS with the
# placement estimate and in picoseconds, the unit of the kit's libraries.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef

foreach vt $::env(VT_LIST) {
  set flavor [dict get {L LVT R RVT SL SLVT} $vt]
  foreach view [list \
    AO_${flavor}_SS_nldm_211120.lib.gz \
    INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    OA_${flavor}_SS_nldm_211120.lib.gz \
    SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
    SEQ_${flavor}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
read_liberty $platform/lib/NLDM/$::env(BANK_MASTER).lib

read_def $::env(READ_DEF)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Worst capture path of each lane
# ----------------------------------------------------------------------------

set read_pins [get_pins -quiet "gen_bank*u_ram/rd_out*"]
set report [open $::env(READ_REPORT) w]
puts $report [format "%-6s %8s %10s  %s" lane captures slack_ps "worst capture <- start"]
set worst ""
set worst_pins {}
for {set lane 0} {1} {incr lane} {
  set pins [get_pins -quiet "gen_lane?${lane}?.u_lane_datapath.capture_data*/D"]
  if {[llength $pins] == 0} break
  set path [lindex [find_timing_paths -through $read_pins -to $pins -path_delay max -group_path_count 1] 0]
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $report [format "%-6d %8d %10.1f  %s <- %s" $lane [llength $pins] $slack $end $start]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pins $pins
  }
}
if {$worst eq "" || [llength $read_pins] == 0} {
  close $report
  puts "read path: FAIL, no capture register or bank read pin found"
  exit 1
}
puts $report [format "%-6s %8s %10.1f" worst "" $worst]
close $report

report_checks -through $read_pins -to $worst_pins -path_delay max -fields {fanout capacitance slew} -digits 1 \
  > [file rootname $::env(READ_REPORT)]_path.rpt
puts "read path: worst capture slack [format %.1f $worst] ps"
