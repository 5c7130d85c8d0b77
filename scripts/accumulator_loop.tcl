# ============================================================================
# accumulator_loop.tcl
# Clocks, placement and slack of each lane's accumulator loop
# ============================================================================

# Run as: openroad -no_init -exit scripts/accumulator_loop.tcl with LOOP_DEF
# (a routed layout), LOOP_REPORT, PLATFORM_DIR, VT_LIST, BANK_MASTER and
# SDC_FILE set. It reads the slow corner alone, extracts the wires, and
# writes for each lane:
# - the clock arrival at the 32 accumulator registers (min and max, midway
#   between early and late), and at the 18 tree-sum registers that feed the
#   loop, so that the loop's own skew and the skew into it can be read;
# - the box of the loop, over the accumulator registers and the cells of the
#   adder between them, found as the combinational fan-in of the registers'
#   data pins that stops at registers;
# - the worst setup slack of the loop (accumulator to accumulator) and into
#   it (tree-sum and first-vector registers to accumulator).
# It fails when a lane has no accumulator register or no path is timed.

set platform $::env(PLATFORM_DIR)

proc fail {message} {
  puts "LOOP FAIL: $message"
  exit 1
}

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

read_def $::env(LOOP_DEF)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(LOOP_REPORT)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_case_analysis 0 [get_ports scan_enable]

set block [ord::get_db_block]

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc spread {pins} {
  set values [lmap pin $pins {arrival $pin}]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc worst_slack {from_pins to_pins} {
  set ends [find_timing_paths -path_delay max -from $from_pins -to $to_pins -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

# Combinational cells in the fan-in of the registers' data pins, found by
# walking the database from each D pin back through drivers, up to register
# outputs, macros, ports and nets of more than 8 loads
proc fanin_gates {register_names} {
  global block
  set seen [dict create]
  set pending {}
  foreach name $register_names {
    lappend pending [[[$block findInst $name] findITerm D] getNet]
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    # Nets of more than 8 loads (the reset and the first-vector select, and
    # their buffers) are distribution trees, not part of the adder.
    if {[llength [$net getITerms]] > 9} continue
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  dict keys $seen
}

set report [open $::env(LOOP_REPORT) w]
puts $report "Accumulator loop of each lane at SS, in ps and um, from [file tail $::env(LOOP_DEF)]"
puts $report ""
puts $report [format "%-5s %17s %17s %6s %6s %5s %23s %9s %9s" lane \
  "acc_clock_min/max" "tree_clock_min/max" skew into cells "box_x0/y0/x1/y1" loop_slk into_slk]

# Registers of each lane by their plain names
set acc_names  [dict create]
set tree_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\[ [ \\] ]} $name]
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane_datapath\.accumulator\[} $plain -> lane]} {
    dict lappend acc_names $lane $name
  } elseif {[regexp {^gen_lane\[(\d+)\]\.u_lane_datapath\.tree_(sum\[|first)} $plain -> lane]} {
    dict lappend tree_names $lane $name
  }
}

for {set lane 0} {$lane < 8} {incr lane} {
  if {![dict exists $acc_names $lane] || [llength [dict get $acc_names $lane]] != 32} {
    fail "lane $lane has no 32 accumulator registers"
  }
  if {![dict exists $tree_names $lane]} {
    fail "lane $lane has no tree-sum registers"
  }
  set acc_cells  [dict get $acc_names $lane]
  set tree_cells [dict get $tree_names $lane]
  set acc_clocks  [lmap name $acc_cells {get_pins "$name/CLK"}]
  set tree_clocks [lmap name $tree_cells {get_pins "$name/CLK"}]
  set acc_data    [lmap name $acc_cells {get_pins "$name/D"}]
  lassign [spread $acc_clocks]  acc_low acc_high
  lassign [spread $tree_clocks] tree_low tree_high
  set acc_mean  [expr {($acc_low + $acc_high) / 2}]
  set tree_mean [expr {($tree_low + $tree_high) / 2}]

  # Cells of the loop: registers and the combinational fan-in of their data
  # pins, which stops at register outputs

  set names [concat $acc_cells [fanin_gates $acc_cells]]
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  set counted 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    # Registers outside the loop (tree sum, first vector) are left out of
    # the box; only the accumulator registers and the gates count.
    if {[string match *_SDFF* $name] && ![string match *accumulator* $name]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr counted
  }
  set dbu [$block getDbUnitsPerMicron]
  set loop_slack [worst_slack $acc_clocks $acc_data]
  set into_slack [worst_slack $tree_clocks $acc_data]
  if {$loop_slack eq "" || $into_slack eq ""} {
    fail "lane $lane: no timed path in or into the loop"
  }
  if {![info exists worst_loop] || $loop_slack < [lindex $worst_loop 0]} {
    set worst_loop [list $loop_slack $acc_clocks $acc_data]
  }
  puts $report [format "%-5d %8.1f %8.1f %8.1f %8.1f %6.1f %6.1f %5d %5.1f %5.1f %5.1f %5.1f %9.1f %9.1f" \
    $lane $acc_low $acc_high $tree_low $tree_high [expr {$acc_high - $acc_low}] \
    [expr {$tree_mean - $acc_mean}] $counted \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    $loop_slack $into_slack]
}
puts $report ""
puts $report "skew: spread of the accumulator registers' clock; into: mean tree-sum clock less mean accumulator clock"
puts $report "(a later launch takes that much from the paths into the loop); cells: registers and adder cells in the box;"
puts $report "loop_slk: worst slack accumulator to accumulator; into_slk: tree sum and first vector to accumulator"
close $report

# The loop path with the least slack, cell by cell, for the loop bound
lassign $worst_loop slack clocks data
report_checks -path_delay max -from $clocks -to $data -fields {slew capacitance fanout} -digits 1 \
  > [file rootname $::env(LOOP_REPORT)]_path.rpt
puts "accumulator loop report: $::env(LOOP_REPORT)"
