# ============================================================================
# spare_cells.tcl
# Spare cell groups placed beside their units
# ============================================================================

set input_db $::env(BUILD_DIR)/scan/scan_stitch.odb
source [file join [file dirname [info script]] load.tcl]
set out_dir $build/scan

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# One group a tile and one for each unit group that SPARE_UNIT_GROUPS names.
# A group is anchored on the register of its units nearest to its target
# point, so that it lands in their own rows and never on a bank. A tile's
# target is the south-west corner of its bank, where the address and control
# pins meet the arbiter's multiplexer and the lane control below. The pointer
# registers of the arbiters drift toward the die centre, so the registers
# alone would not find the tile. Another group's target is the mean of its
# units' centroids.
proc unit_points {unit} {
  set points {}
  foreach inst [$::block getInsts] {
    if {[string first "$unit." [plain_name $inst]] == 0} {
      lappend points [$inst getLocation]
    }
  }
  if {[llength $points] == 0} {
    error "no instance found below $unit"
  }
  return $points
}

proc nearest {points target_x target_y} {
  set best ""
  set best_distance inf
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $target_x) + abs([lindex $point 1] - $target_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\[([0-9]+)\]\.} [plain_name $inst] -> lane] && $lane >= $lanes} {
    set lanes [expr {$lane + 1}]
  }
}

set groups [dict create]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set units {}
  set points {}
  foreach pattern $::env(SPARE_TILE_UNITS) {
    set unit [format $pattern $lane]
    lappend units $unit
    set points [concat $points [unit_points $unit]]
  }
  set bank [$block findInst [format $::env(SPARE_TILE_BANK) $lane]]
  if {$bank eq "NULL"} {
    error "no bank [format $::env(SPARE_TILE_BANK) $lane]"
  }
  set box [$bank getBBox]
  dict set groups tile$lane [list $units [nearest $points [$box xMin] [$box yMin]]]
}

foreach entry $::env(SPARE_UNIT_GROUPS) {
  lassign [split $entry :] name units
  set units [split $units ,]
  set points {}
  set sum_x 0
  set sum_y 0
  foreach unit $units {
    set unit_points [unit_points $unit]
    set points [concat $points $unit_points]
    set unit_x 0
    set unit_y 0
    foreach point $unit_points {
      incr unit_x [lindex $point 0]
      incr unit_y [lindex $point 1]
    }
    incr sum_x [expr {$unit_x / [llength $unit_points]}]
    incr sum_y [expr {$unit_y / [llength $unit_points]}]
  }
  set target_x [expr {$sum_x / [llength $units]}]
  set target_y [expr {$sum_y / [llength $units]}]
  dict set groups $name [list $units [nearest $points $target_x $target_y]]
}

set clocks [dict create]
foreach entry $::env(SPARE_FLOP_CLOCKS) {
  lassign [split $entry :] name ports
  dict set clocks $name [split $ports ,]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set flavor $::env(SPARE_FLAVOR)
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)_ASAP7_75t_$flavor]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set column_pitch [expr {round(1.08 * $dbu)}]
set columns 8

set report [open $out_dir/spare_cells.rpt w]
puts $report [format "%-10s %6s %6s %10s %10s  %s" group cells flops x_um y_um units]
set total 0
set held {}

dict for {group entry} $groups {
  lassign $entry units anchor
  lassign $anchor anchor_x anchor_y
  set flop_clocks [expr {[dict exists $clocks $group] ? [dict get $clocks $group] : $::env(SPARE_DEFAULT_CLOCK)}]

  set cells {}
  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] kind count
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $index]
    }
  }

  # Inputs tied low, a tie cell for every SPARE_TIE_FANOUT pins
  set tie_net ""
  set tie_loads 0
  set tie_count 0
  set slot 0
  set flops 0
  foreach cell $cells {
    lassign $cell kind index
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
      error "no cell ${kind}_ASAP7_75t_$flavor"
    }
    set name [string tolower "spare_${group}_${kind}_$index"]
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {$anchor_x + ($slot % $columns - $columns / 2) * $column_pitch}]
    set y [expr {$anchor_y + ($slot / $columns - 1) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr slot

    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getSigType] eq "CLOCK"} {
        set port [lindex $flop_clocks [expr {$flops % [llength $flop_clocks]}]]
        $term connect [[$block findBTerm $port] getNet]
        continue
      }
      if {$tie_net eq "" || $tie_loads == $::env(SPARE_TIE_FANOUT)} {
        set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$tie_count"]
        $tie setLocation [expr {$anchor_x + ($columns / 2) * $column_pitch}] \
          [expr {$anchor_y + ($tie_count - 1) * $row_height}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "spare_${group}_low_$tie_count"]
        [$tie findITerm L] connect $tie_net
        lappend held $tie $tie_net
        set tie_loads 0
        incr tie_count
      }
      $term connect $tie_net
      incr tie_loads
    }

    # Repair may neither remove nor resize a spare. The clock tree stage
    # frees the flops while it builds the tree.
    if {[string match DFF* $kind]} {
      incr flops
    }
    lappend held $inst
  }

  puts $report [format "%-10s %6d %6d %10.2f %10.2f  %s" $group [llength $cells] $flops \
    [microns $anchor_x] [microns $anchor_y] [join $units {, }]]
  incr total [llength $cells]
}

puts $report "total $total spare cells"
close $report
global_connect

foreach object $held {
  $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $out_dir/spare_cells.odb
write_def $out_dir/spare_cells.def
