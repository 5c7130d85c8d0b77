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

# ----------------------------------------------------------------------------
# Gates at the late end
# ----------------------------------------------------------------------------

# Worst setup slack of the paths at a clock gate's enable and at the
# registers of the leaves below it, in ps, on the placement estimate.
proc gate_setup {gate loads corner} {
  set worst [leaf_setup $loads $corner]
  foreach path [find_timing_paths -path_delay max -scenes $corner \
                  -to [get_pins "[$gate getName]/ENA"] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The clock gate right above a leaf, through buffers only, or "".
proc leaf_gate {driver} {
  set inst $driver
  while {$inst ne ""} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  return ""
}

# Worst setup slack between registers or banks of the whole block, in ps.
# Port paths are left out, as in leaf_setup.
proc register_setup {corner} {
  foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 500 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    if {[string first / $start] >= 0 && [string first / $end] >= 0} {
      return [get_property $path slack]
    }
  }
  error "no register path among the 500 worst at $corner"
}

proc register_spread {clock corner} {
  set arrivals [lmap register [clock_tree_registers $clock] {
    clock_arrival [term_pin [dict get $register term]] $clock $corner
  }]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

proc clock_cell_power {corner} {
  set_power_activity -global -activity $::env(POWER_ACTIVITY)
  with_output_to_variable text [list report_power -scene $corner]
  if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "no clock row in the power report"
  }
  expr {$watts * 1000.0}
}

# Gives the clock gates above the leaves that lie after the window other
# masters from the list, latest first. A gate's size or threshold voltage
# changes no function. Each gate tries every master of the list and keeps
# the one that brings its registers furthest into the window, if that
# lowers the summed excess; the worst setup slack at its enable and its
# registers must stay at or above the worst of the whole block plus the
# setup reserve, or not fall. After the pass the register spread of the
# tree must be narrower by more than 0.5 ps and the clock cell power at
# most the power limit (mW) higher, or every gate takes its old master
# back.
proc size_late_gates {clock corner window masters reserve power_limit report_path} {
  set report [open $report_path a]
  lassign $window low high
  estimate_parasitics -placement
  set spread_before [register_spread $clock $corner]
  set power_before  [clock_cell_power $corner]
  set block_setup   [register_setup $corner]
  set floor [expr {$block_setup + $reserve}]

  set clocks [leaf_clocks $clock $corner]
  set excess [window_excess $clocks $low $high]
  set late [dict create]
  dict for {name leaf} [clock_tree_leaves $clock] {
    set times [dict get $clocks $name]
    set over [expr {[tcl::mathfunc::max {*}$times] - $high}]
    if {$over <= 0} continue
    set gate [leaf_gate [dict get $leaf driver]]
    if {$gate eq ""} continue
    if {![dict exists $late $gate] || [dict get $late $gate] < $over} {
      dict set late $gate $over
    }
  }
  puts $report ""
  puts $report [format "Gate sizing of %s at %s: %d gates above late leaves, window %.1f to %.1f ps, excess %.1f ps" \
    $clock $corner [dict size $late] $low $high $excess]
  puts $report [format "register spread %.1f ps, clock cell power %.3f mW, setup floor %.1f ps (block %.1f ps)" \
    $spread_before $power_before $floor $block_setup]

  set changed {}
  foreach entry [lsort -real -decreasing -index 1 [lmap {gate over} $late {list $gate $over}]] {
    lassign $entry gate over
    set original [[$gate getMaster] getName]
    set loads {}
    dict for {name leaf} [clock_tree_leaves $clock] {
      if {[leaf_gate [dict get $leaf driver]] eq $gate} {
        lappend loads {*}[dict get $leaf loads]
      }
    }
    set setup_before [gate_setup $gate $loads $corner]
    set best [list $original $excess $setup_before]
    foreach master $masters {
      if {$master eq $original} continue
      replace_cell [$gate getName] $master
      estimate_parasitics -placement
      set new_excess [window_excess [leaf_clocks $clock $corner] $low $high]
      set new_setup  [gate_setup $gate $loads $corner]
      set good [expr {$new_excess < [lindex $best 1] - 0.5
                      && ($new_setup >= $floor || $new_setup >= $setup_before)}]
      puts $report [format "  %-48s %-22s %s %-22s setup %6.1f -> %6.1f ps, excess %8.1f -> %8.1f ps%s" \
        [plain_name $gate] $original [expr {$good ? "->" : "xx"}] $master $setup_before $new_setup \
        $excess $new_excess [expr {$good ? "" : ", not better"}]]
      if {$good} {
        set best [list $master $new_excess $new_setup]
      }
    }
    replace_cell [$gate getName] [lindex $best 0]
    estimate_parasitics -placement
    if {[lindex $best 0] ne $original} {
      lappend changed [list $gate $original]
      set excess [lindex $best 1]
    }
  }

  set spread_after [register_spread $clock $corner]
  set power_after  [clock_cell_power $corner]
  set kept [expr {[llength $changed] > 0 && $spread_after < $spread_before - 0.5
                  && $power_after - $power_before <= $power_limit}]
  puts $report [format "%d gates changed: register spread %.1f -> %.1f ps, clock cell power %.3f -> %.3f mW: %s" \
    [llength $changed] $spread_before $spread_after $power_before $power_after \
    [expr {$kept ? "kept" : ([llength $changed] > 0 ? "taken back" : "nothing to keep")}]]
  if {!$kept} {
    foreach entry $changed {
      lassign $entry gate original
      replace_cell [$gate getName] $original
    }
    estimate_parasitics -placement
  }
  close $report
}

# ----------------------------------------------------------------------------
# Bank clock taps against the balanced tree
# ----------------------------------------------------------------------------

# Input pins on the ungated part of a tree, walked through buffers and
# inverters from the port, without the bank clock buffers and their nets.
proc ungated_tree_loads {port} {
  global block
  set loads {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock] || [regexp {^bank_(clock|delay)} [$inst getName]]} continue
      lappend loads $term
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# Brings each bank clock within the tolerance of the given lead ahead of the
# mean register clock of the balanced tree. A bank inside it keeps its tap.
# Another first tries the buffer sizes of the list on its present net. A
# bank clock that is still early then tries a delay buffer of each size of
# the second list in front of its buffer, on the same net, and the buffer
# sizes again; one that is still late, or still early, tries the ungated
# tree nets with a load within reach of the bank clock pin, ranked by the
# clock at that load plus the buffer's present offset, each timed with its
# wire, and the best net then tries every size. Moving a tap unloads one
# tree net and loads another, which moves the registers below both, so nets
# come last. A trial counts only if the bank clock pin's slew stays within
# the limit and the tree's register spread stays within the margin (ps) of
# its spread before the taps.
proc retap_bank_clocks {clock corner lead tolerance reach trials sizes delays slew_limit spread_margin bank_master report_path} {
  global block
  estimate_parasitics -placement
  set arrivals [lmap term [dict get [clock_sinks] $clock registers] {
    clock_arrival [term_pin $term] $clock $corner
  }]
  set register_mean [mean $arrivals]
  set target [expr {$register_mean - $lead}]
  set spread_limit [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] + $spread_margin}]
  set reach [database_units $reach]

  set report [open $report_path w]
  puts $report [format "Bank clock taps of %s at %s against the balanced tree: register mean %.1f ps, lead %.1f +- %.1f ps, target %.1f ps, register spread limit %.1f ps" \
    $clock $corner $register_mean $lead $tolerance $target $spread_limit]
  puts $report ""
  puts $report [format "%-28s %-28s %-20s %-20s %9s %9s %9s %6s %s" bank net buffer delay before arrival lead trials steps]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set term   [$inst findITerm clk]
    set buffer [net_driver [$term getNet]]
    if {$buffer eq "" || ![string match bank_clock* [$buffer getName]]} {
      error "bank [plain_name $inst] has no bank clock buffer"
    }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set before [clock_arrival [term_pin $term] $clock $corner]
    # State: tap net, buffer size, delay buffer master or "", arrival
    set best [list [[$buffer findITerm A] getNet] [[$buffer getMaster] getName] "" $before]
    set ::bank_trials 0
    set ::bank_log {}
    set steps {}

    if {abs($before - $target) > $tolerance} {
      lappend steps sizes
      set best [try_bank_sizes $best $buffer $term $sizes $clock $corner $target $slew_limit $spread_limit]
    }
    if {[lindex $best 3] < $target - $tolerance} {
      lappend steps delay
      set best [try_bank_delays $best $buffer $term $delays $clock $corner $target $slew_limit $spread_limit]
      if {[lindex $best 2] ne ""} {
        set best [try_bank_sizes $best $buffer $term $sizes $clock $corner $target $slew_limit $spread_limit]
      }
    }
    if {abs([lindex $best 3] - $target) > $tolerance} {
      lappend steps nets
      set best [try_bank_nets $best $buffer $term $x $y $reach $trials $clock $corner $target $slew_limit $spread_limit]
      set best [try_bank_sizes $best $buffer $term $sizes $clock $corner $target $slew_limit $spread_limit]
    }
    lassign $best net size delay arrival
    puts $report [format "%-28s %-28s %-20s %-20s %6.1f ps %6.1f ps %6.1f ps %6d %s" [plain_name $inst] [$net getName] \
      $size [expr {$delay eq "" ? "-" : $delay}] $before $arrival [expr {$register_mean - $arrival}] $::bank_trials \
      [expr {[llength $steps] ? [join $steps ,] : "kept"}]]
    foreach line $::bank_log {
      puts $report $line
    }
  }
  close $report
}

# Times a bank clock after a trial: its arrival, or "" where the slew or the
# register spread goes over its limit.
proc bank_trial {term clock corner slew_limit spread_limit label} {
  estimate_parasitics -placement
  incr ::bank_trials
  set slew    [leaf_slew [list $term]]
  set spread  [register_spread $clock $corner]
  set arrival [clock_arrival [term_pin $term] $clock $corner]
  set good [expr {$slew <= $slew_limit && $spread <= $spread_limit}]
  lappend ::bank_log [format "    %-40s arrival %6.1f ps, slew %5.1f ps, register spread %5.1f ps%s" \
    $label $arrival $slew $spread [expr {$good ? "" : ", over a limit"}]]
  expr {$good ? $arrival : ""}
}

# The delay buffer in front of a bank buffer, or "".
proc bank_delay_of {buffer} {
  set driver [net_driver [[$buffer findITerm A] getNet]]
  if {$driver ne "" && [string match bank_delay* [$driver getName]]} {
    return $driver
  }
  return ""
}

proc try_bank_sizes {best buffer term sizes clock corner target slew_limit spread_limit} {
  foreach size $sizes {
    if {$size eq [lindex $best 1]} continue
    replace_cell [$buffer getName] $size
    set arrival [bank_trial $term $clock $corner $slew_limit $spread_limit "size $size"]
    if {$arrival ne "" && abs($arrival - $target) < abs([lindex $best 3] - $target)} {
      lset best 1 $size
      lset best 3 $arrival
    }
  }
  replace_cell [$buffer getName] [lindex $best 1]
  estimate_parasitics -placement
  return $best
}

proc try_bank_delays {best buffer term delays clock corner target slew_limit spread_limit} {
  global block
  set box [$buffer getBBox]
  set delay [get_name [insert_buffer -buffer_cell [lindex $delays 0] -load_pins [term_pin [$buffer findITerm A]] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name bank_delay -net_name bank_delay]]
  set inst [$block findInst $delay]
  foreach master $delays {
    replace_cell $delay $master
    set arrival [bank_trial $term $clock $corner $slew_limit $spread_limit "delay $master"]
    if {$arrival ne "" && abs($arrival - $target) < abs([lindex $best 3] - $target)} {
      lset best 2 $master
      lset best 3 $arrival
    }
  }
  if {[lindex $best 2] eq ""} {
    remove_buffers $delay
  } else {
    replace_cell $delay [lindex $best 2]
  }
  estimate_parasitics -placement
  return $best
}

proc try_bank_nets {best buffer term x y reach trials clock corner target slew_limit spread_limit} {
  # The tap is the input of the delay buffer where there is one.
  set head [bank_delay_of $buffer]
  if {$head eq ""} {
    set head $buffer
  }
  set input   [$head findITerm A]
  set present [$input getNet]
  set nearest [dict create]
  foreach load [ungated_tree_loads $clock] {
    set load_box [[$load getInst] getBBox]
    set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x) \
                      + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y)}]
    if {$distance > $reach} continue
    set net [$load getNet]
    if {![dict exists $nearest $net] || $distance < [lindex [dict get $nearest $net] 1]} {
      dict set nearest $net [list [clock_arrival [term_pin $load] $clock $corner] $distance]
    }
  }
  set offset [expr {[lindex $best 3] - [clock_arrival [term_pin $input] $clock $corner]}]
  set ranked [lsort -real -index 0 [lmap {net value} $nearest {
    list [expr {abs([lindex $value 0] + $offset - $target)}] $net {*}$value
  }]]
  foreach candidate [lrange $ranked 0 [expr {$trials - 1}]] {
    set net [lindex $candidate 1]
    if {$net eq $present} continue
    $input disconnect
    $input connect $net
    set arrival [bank_trial $term $clock $corner $slew_limit $spread_limit "net [$net getName]"]
    if {$arrival ne "" && abs($arrival - $target) < abs([lindex $best 3] - $target)} {
      lset best 0 $net
      lset best 3 $arrival
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  estimate_parasitics -placement
  return $best
}

# Distance from a net's driver to a cell, as a Manhattan distance of their
# lower left corners, in database units.
proc net_reach {net inst} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set a [$driver getBBox]
  set b [$inst getBBox]
  expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}
}

# ----------------------------------------------------------------------------
# Bank clock leads on routed wires
# ----------------------------------------------------------------------------

# On the routed block, with its extracted wires annotated, gives each bank
# whose clock lies more than the tolerance from the lead the size of its
# buffer, and of its delay buffer where it has one, that brings it closest,
# under the same slew and register spread limits as the taps. Wires stay as
# they are for the trials; the cells that change are returned, so that the
# stage can place them again and route their nets anew.
proc trim_bank_leads {clock corner lead tolerance sizes delays slew_limit spread_margin bank_master report_path} {
  global block
  set arrivals [lmap term [dict get [clock_sinks] $clock registers] {
    clock_arrival [term_pin $term] $clock $corner
  }]
  set register_mean [mean $arrivals]
  set target [expr {$register_mean - $lead}]
  set spread_limit [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] + $spread_margin}]
  set report [open $report_path w]
  puts $report [format "Bank clock leads of %s at %s on the routed wires: register mean %.1f ps, lead %.1f +- %.1f ps, target %.1f ps, register spread limit %.1f ps" \
    $clock $corner $register_mean $lead $tolerance $target $spread_limit]
  puts $report ""
  puts $report [format "%-28s %-20s %-20s %9s %9s %9s %6s" bank buffer delay before arrival lead trials]
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set term   [$inst findITerm clk]
    set buffer [net_driver [$term getNet]]
    if {$buffer eq "" || ![string match bank_clock* [$buffer getName]]} {
      error "bank [plain_name $inst] has no bank clock buffer"
    }
    set delay  [bank_delay_of $buffer]
    set before [clock_arrival [term_pin $term] $clock $corner]
    set ::bank_trials 0
    set ::bank_log {}
    set buffer_master [[$buffer getMaster] getName]
    set delay_master  [expr {$delay eq "" ? "" : [[$delay getMaster] getName]}]
    set best [list $buffer_master $delay_master $before]
    if {abs($before - $target) > $tolerance} {
      foreach size $sizes {
        if {$size eq [lindex $best 0]} continue
        replace_cell [$buffer getName] $size
        set arrival [routed_bank_trial $term $clock $corner $slew_limit $spread_limit "size $size"]
        if {$arrival ne "" && abs($arrival - $target) < abs([lindex $best 2] - $target)} {
          lset best 0 $size
          lset best 2 $arrival
        }
      }
      replace_cell [$buffer getName] [lindex $best 0]
      if {$delay ne "" && abs([lindex $best 2] - $target) > $tolerance} {
        foreach master $delays {
          if {$master eq [lindex $best 1]} continue
          replace_cell [$delay getName] $master
          set arrival [routed_bank_trial $term $clock $corner $slew_limit $spread_limit "delay $master"]
          if {$arrival ne "" && abs($arrival - $target) < abs([lindex $best 2] - $target)} {
            lset best 1 $master
            lset best 2 $arrival
          }
        }
        replace_cell [$delay getName] [lindex $best 1]
      }
    }
    set arrival [clock_arrival [term_pin $term] $clock $corner]
    if {[[$buffer getMaster] getName] ne $buffer_master} {
      lappend changed $buffer
    }
    if {$delay ne "" && [[$delay getMaster] getName] ne $delay_master} {
      lappend changed $delay
    }
    puts $report [format "%-28s %-20s %-20s %6.1f ps %6.1f ps %6.1f ps %6d" [plain_name $inst] [lindex $best 0] \
      [expr {[lindex $best 1] eq "" ? "-" : [lindex $best 1]}] $before $arrival [expr {$register_mean - $arrival}] $::bank_trials]
    foreach line $::bank_log {
      puts $report $line
    }
  }
  close $report
  return $changed
}

proc routed_bank_trial {term clock corner slew_limit spread_limit label} {
  incr ::bank_trials
  set slew    [leaf_slew [list $term]]
  set spread  [register_spread $clock $corner]
  set arrival [clock_arrival [term_pin $term] $clock $corner]
  set good [expr {$slew <= $slew_limit && $spread <= $spread_limit}]
  lappend ::bank_log [format "    %-40s arrival %6.1f ps, slew %5.1f ps, register spread %5.1f ps%s" \
    $label $arrival $slew $spread [expr {$good ? "" : ", over a limit"}]]
  expr {$good ? $arrival : ""}
}
