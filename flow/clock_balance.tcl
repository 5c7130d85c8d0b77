# ============================================================================
# clock_balance.tcl
# Leaf delays that even out the register clocks of a tree
# ============================================================================

# Every register clock pin of one tree, walked from the port through
# buffers, inverters and clock gates. Each entry holds the pin's term, the
# net that drives it, the cells on its way from the port and whether a clock
# gate is among them.
proc clock_tree_registers {port} {
  global block
  set registers {}
  set pending [list [list [[$block findBTerm $port] getNet] {} 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net path gated
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {[string match ICG* $master]} {
        lappend pending [list [[$inst findITerm GCLK] getNet] [linsert $path end $inst] 1]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [linsert $path end $inst] $gated]
      } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
        lappend registers [dict create term $term net $net path $path gated $gated]
      }
    }
  }
  return $registers
}

proc clock_tree_cells {port} {
  global block
  set cells {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend cells $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $cells
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Balance report
# ----------------------------------------------------------------------------

# Writes the arrival at SS of the gated and the free registers of a clock,
# the lead of the free registers over the gated ones below the same cell of
# the fourth level, the clock cells and the tree's wire as half perimeters.
proc write_clock_balance {path clock corner} {
  global block
  set registers [clock_tree_registers $clock]
  set groups [dict create all {} gated {} free {} spare {}]
  set below [dict create]
  foreach register $registers {
    set term [dict get $register term]
    set arrival [clock_arrival [term_pin $term] $clock $corner]
    dict lappend groups all $arrival
    set kind [expr {[dict get $register gated] ? "gated" : "free"}]
    dict lappend groups $kind $arrival
    if {[string match $::env(SPARE_PATTERN) [[$term getInst] getName]]} {
      dict lappend groups spare $arrival
    }
    set fourth [lindex [dict get $register path] 3]
    if {$fourth ne ""} {
      dict lappend below "[$fourth getName] $kind" $arrival
    }
  }

  set out [open $path w]
  puts $out [format "Register clock arrival of %s at %s, in ps" $clock $corner]
  puts $out ""
  puts $out [format "%-10s %6s %9s %9s %9s %9s" registers count min mean max spread]
  dict for {kind arrivals} $groups {
    if {[llength $arrivals] == 0} continue
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $out [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $kind [llength $arrivals] \
      $low [mean $arrivals] $high [expr {$high - $low}]]
  }

  # Lead of the free registers below a shared fourth-level cell, weighted by
  # the free registers
  set lead 0.0
  set weight 0
  dict for {key arrivals} $below {
    lassign $key cell kind
    if {$kind ne "free" || ![dict exists $below "$cell gated"]} continue
    set lead [expr {$lead + [llength $arrivals] * ([mean [dict get $below "$cell gated"]] - [mean $arrivals])}]
    incr weight [llength $arrivals]
  }
  puts $out ""
  if {$weight > 0} {
    puts $out [format "free lead below a shared fourth-level cell %7.1f ps over %d free registers" \
      [expr {$lead / $weight}] $weight]
  } else {
    puts $out "free lead below a shared fourth-level cell: no cell holds both"
  }

  set cells [clock_tree_cells $clock]
  set wire 0
  foreach inst $cells {
    set box [[[$inst findITerm Y] getNet] getTermBBox]
    incr wire [expr {[$box dx] + [$box dy]}]
  }
  set balance 0
  foreach inst $cells {
    if {[string match clock_balance* [$inst getName]]} {
      incr balance
    }
  }
  puts $out [format "clock cells %d, of which %d balance the leaves" [llength $cells] $balance]
  puts $out [format "tree wire as half perimeters %.0f um" [microns $wire]]

  # Power of the tree's cells at the placement stage's activity
  set_power_activity -global -activity $::env(POWER_ACTIVITY)
  with_output_to_variable text [list report_power -scene $corner]
  if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "no clock row in the power report"
  }
  puts $out [format "clock cell power %.3f mW" [expr {$watts * 1000.0}]]
  close $out
}

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# Nets of one tree with the innermost clock gate above each (empty for the
# free part), its driver and its input loads.
proc clock_tree_nets {port} {
  global block
  set nets [dict create]
  set pending [list [list [[$block findBTerm $port] getNet] ""]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net gate
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lappend loads $term
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {[string match ICG* $master]} {
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $gate]
      }
    }
    dict set nets $net [dict create gate $gate driver $driver loads $loads]
  }
  return $nets
}

proc is_register_clock {term} {
  set master [[$term getInst] getMaster]
  expr {![$master isBlock] && [$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK"
        && ![string match ICG* [$master getName]]}
}

# Leaves of one tree: nets that drive register clock pins alone, from a
# buffer. Each entry holds the driver and the register pins.
proc clock_tree_leaves {port} {
  set leaves [dict create]
  dict for {net info} [clock_tree_nets $port] {
    set loads  [dict get $info loads]
    set driver [dict get $info driver]
    if {[llength $loads] == 0 || $driver eq ""} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set pure 1
    foreach term $loads {
      if {![is_register_clock $term]} {
        set pure 0
      }
    }
    if {$pure} {
      dict set leaves [$net getName] [dict create driver $driver loads $loads]
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc leaf_times {loads clock corner} {
  lmap term $loads {clock_arrival [term_pin $term] $clock $corner}
}

proc leaf_slew {loads} {
  tcl::mathfunc::max {*}[lmap term $loads {
    set pin [term_pin $term]
    tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
  }]
}

# Worst setup slack of the paths between the registers of a leaf and other
# registers or banks, in ps. Port paths are left out, since their delays
# count from the mean register clock only once the constraints are read
# again behind the tree.
proc leaf_setup {loads corner} {
  set clocks [lmap term $loads {term_pin $term}]
  set cells  [get_cells -of_objects $clocks]
  set worst 1e6
  foreach ends [list [list -from $cells] [list -to $cells]] {
    foreach path [find_timing_paths -path_delay max -scenes $corner {*}$ends \
                    -group_path_count 50 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      set end   [get_full_name [get_property $path endpoint]]
      if {[string first / $start] < 0 || [string first / $end] < 0} continue
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc resize {inst step ladder} {
  set index [expr {[lsearch -exact $ladder [[$inst getMaster] getName]] + $step}]
  if {$index < 0 || $index >= [llength $ladder]} {
    return 0
  }
  replace_cell [$inst getName] [lindex $ladder $index]
}

# Register clock pins of the leaves and their clocks
proc leaf_clocks {clock corner} {
  set clocks [dict create]
  dict for {name leaf} [clock_tree_leaves $clock] {
    dict set clocks $name [leaf_times [dict get $leaf loads] $clock $corner]
  }
  return $clocks
}

# Sum over the leaf registers of the time by which each lies outside the
# window
proc window_excess {clocks low high} {
  set excess 0.0
  dict for {name times} $clocks {
    foreach time $times {
      if {$time < $low} {
        set excess [expr {$excess + $low - $time}]
      } elseif {$time > $high} {
        set excess [expr {$excess + $time - $high}]
      }
    }
  }
  return $excess
}

# Brings the register clocks of a tree into the window of the given width
# that holds the most of them, leaf by leaf, worst first, with the buffers
# of the tree's cell list. Each leaf outside the window tries its steps in
# turn. An early leaf tries a driver one or two sizes smaller, then a second
# buffer in front of its registers (one size larger than its driver, two
# larger, the same, one and two smaller), then a larger driver. A late leaf
# tries a larger driver, a larger cell one or two levels above it, a smaller
# one a level above, then a smaller driver. The levels above skip a clock
# gate. A large driver also loads the net above it, which is why both
# directions are tried. After each step the tree is timed again, and the
# step stays only if the registers lie less far outside the window in sum,
# the leaf's register clock slew stays within the limit and the worst setup
# slack of the paths at the leaf's registers stays above the floor (or does
# not fall). A leaf that comes inside tries no further step.
proc balance_clock_leaves {clock corner window slew_limit setup_floor report_path} {
  global block
  set ladder $::env(CTS_BUFFERS)
  set report [open $report_path a]
  estimate_parasitics -placement

  set clocks [leaf_clocks $clock $corner]
  set sorted [lsort -real [concat {*}[dict values $clocks]]]
  lassign $window low high
  set excess [window_excess $clocks $low $high]
  puts $report ""
  puts $report [format "Leaf balance of %s at %s: %d leaf registers from %.1f to %.1f ps" \
    $clock $corner [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
  puts $report [format "window %.1f to %.1f ps, excess %.1f ps, register clock slew limit %.1f ps" \
    $low $high $excess $slew_limit]
  puts $report ""

  # Leaves outside the window, worst first, in two rounds
  set kept 0
  set tried 0
  for {set round 1} {$round <= 2} {incr round} {
  set order {}
  dict for {name times} $clocks {
    set outside [expr {max($low - [tcl::mathfunc::min {*}$times], [tcl::mathfunc::max {*}$times] - $high)}]
    if {$outside > 0} {
      lappend order [list $name $outside]
    }
  }

  foreach entry [lsort -real -decreasing -index 1 $order] {
    set name [lindex $entry 0]
    set steps {}
    set times [dict get $clocks $name]
    if {[tcl::mathfunc::min {*}$times] < $low} {
      set steps {down down2 insert+1 insert+2 insert+0 insert-1 insert-2 up}
    } else {
      set steps {up upper upper2 lower down}
    }
    foreach kind $steps {
      set leaves [clock_tree_leaves $clock]
      if {![dict exists $leaves $name]} break
      set loads  [dict get $leaves $name loads]
      set driver [dict get $leaves $name driver]
      set times  [dict get $clocks $name]
      if {[tcl::mathfunc::min {*}$times] >= $low && [tcl::mathfunc::max {*}$times] <= $high} break
      set index  [lsearch -exact $ladder [[$driver getMaster] getName]]
      set slew   [leaf_slew $loads]
      set before [mean $times]
      set setup  [leaf_setup $loads $corner]

      # Step
      set copy ""
      switch $kind {
        up - down - down2 {
          set inst $driver
          set master [[$inst getMaster] getName]
          if {![resize $inst [dict get {up 1 down -1 down2 -2} $kind] $ladder]} continue
        }
        upper - upper2 - lower {
          set inst $driver
          for {set level 0} {$level < ($kind eq "upper2" ? 2 : 1) && $inst ne ""} {incr level} {
            set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set inst [net_driver [[$inst findITerm $pin] getNet]]
            if {$inst ne "" && [string match ICG* [[$inst getMaster] getName]]} {
              set inst [net_driver [[$inst findITerm CLK] getNet]]
            }
          }
          if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} continue
          set master [[$inst getMaster] getName]
          if {![resize $inst [expr {$kind eq "lower" ? -1 : 1}] $ladder]} continue
        }
        default {
          set inst $driver
          set master [[$inst getMaster] getName]
          set size [expr {$index + [string range $kind 6 end]}]
          if {$size < 0 || $size >= [llength $ladder]} continue
          set box [$driver getBBox]
          set copy [get_name [insert_buffer -buffer_cell [lindex $ladder $size] \
            -load_pins [lmap term $loads {term_pin $term}] \
            -location [list [microns [$box xMin]] [microns [$box yMin]]] \
            -buffer_name clock_balance -net_name clock_balance]]
        }
      }
      estimate_parasitics -placement
      incr tried

      # Kept or taken back
      set new_clocks [leaf_clocks $clock $corner]
      set new_excess [window_excess $new_clocks $low $high]
      if {$copy ne ""} {
        set leaf_net [[[[$block findInst $copy] findITerm Y] getNet] getName]
        set changed [[[$block findInst $copy] getMaster] getName]
      } else {
        set leaf_net $name
        set changed [[$inst getMaster] getName]
      }
      set new_loads [dict get [clock_tree_leaves $clock] $leaf_net loads]
      set after [mean [dict get $new_clocks $leaf_net]]
      set new_slew [leaf_slew $new_loads]
      set new_setup [leaf_setup $new_loads $corner]
      set good [expr {$new_excess < $excess - 0.5 && ($new_slew <= $slew_limit || $new_slew <= $slew)
                      && ($new_setup >= $setup_floor || $new_setup >= $setup)}]
      puts $report [format "%-8s %-34s %-20s %s %-20s %7.1f -> %7.1f ps, slew %5.1f ps, setup %6.1f ps, excess %8.1f -> %8.1f ps%s" \
        $kind $name $master [expr {$good ? "->" : "xx"}] $changed $before $after $new_slew $new_setup $excess $new_excess \
        [expr {$good ? "" : ", taken back"}]]
      if {$good} {
        incr kept
        set excess $new_excess
        set clocks $new_clocks
        if {$copy ne ""} break
      } elseif {$copy ne ""} {
        remove_buffers $copy
        estimate_parasitics -placement
      } else {
        replace_cell [$inst getName] $master
        estimate_parasitics -placement
      }
    }
  }
  }
  puts $report ""
  puts $report [format "%d steps tried, %d kept, excess %.1f ps" $tried $kept $excess]
  close $report
}

# Gives the leaves of a tree smaller drivers where their registers stay in
# the window, to win back the power of the cells that the balance added.
# Each pass takes every leaf driver, and every driver of a second buffer, one
# size down at once, times the tree again and takes back each step whose
# leaf left the window, whose register clock slew went over the limit or
# whose registers' worst setup slack fell below the floor.
proc recover_clock_power {clock corner low high slew_limit setup_floor passes report_path} {
  global block
  set ladder $::env(CTS_BUFFERS)
  set report [open $report_path a]
  puts $report [format "Power recovery of %s at %s: window %.1f to %.1f ps" $clock $corner $low $high]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set steps {}
    set setups [dict create]
    dict for {name leaf} [clock_tree_leaves $clock] {
      set driver [dict get $leaf driver]
      dict set setups $name [leaf_setup [dict get $leaf loads] $corner]
      foreach inst [list $driver [net_driver [[$driver findITerm A] getNet]]] {
        if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} continue
        if {$inst ne $driver && ![string match clock_balance* [$driver getName]]} continue
        set master [[$inst getMaster] getName]
        if {[resize $inst -1 $ladder]} {
          lappend steps [list $name $inst $master]
        }
      }
    }
    estimate_parasitics -placement
    set leaves [clock_tree_leaves $clock]
    set kept 0
    foreach step $steps {
      lassign $step name inst master
      set loads [dict get $leaves $name loads]
      set times [leaf_times $loads $clock $corner]
      set setup [leaf_setup $loads $corner]
      if {[tcl::mathfunc::min {*}$times] >= $low && [tcl::mathfunc::max {*}$times] <= $high
          && [leaf_slew $loads] <= $slew_limit
          && ($setup >= $setup_floor || $setup >= [dict get $setups $name])} {
        incr kept
      } else {
        replace_cell [$inst getName] $master
      }
    }
    estimate_parasitics -placement
    set clocks [leaf_clocks $clock $corner]
    puts $report [format "pass %d: %d cells one size down, %d kept, excess %.1f ps" $pass [llength $steps] $kept \
      [window_excess $clocks $low $high]]
  }
  close $report
}

# Window of the given width that holds the most register clocks of the
# leaves, as {low high}
proc clock_window {clock corner width} {
  estimate_parasitics -placement
  set sorted [lsort -real [concat {*}[dict values [leaf_clocks $clock $corner]]]]
  set best 0
  set low_index 0
  set last 0
  for {set first 0} {$first < [llength $sorted]} {incr first} {
    while {$last < [llength $sorted] - 1 && [lindex $sorted [expr {$last + 1}]] - [lindex $sorted $first] <= $width} {
      incr last
    }
    if {$last - $first + 1 > $best} {
      set best [expr {$last - $first + 1}]
      set low_index $first
    }
  }
  set low [lindex $sorted $low_index]
  list $low [expr {$low + $width}]
}
