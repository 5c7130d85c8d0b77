# ============================================================================
# clock_report.tcl
# Clock insertion, skew and slew of the final layout
# ============================================================================

# Run once for each corner, as: openroad -no_init -exit scripts/clock_report.tcl
# with CLOCK_DEF, CLOCK_CORNER (SS, FF or TT), CLOCK_REPORT, CLOCK_SLEW_LIMIT
# and CLOCK_SKEW_LIMIT (ps, or 0 for none), CLOCK_LEAD_RANGE (the lowest and
# highest bank clock lead in ps, or empty for none), PLATFORM_DIR, VT_LIST,
# BANK_MASTER and SDC_FILE set.

set platform $::env(PLATFORM_DIR)
set corner   $::env(CLOCK_CORNER)
set limit    $::env(CLOCK_SLEW_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set lead_range [expr {[info exists ::env(CLOCK_LEAD_RANGE)] ? $::env(CLOCK_LEAD_RANGE) : ""}]
if {[llength $lead_range] ni {0 2}} {
  error "CLOCK_LEAD_RANGE must hold two figures in ps or none: '$lead_range'"
}

# ----------------------------------------------------------------------------
# Layout, one corner and extracted wires
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef

foreach vt $::env(VT_LIST) {
  set flavor [dict get {L LVT R RVT SL SLVT} $vt]
  foreach view [list \
    AO_${flavor}_${corner}_nldm_211120.lib.gz \
    INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
    OA_${flavor}_${corner}_nldm_211120.lib.gz \
    SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
    SEQ_${flavor}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
read_liberty $platform/lib/NLDM/$::env(BANK_MASTER).lib

read_def $::env(CLOCK_DEF)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(CLOCK_REPORT)].spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Clock pins by tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc pin_of {term} {
  get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Every input pin of each tree from its port: the registers, the bank macros,
# the clock gates, and the buffers and inverters between them. The registers
# are also listed apart as those behind a clock gate and the free ones.
proc tree_pins {port} {
  global block
  set groups [dict create registers {} banks {} gates {} buffers {} gated {} free {}]
  set pending [list [list [[$block findBTerm $port] getNet] free]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net kind
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        dict lappend groups banks $term
      } elseif {[string match ICG* $master]} {
        dict lappend groups gates $term
        lappend pending [list [[$inst findITerm GCLK] getNet] gated]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        dict lappend groups buffers $term
        lappend pending [list [[$inst findITerm Y] getNet] $kind]
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        dict lappend groups registers $term
        dict lappend groups $kind $term
      }
    }
  }
  return $groups
}

# Rising edge arrival at a pin, midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc slew {pin} {
  tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock arrival (insertion delay) and clock pin slew at $corner, in ps, from [file tail $::env(CLOCK_DEF)]"
puts $report ""
puts $report [format "%-10s %-10s %6s %9s %9s %9s %9s %10s" clock pins count min mean max spread max_slew]

set over 0
set skew_faults {}
set lead_faults {}
set bank_rows {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  if {[$block findBTerm $name] eq "NULL"} continue
  dict for {group terms} [tree_pins $name] {
    if {[llength $terms] == 0} continue
    set pins     [lmap term $terms {pin_of $term}]
    set slews    [lmap pin $pins {slew $pin}]
    set max_slew [tcl::mathfunc::max {*}$slews]
    set slowest  [get_full_name [lindex $pins [lsearch -exact -real $slews $max_slew]]]
    lappend slowest_pins [format "%-10s %-10s %s" $name $group $slowest]
    if {$group eq "buffers"} {
      puts $report [format "%-10s %-10s %6d %9s %9s %9s %9s %10.1f" $name $group [llength $pins] - - - - $max_slew]
    } else {
      set arrivals [lmap pin $pins {arrival $pin}]
      set low  [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
      puts $report [format "%-10s %-10s %6d %9.1f %9.1f %9.1f %9.1f %10.1f" $name $group [llength $pins] \
        $low $mean $high [expr {$high - $low}] $max_slew]
      if {$group eq "registers" && $skew_limit > 0 && $high - $low > $skew_limit} {
        lappend skew_faults [format "%s register skew %.1f ps, over %.0f ps" $name [expr {$high - $low}] $skew_limit]
      }
      if {$group eq "registers"} {
        set register_mean $mean
      }
      # Each bank's lead over the mean register clock of its tree; the
      # registers come first in the groups.
      if {$group eq "banks"} {
        foreach pin $pins value $arrivals pin_slew $slews {
          set lead [expr {$register_mean - $value}]
          set row [format "%-10s %-34s %9.1f %9.1f %10.1f" $name [get_full_name $pin] $value $lead $pin_slew]
          if {[llength $lead_range] == 2 && ($lead < [lindex $lead_range 0] || $lead > [lindex $lead_range 1])} {
            lappend lead_faults [format "%s lead %.1f ps, outside %s to %s ps" [get_full_name $pin] $lead {*}$lead_range]
            append row "  outside"
          }
          lappend bank_rows $row
        }
      }
    }
    if {$group in {gated free}} continue
    if {$limit > 0} {
      foreach pin $pins value $slews {
        if {$value > $limit} {
          lappend faults [format "%s %.1f ps" [get_full_name $pin] $value]
          incr over
        }
      }
    }
  }
}

puts $report ""
puts $report "Pin of the largest slew in each group:"
foreach line $slowest_pins {
  puts $report "  $line"
}
if {[llength $bank_rows] > 0} {
  puts $report ""
  puts $report "Bank clocks: arrival, lead over the mean register clock of the tree, and slew:"
  puts $report ""
  puts $report [format "%-10s %-34s %9s %9s %10s" clock pin arrival lead slew]
  foreach row $bank_rows {
    puts $report $row
  }
}

puts $report ""
puts $report "Register skew is the spread of one tree's register clock pins, gated and free. Banks"
puts $report "and clock gates are listed apart, because the tree places them early on purpose."
if {$skew_limit > 0} {
  puts $report ""
  puts $report [format "clocks over %.0f ps of register skew: %d" $skew_limit [llength $skew_faults]]
  foreach fault $skew_faults {
    puts $report "  $fault"
  }
}
if {[llength $lead_range] == 2} {
  puts $report ""
  puts $report [format "bank clocks with a lead outside %s to %s ps: %d" {*}$lead_range [llength $lead_faults]]
  foreach fault $lead_faults {
    puts $report "  $fault"
  }
}
if {$limit > 0} {
  puts $report ""
  puts $report [format "clock pins over %.0f ps: %d" $limit $over]
  if {$over > 0} {
    foreach fault [lrange $faults 0 49] {
      puts $report "  $fault"
    }
  }
}
close $report
file delete $spef

if {$over > 0 || [llength $skew_faults] > 0 || [llength $lead_faults] > 0} {
  set faults {}
  if {$over > 0} {
    lappend faults "$over clock pins over $limit ps"
  }
  if {[llength $skew_faults] > 0} {
    lappend faults "[llength $skew_faults] clocks over $skew_limit ps of register skew"
  }
  if {[llength $lead_faults] > 0} {
    lappend faults "[llength $lead_faults] bank clocks with a lead outside [join $lead_range { to }] ps"
  }
  puts "clock report $corner: [join $faults {, }]"
  exit 1
}
puts "clock report $corner: written to $::env(CLOCK_REPORT)"
