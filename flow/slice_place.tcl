# ============================================================================
# slice_place.tcl
# Bit-sliced lane datapath registers beside the bank read pins
# ============================================================================

set input_db $::env(BUILD_DIR)/scan/scan_swap.odb
source [file join [file dirname [info script]] load.tcl]
set out_dir $build/scan

# ----------------------------------------------------------------------------
# Banks and read pins
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
    regexp {\[(\d+)\]} [plain_name $inst] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]

set read_bits 0
foreach term [[[lindex $banks 0 1] getMaster] getMTerms] {
  if {[regexp {^rd_out\[(\d+)\]$} [$term getName] -> bit]} {
    set read_bits [expr {max($read_bits, $bit + 1)}]
  }
}

set core [$block getCoreArea]
set halo [database_units $::env(BANK_HALO_X)]

# Lane k sits in the channel west of bank k, between the halos of bank k
# and the bank west of it in the same row.
set channels [dict create]
set pin_heights [dict create]
set previous_east [dict create]
foreach entry $banks {
  lassign $entry index inst
  set box [$inst getBBox]
  set row [$box yMin]
  set west_limit [expr {[dict exists $previous_east $row] ? [dict get $previous_east $row] + $halo : [$core xMin]}]
  dict set channels $index [list $west_limit [expr {[$box xMin] - $halo}]]
  dict set previous_east $row [$box xMax]
  for {set bit 0} {$bit < $read_bits} {incr bit} {
    set pin [[$inst findITerm "rd_out\[$bit\]"] getBBox]
    dict set pin_heights $index $bit [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
}

# ----------------------------------------------------------------------------
# Lane registers
# ----------------------------------------------------------------------------

# Registers of a group are found by name below each lane's datapath, with
# the bit index that the netlist keeps.
set groups $::env(SLICE_GROUPS)
set registers [dict create]
set widths [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![regexp {^(.*)\.(\w+)\[(\d+)\]} $name -> prefix group bit]} continue
  if {$group ni $groups} continue
  foreach entry $banks {
    set lane [lindex $entry 0]
    if {$prefix eq [format $::env(SLICE_LANE) $lane]} {
      dict lappend registers $lane [list $group $bit $inst]
      set key "$lane $group"
      if {![dict exists $widths $key] || [dict get $widths $key] <= $bit} {
        dict set widths $key [expr {$bit + 1}]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Rows of each channel
# ----------------------------------------------------------------------------

# Rows that cross a channel, clipped to it, leaving out slivers too short to
# hold a register
proc channel_rows {west east} {
  global block
  set rows {}
  set shortest [database_units 2.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low  [expr {max($west, [$box xMin])}]
    set high [expr {min($east, [$box xMax])}]
    if {$high - $low < $shortest} continue
    lappend rows [list [$box yMin] $low $high $row]
  }
  return [lsort -integer -index 0 $rows]
}

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc overlaps {intervals low high} {
  foreach interval $intervals {
    lassign $interval start end
    if {$low < $end && $high > $start} {
      return 1
    }
  }
  return 0
}

# Nearest free site to a target x in one row, on the row's site grid
proc free_site {row_entry width target} {
  global occupied
  lassign $row_entry y low high row
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set intervals [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  set first [expr {$origin + $site * int(ceil(($low - $origin) / double($site)))}]
  set last  [expr {$high - $width}]
  set start [expr {$origin + $site * int(round(($target - $origin) / double($site)))}]
  set start [expr {min(max($start, $first), $last)}]
  for {set step 0} {$step * $site <= $high - $low} {incr step} {
    foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
      if {$x < $first || $x > $last} continue
      if {![overlaps $intervals $x [expr {$x + $width}]]} {
        return $x
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each register is a column of slices, capture next to the pins and the
# accumulator furthest west. Bit b of a register of width w lines up with read
# pin floor(b * 32 / w), so the four products stay level with their elements.
# A slice goes to the nearest free site of its row, or of the next rows, while
# each row keeps a share free for the logic between the columns.
set sites [open $out_dir/slice_sites.tsv w]
puts $sites [join {instance lane group bit pin x_um y_um pin_y_um} "\t"]
set report [open $out_dir/slice_place.rpt w]
set row_fill $::env(SLICE_ROW_FILL)

foreach entry $banks {
  set lane [lindex $entry 0]
  if {![dict exists $registers $lane]} continue
  lassign [dict get $channels $lane] west east
  set rows [channel_rows $west $east]
  set used [dict create]

  set total 0
  foreach group $groups {
    incr total [dict get $widths "$lane $group"]
  }
  set column_east $east
  set column_of [dict create]
  foreach group $groups {
    set share [expr {($east - $west) * [dict get $widths "$lane $group"] / double($total)}]
    dict set column_of $group [expr {$column_east - $share / 2}]
    set column_east [expr {$column_east - $share}]
  }

  set placed 0
  set missed 0
  foreach group $groups {
    foreach item [lsort -integer -index 1 [lsearch -all -inline -index 0 [dict get $registers $lane] $group]] {
      lassign $item group bit inst
      set width [dict get $widths "$lane $group"]
      set pin [expr {$bit * $read_bits / $width}]
      set target_y [dict get $pin_heights $lane $pin]
      set cell_width [[$inst getMaster] getWidth]
      set target_x [expr {int([dict get $column_of $group] - $cell_width / 2)}]
      set height [[$inst getMaster] getHeight]

      set choices [lsort -real -index 0 [lmap row $rows {
        list [expr {abs([lindex $row 0] + $height / 2.0 - $target_y)}] $row
      }]]
      set location ""
      foreach choice $choices {
        set row [lindex $choice 1]
        set y [lindex $row 0]
        set limit [expr {$row_fill * ([lindex $row 2] - [lindex $row 1])}]
        set filled [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
        if {$filled + $cell_width > $limit} continue
        set x [free_site $row $cell_width $target_x]
        if {$x ne ""} {
          set location [list $x $y [[lindex $row 3] getOrient]]
          break
        }
      }
      if {$location eq ""} {
        incr missed
        continue
      }
      lassign $location x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr {$x + $cell_width}]]
      dict incr used $y $cell_width
      incr placed
      puts $sites [join [list [plain_name $inst] $lane $group $bit $pin \
        [format %.3f [microns $x]] [format %.3f [microns $y]] [format %.3f [microns $target_y]]] "\t"]
    }
  }
  puts $report [format "lane %d  channel %.3f to %.3f um  placed %d  missed %d" \
    $lane [microns $west] [microns $east] $placed $missed]
}
close $sites
close $report

write_db  $out_dir/slice_place.odb
write_def $out_dir/slice_place.def
