# ============================================================================
# scan_order.tcl
# Scan chains stitched again by clock tree leaf
# ============================================================================

# Sourced by the clock tree stage once the trees are built and before repair.
# The chains of the first stitch follow location alone and cross leaves at
# most hops, where the derates open a hold window that only buffers close.
# Each chain keeps its ports, its clock and its length, and takes its flops
# leaf by leaf, in order of place within a leaf.

proc scan_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock port at the root of a leaf net, through buffers, inverters and gates
proc leaf_clock {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# First scan flop reached from a net through buffers
proc first_flop {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc hop_length {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Chains, flops and leaves
# ----------------------------------------------------------------------------

set chain_count $::env(SCAN_CHAINS)
set chain_clock [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flop [first_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$flop eq ""} {
    error "scan_in\[$chain\] reaches no scan flop"
  }
  dict set chain_clock $chain [leaf_clock [[$flop findITerm CLK] getNet]]
}

# Flops by clock and leaf, each entry {inst x y}
set leaf_flops [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set clock [leaf_clock $leaf]
  if {$clock eq ""} {
    error "no clock port found for [plain_name $inst]"
  }
  dict lappend leaf_flops [list $clock [$leaf getName]] [list $inst {*}[scan_centre $inst]]
  lappend scan_flops $inst
}
set leaves [dict create]
dict for {key flops} $leaf_flops {
  dict set leaves {*}$key $flops
}

# ----------------------------------------------------------------------------
# Old stitch
# ----------------------------------------------------------------------------

# Every scan input and scan output port is taken off its net, and buffers
# left without a load on those nets go. Placement repair may have buffered a
# hop or a port, and such a buffer served the old order alone.
set dropped {}
foreach inst $scan_flops {
  set term [$inst findITerm SI]
  set net [$term getNet]
  if {$net ne "NULL"} {
    $term disconnect
    lappend dropped [$net getName]
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    lappend dropped [$net getName]
  }
}

set removed 0
while {[llength $dropped] > 0} {
  set dropped [lassign $dropped name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]] > 0} continue
  set loads [lmap term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set term
  }]
  if {[llength $loads] > 0} continue
  set driver [scan_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$input ne "NULL"} {
      lappend dropped [$input getName]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan_order: [llength $scan_flops] flops unstitched, $removed buffers of the old order removed"

# ----------------------------------------------------------------------------
# Order of leaves and of flops within a leaf
# ----------------------------------------------------------------------------

# Leaves are ordered by a nearest-neighbour path over their centres, started
# at the leaf furthest west and shortened by reversing stretches (2-opt).
proc leaf_path {centres} {
  set count [llength $centres]
  set start 0
  for {set index 1} {$index < $count} {incr index} {
    if {[lindex $centres $index 0] < [lindex $centres $start 0]} {
      set start $index
    }
  }
  set path [list $start]
  set left [lsearch -all -inline -not -exact [lsearch -all [lrepeat $count x] x] $start]
  while {[llength $left] > 0} {
    set here [lindex $centres [lindex $path end]]
    set best 0
    set best_length inf
    for {set index 0} {$index < [llength $left]} {incr index} {
      set length [hop_length $here [lindex $centres [lindex $left $index]]]
      if {$length < $best_length} {
        set best $index
        set best_length $length
      }
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }

  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set a [lindex $centres [lindex $path $i]]
        set b [lindex $centres [lindex $path [expr {$i + 1}]]]
        set c [lindex $centres [lindex $path $j]]
        set before [hop_length $a $b]
        set after  [hop_length $a $c]
        if {$j + 1 < $count} {
          set d [lindex $centres [lindex $path [expr {$j + 1}]]]
          set before [expr {$before + [hop_length $c $d]}]
          set after  [expr {$after + [hop_length $b $d]}]
        }
        if {$after < $before} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
            [lrange $path [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# Flops of a leaf by nearest neighbour from the point where the chain enters
proc leaf_order {flops entry} {
  set order {}
  set here $entry
  while {[llength $flops] > 0} {
    set best 0
    set best_length inf
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set length [hop_length $here [lrange [lindex $flops $index] 1 2]]
      if {$length < $best_length} {
        set best $index
        set best_length $length
      }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set here [lrange $flop 1 2]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, nor on a flop
# that drives a port, so the nearest fit flop before such an end moves last.
proc unfit_end {flop} {
  set inst [lindex $flop 0]
  if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [plain_name $inst]]} {
    return 1
  }
  set net [[$inst findITerm QN] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $out_dir/scan_order.rpt w]
puts $report [format "%-6s %-10s %7s %7s %9s %10s" chain clock flops leaves crossings wire_um]
set total_crossings 0
set total_hops 0
dict for {clock by_leaf} $leaves {
  set names   [dict keys $by_leaf]
  set centres [lmap name $names {
    set flops [dict get $by_leaf $name]
    list [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / double([llength $flops])}] \
         [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / double([llength $flops])}]
  }]
  set sequence {}
  set entry [lindex $centres [lindex [leaf_path $centres] 0]]
  foreach index [leaf_path $centres] {
    set name [lindex $names $index]
    foreach flop [leaf_order [dict get $by_leaf $name] $entry] {
      lappend sequence [list {*}$flop $name]
      set entry [lrange $flop 1 2]
    }
  }

  # The clock's chains take equal stretches of the sequence, and the
  # stretches go to the chains' port pairs from west to east.
  set chains [lsort -integer [dict keys [dict filter $chain_clock value $clock]]]
  set chains [lsort -real -index 1 [lmap chain $chains {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    list $chain [expr {([$box xMin] + [$box xMax]) / 2}]
  }]]
  set count [llength $chains]
  if {$count == 0} {
    error "no scan chain starts on a flop of $clock"
  }
  set stretches {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $sequence] / $count}]
    set last  [expr {($part + 1) * [llength $sequence] / $count - 1}]
    set members [lrange $sequence $first $last]
    set mean [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / double([llength $members])}]
    lappend stretches [list $mean $members]
  }
  set stretches [lsort -real -index 0 $stretches]

  for {set part 0} {$part < $count} {incr part} {
    set chain   [lindex $chains $part 0]
    set members [lindex $stretches $part 1]
    if {[unfit_end [lindex $members end]]} {
      set index [expr {[llength $members] - 2}]
      while {$index > 0 && [unfit_end [lindex $members $index]]} {
        incr index -1
      }
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set wire 0.0
    set crossings 0
    set previous ""
    foreach flop $members {
      lassign $flop inst x y leaf
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      if {$previous ne ""} {
        set wire [expr {$wire + [hop_length [list $x $y] [lrange $previous 0 1]]}]
        if {$leaf ne [lindex $previous 2]} {
          incr crossings
        }
      }
      set previous [list $x $y $leaf]
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $net
    set chain_leaves [llength [lsort -unique [lmap flop $members {lindex $flop 3}]]]
    incr total_crossings $crossings
    incr total_hops [expr {[llength $members] - 1}]
    puts $report [format "%-6d %-10s %7d %7d %9d %10.1f" $chain $clock [llength $members] $chain_leaves \
      $crossings [microns $wire]]
  }
}
puts $report [format "hops %d, of which %d cross from one leaf to another" $total_hops $total_crossings]
close $report
puts "scan_order: $total_hops hops, $total_crossings across leaves"
