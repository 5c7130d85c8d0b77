# ============================================================================
# crossbar_wires.tcl
# Span of the bank read data nets of a layout
# ============================================================================

# Run with the picture tool and WIRES_DEF, WIRES_REPORT, PLATFORM_DIR, VT_LIST
# and BANK_MASTER set. A read data net runs from a bank's rd_out pin to the
# eight lanes' select muxes, so its half perimeter is the span of the
# crossbar wire. The report gives each bank's sum and the block's.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef
read_def $::env(WIRES_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Read data nets by bank
# ----------------------------------------------------------------------------

set report [open $::env(WIRES_REPORT) w]
puts $report [format "%-28s %5s %6s %12s %10s" bank nets loads span_um longest_um]
set total 0.0
set nets 0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
    lappend banks [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $banks] {
  set inst [lindex $entry 1]
  set sum 0.0
  set longest 0.0
  set count 0
  set loads 0
  foreach term [$inst getITerms] {
    if {![string match {rd_out*} [[$term getMTerm] getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set box [$net getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    set sum [expr {$sum + $span}]
    set longest [expr {max($longest, $span)}]
    incr loads [expr {[llength [$net getITerms]] - 1}]
    incr count
  }
  puts $report [format "%-28s %5d %6d %12.1f %10.1f" [$inst getName] $count $loads $sum $longest]
  set total [expr {$total + $sum}]
  incr nets $count
}
puts $report [format "%-28s %5d %6s %12.1f" total $nets "" $total]
close $report
puts "crossbar wires: $nets read data nets, [format %.1f $total] um of half perimeter"
if {$nets == 0} {
  puts "crossbar wires: FAIL, no read data net found"
  exit 1
}
