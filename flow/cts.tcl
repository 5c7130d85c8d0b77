# ============================================================================
# cts.tcl
# Clock trees, bank clocks and repair at both corners
# ============================================================================

set input_db $::env(BUILD_DIR)/place/spe.odb
set timing_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
set out_dir $build/cts
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# Clock trunks are routed on M4 to M7 and mostly on M5, whose 19 ohm/um is
# taken for the estimate in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Bank clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the eight bank clock pins on a macro tree of
# their own, balanced apart from the registers. They are taken off clk_core
# here and hung on the register tree once it is built.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
    set term [$inst findITerm clk]
    lappend banks [list $inst [$term getNet]]
    $term disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# clk_core enters at the north edge at the die centre and hclk at the north
# edge above the AHB-Lite slave, and each port roots one tree. The clock
# gates of lanes, FIFOs and requantizer sit inside the clk_core tree, and
# the builder balances every gated branch against the free registers, so a
# gate clock pin arrives one gate and one buffer stage ahead of its
# registers. LVT buffers hold the insertion delay to about 230 ps at SS,
# which keeps the 5% derate on the tree small. The upper half of the levels
# gets the rule of double spacing, the leaf nets none.
#
# The tree builder stops at a register that may not be touched, so the spare
# flops are released for the build and held again after it.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PATTERN) [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

# Leaf clusters keep the tree builder's own size and span unless the
# settings give them. A clock slew limit, where set, is what the leaves aim at.
set clustering {}
if {$::env(CTS_LEAF_SLEW) ne ""} {
  set_max_transition $::env(CTS_LEAF_SLEW) -clock_path [all_clocks]
}
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend clustering -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {$::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend clustering -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}

clock_tree_synthesis \
  -buf_list        $::env(CTS_BUFFERS) \
  -root_buf        $::env(CTS_ROOT_BUFFER) \
  -max_sink_slew   $::env(CTS_SINK_SLEW) \
  -max_skew        $::env(CTS_SKEW) \
  -apply_ndr       half \
  {*}$clustering
report_cts -out_file $out_dir/cts_tree.rpt
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement
write_clock_balance $out_dir/clock_balance_tree.rpt clk_core ss


# ----------------------------------------------------------------------------
# Bank clock pins on the register tree
# ----------------------------------------------------------------------------

# Each bank clock pin gets a buffer of its own beside the pin, which keeps
# the bank's load and wire off the tree. The buffer's input joins the ungated
# clk_core tree net near the bank that brings the bank clock closest to
# CTS_BANK_LEAD ahead of the mean register clock at SS. The nets likely to
# come closest are tried in turn, each timed with its wire. An early bank
# clock gives the read path and the banks' 50 ps input hold that much more
# and takes it from the address and write-data setup (design
# specification, section 2.1).
estimate_parasitics -placement

set loads {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lappend loads $term
    set inst [$term getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# The leaf balance below brings the register clocks into the window that
# holds most of them, so the mean that the banks aim at is foreseen as the
# mean of the register clocks each held to that window. The balance then
# sees the bank buffers' loads where they will stay, and the taps after it
# need to change little.
set register_arrivals {}
foreach term [dict get [clock_sinks] clk_core registers] {
  lappend register_arrivals [clock_arrival [term_pin $term] clk_core ss]
}
lassign [clock_window clk_core ss $::env(CTS_BALANCE_WINDOW)] low high
set register_mean [mean [lmap time $register_arrivals {expr {min(max($time, $low), $high)}}]]
set bank_target [expr {$register_mean - $::env(CTS_BANK_LEAD)}]
set reach [database_units $::env(CTS_BANK_REACH)]

set bank_report [open $out_dir/bank_clocks.rpt w]
puts $bank_report [format "%-28s %-28s %10s %10s" bank net distance arrival]
foreach entry $banks {
  lassign $entry inst old_net
  set term [$inst findITerm clk]
  set box  [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nets with a load in reach, and the clock at that load
  set nearest [dict create]
  foreach load $loads {
    set load_box [[$load getInst] getBBox]
    set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x) \
                      + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y)}]
    if {$distance > $reach} continue
    set net [$load getNet]
    if {![dict exists $nearest $net] || $distance < [lindex [dict get $nearest $net] 1]} {
      dict set nearest $net [list [clock_arrival [term_pin $load] clk_core ss] $distance]
    }
  }
  if {[dict size $nearest] == 0} {
    error "no clk_core tree net within $::env(CTS_BANK_REACH) um of [plain_name $inst]"
  }
  set candidates [lmap {net value} $nearest {list $net {*}$value}]

  # The first trial, on the nearest net, gives the delay of the buffer and
  # its wire, by which the other nets are ranked for their trials.
  set first [lindex [lsort -real -index 2 $candidates] 0]
  $term connect [lindex $first 0]
  set buffer [insert_buffer -buffer_cell $::env(CTS_BANK_BUFFER) -load_pins [term_pin $term] \
    -location [list [microns [expr {$x - [database_units 1.0]}]] [microns $y]] \
    -buffer_name bank_clock -net_name bank_clock]
  set input [[$block findInst [get_name $buffer]] findITerm A]
  estimate_parasitics -placement
  set arrival [clock_arrival [term_pin $term] clk_core ss]
  set offset [expr {$arrival - [lindex $first 1]}]
  set best [list [lindex $first 0] $arrival [lindex $first 2]]
  set ranked [lsort -real -index 0 [lmap candidate $candidates {
    list [expr {abs([lindex $candidate 1] + $offset - $bank_target)}] {*}$candidate
  }]]
  foreach candidate [lrange $ranked 0 [expr {$::env(CTS_BANK_TRIALS) - 1}]] {
    lassign $candidate score net load_arrival distance
    if {$net eq [lindex $first 0]} continue
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival [term_pin $term] clk_core ss]
    if {abs($arrival - $bank_target) < abs([lindex $best 1] - $bank_target)} {
      set best [list $net $arrival $distance]
    }
  }
  lassign $best net arrival distance
  $input disconnect
  $input connect $net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  puts $bank_report [format "%-28s %-28s %7.1f um %7.1f ps" [plain_name $inst] [$net getName] \
    [microns $distance] $arrival]
}
puts $bank_report [format "register mean clock at SS foreseen behind the balance %.1f ps (window %.1f to %.1f ps), bank target %.1f ps" \
  $register_mean $low $high $bank_target]
close $bank_report
global_connect

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# The builder leaves the free registers about 14 ps ahead of the gated ones
# below the same buffer, and some gated leaves well ahead of or behind the
# rest. Each leaf outside the window that holds the most registers is sized,
# or given a second buffer, until it lies inside.
estimate_parasitics -placement
write_clock_balance $out_dir/clock_balance_banks.rpt clk_core ss
set window [clock_window clk_core ss $::env(CTS_BALANCE_WINDOW)]
file delete $out_dir/clock_balance_steps.rpt
set setup_floor [expr {$::env(CTS_BALANCE_SETUP) eq "" ? -1e6 : $::env(CTS_BALANCE_SETUP)}]
recover_clock_power clk_core ss {*}$window $::env(CTS_BALANCE_SLEW) $setup_floor 2 $out_dir/clock_balance_steps.rpt
balance_clock_leaves clk_core ss $window $::env(CTS_BALANCE_SLEW) $setup_floor $out_dir/clock_balance_steps.rpt
write_clock_balance $out_dir/clock_balance_leaves.rpt clk_core ss

# ----------------------------------------------------------------------------
# Gates at the late end
# ----------------------------------------------------------------------------

# The balance sizes no clock gate, and leaves right behind a slow gate set
# the late end of the tree. Those gates try other sizes and threshold
# voltages, kept only as a whole and only where the register spread
# narrows within the setup reserve and the clock power limit.
if {$::env(CTS_GATE_MASTERS) ne ""} {
  size_late_gates clk_core ss $window $::env(CTS_GATE_MASTERS) $::env(CTS_GATE_SETUP_RESERVE) \
    $::env(CTS_GATE_POWER) $out_dir/clock_balance_steps.rpt
  write_clock_balance $out_dir/clock_balance_gates.rpt clk_core ss
}

# ----------------------------------------------------------------------------
# Bank clock taps against the balanced tree
# ----------------------------------------------------------------------------

# The balance moves the mean register clock after the bank buffers were
# hung, so each bank's buffer is tapped again against the balanced tree.
retap_bank_clocks clk_core ss $::env(CTS_BANK_LEAD) $::env(CTS_BANK_TOLERANCE) $::env(CTS_BANK_RETAP_REACH) $::env(CTS_BANK_RETAP_TRIALS) \
  $::env(CTS_BANK_SIZES) $::env(CTS_BANK_DELAYS) $::env(CTS_BALANCE_SLEW) $::env(CTS_BANK_SPREAD) \
  $::env(BANK_MASTER) $out_dir/bank_taps.rpt
write_clock_balance $out_dir/clock_balance_banks_final.rpt clk_core ss

foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Scan order by leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_order.tcl]

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The constraints are read again with the tree in place, so that the port
# delays count from the mean register clock.
estimate_parasitics -placement
read_constraints_again
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired against SS and hold against FF. The banks' 50 ps input
# hold comes from their Liberty, read at both corners.
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -hold_missed_only
buffer_bare_ports $::env(PORT_BUFFER)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_stage_summary $out_dir/cts.rpt
write_clock_balance $out_dir/clock_balance.rpt clk_core ss
foreach corner $timing_corners {
  sta::redirect_file_begin $out_dir/clock_skew_$corner.rpt
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
  sta::redirect_file_end
  report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/timing_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/timing_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

write_db      $out_dir/spe.odb
write_def     $out_dir/spe.def
write_verilog $out_dir/spe.v
