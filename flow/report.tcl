# ============================================================================
# report.tcl
# Timing, clock and cell summary of a layout stage
# ============================================================================

# Every clock register pin and its clock port, found by walking each tree
# from its port through buffers, inverters and clock gates. The result is a
# dict of clock name to register pins, gate pins and bank pins.
proc clock_sinks {} {
  global block
  set sinks [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    set registers {}
    set gates {}
    set banks {}
    set pending [list [$port getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
          lappend banks $term
        } elseif {[string match ICG* $master]} {
          lappend gates $term
          lappend pending [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
          lappend registers $term
        }
      }
    }
    dict set sinks $name [dict create registers $registers gates $gates banks $banks]
  }
  return $sinks
}

proc term_pin {term} {
  get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Rising clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2}
}

# Writes the slacks of each corner, the limit violations, the cells and the
# clock arrivals at registers, gates and banks to the file.
proc write_stage_summary {path} {
  global block timing_corners
  set out [open $path w]

  foreach corner $timing_corners {
    puts $out [format "%-28s %10.1f ps" "setup_wns_$corner" [worst_slack -max -scene $corner]]
    puts $out [format "%-28s %10.1f ps" "setup_tns_$corner" [total_negative_slack -max -scene $corner]]
    puts $out [format "%-28s %10.1f ps" "hold_wns_$corner" [worst_slack -min -scene $corner]]
    puts $out [format "%-28s %10.1f ps" "hold_tns_$corner" [total_negative_slack -min -scene $corner]]
  }
  puts $out [format "%-28s %10d" slew_violations [sta::max_slew_violation_count]]
  puts $out [format "%-28s %10d" capacitance_violations [sta::max_capacitance_violation_count]]
  puts $out [format "%-28s %10d" fanout_violations [sta::max_fanout_violation_count]]

  set cells 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $out [format "%-28s %10d" cells $cells]
  puts $out [format "%-28s %10d" buffers $buffers]
  puts $out [format "%-28s %10.1f um2" cell_area $cell_area]
  puts $out [format "%-28s %10.2f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  # Clock arrivals, midway between early and late as sign-off takes them
  set sinks [clock_sinks]
  foreach corner $timing_corners {
    dict for {clock groups} $sinks {
      dict for {group terms} $groups {
        if {[llength $terms] == 0} continue
        set arrivals [lmap term $terms {clock_arrival [term_pin $term] $clock $corner}]
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        puts $out [format "%-28s %5d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" \
          "${clock}_${group}_$corner" [llength $terms] $low $mean $high [expr {$high - $low}]]
      }
    }
  }
  close $out
}

# Writes the setup slack of every functional endpoint below the limit (ps)
# in one corner, one row each, in sign-off's table form: slack, max, setup,
# 0, slack in ns, endpoint pin and startpoint. scan_enable is held at 0
# while the table is written, as in the functional mode, and freed again.
proc write_endpoint_slacks {path corner limit} {
  set_case_analysis 0 [get_ports scan_enable]
  set out [open $path w]
  set rows 0
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    puts $out [format "slack\tmax\tsetup\t0\t%.6f\t%s\t%s" [expr {$slack / 1000.0}] $endpoint $startpoint]
    incr rows
  }
  close $out
  unset_case_analysis [get_ports scan_enable]
  puts "endpoint slacks: $rows rows below $limit ps at $corner in $path"
}
