# ============================================================================
# floorplan.tcl
# Outline, bank row, pins and taps of spe
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set out_dir $build/floorplan
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------

# Synthesis drives every constant output through a buffer of its own from one
# tie cell. Each such port gets a tie cell of its own instead, and its net is
# held from buffering and repair. The scan outputs are left to the stitch.
set constant_ports 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [string match scan_out* [$port getName]]} continue
  set buffer ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set buffer [$term getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} continue
  set tie_net [[$buffer findITerm A] getNet]
  set tie ""
  foreach term [$tie_net getITerms] {
    if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
      set tie $term
    }
  }
  if {$tie eq ""} continue

  odb::dbInst_destroy $buffer
  set inst [odb::dbInst_create $block [[$tie getInst] getMaster] "constant_$constant_ports"]
  [$inst findITerm [[$tie getMTerm] getName]] connect $net
  $net setDoNotTouch 1
  incr constant_ports
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}
puts "floorplan: $constant_ports constant outputs tied at their pins"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach library [[ord::get_db] getLibs] {
  set found [$library findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set margin      $::env(CORE_MARGIN)
set aspect      $::env(DIE_ASPECT)
set core_target [expr {($cell_area + $bank_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# The die is aspect times as wide as it is high. With a margin m on every
# side the core height h solves a*h*h + 2m(a-1)*h = area.
set linear [expr {2.0 * $margin * ($aspect - 1)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_target)) / (2.0 * $aspect)}]
set area_rows   [expr {int(round($core_height / $row_height))}]

# The outline is frozen at the row count of the RTL freeze, so a smaller
# netlist leaves the die as it is and runs at a lower utilization.
set rows        $::env(CORE_ROWS)
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {$aspect * $die_height}]
set sites       [expr {int(floor(($die_width - 2 * $margin) / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_layers

# ----------------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------------

# Bank k is the east end of tile k, so that the channel west of it holds the
# bank's arbiter and the lane slices beside its pins. The south row is
# flipped (FS) to bring the read data pins to the north end and the address
# pins south. A second row stands north of it across a band of BANK_ROW_GAP,
# unflipped, so that both rows' read data pins face the band.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
    regexp {\[(\d+)\]} [plain_name $inst] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set tiles [llength $banks]
set bank_rows $::env(BANK_ROWS)
set row_tiles [expr {$tiles / $bank_rows}]
set tile_pitch [expr {$core_width / $row_tiles}]

set bank_master [[lindex $banks 0 1] getMaster]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# Flipped, a pin at height y in the LEF lands at bottom + height - y. A bottom
# edge on 1.08 + 2.16 n um puts every M4 pin centre on an M4 track and the
# edge on a row boundary. Unflipped, the pin lands at bottom + y, and a
# bottom edge on 2.16 n um does the same.
set bank_step   [expr {8 * $row_height}]
set bank_base   [expr {4 * $row_height}]
set rows_height [expr {$bank_rows * $bank_height + ($bank_rows - 1) * $::env(BANK_ROW_GAP)}]
set bank_target [expr {$core_bottom + ($core_height - $rows_height) / 2}]
set bank_bottom [expr {$bank_base + $bank_step * round(($bank_target - $bank_base) / $bank_step)}]
set row_bottoms [list $bank_bottom]
for {set row 1} {$row < $bank_rows} {incr row} {
  set target [expr {[lindex $row_bottoms end] + $bank_height + $::env(BANK_ROW_GAP)}]
  lappend row_bottoms [expr {$bank_step * round($target / $bank_step)}]
}

foreach entry $banks {
  lassign $entry index inst
  set row  [expr {$index / $row_tiles}]
  set east [expr {$core_left + ($index % $row_tiles + 1) * $tile_pitch}]
  set west [expr {round(($east - $bank_width) * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $west [lindex $row_bottoms $row]] \
    -orientation [expr {$row == 0 ? "MX" : "R0"}] -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_MASTER) -endcap_master $::env(TAP_MASTER) \
  -halo_width_x $::env(BANK_HALO_X) -halo_width_y $::env(BANK_HALO_Y)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set vertical_layer   [$tech findLayer $::env(PIN_LAYER_VERTICAL)]
set horizontal_layer [$tech findLayer $::env(PIN_LAYER_HORIZONTAL)]
set edge_tracks [dict create \
  south [lsort -integer [[$block findTrackGrid $vertical_layer] getGridX]] \
  north [lsort -integer [[$block findTrackGrid $vertical_layer] getGridX]] \
  west  [lsort -integer [[$block findTrackGrid $horizontal_layer] getGridY]] \
  east  [lsort -integer [[$block findTrackGrid $horizontal_layer] getGridY]]]
set used_tracks [dict create south {} north {} west {} east {}]

# Places a port on the free track nearest to a position along its edge,
# keeping one free track between pins and the core margin from the corners.
proc place_on_edge {port edge position} {
  global edge_tracks used_tracks margin die_width die_height
  set tracks [dict get $edge_tracks $edge]
  set used   [dict get $used_tracks $edge]
  set length [expr {$edge in {south north} ? $die_width : $die_height}]
  set low    [database_units $margin]
  set high   [database_units [expr {$length - $margin}]]
  set start  [lsearch -sorted -integer -bisect $tracks [database_units $position]]
  set start  [expr {max(0, $start)}]
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach index [list [expr {$start + $step}] [expr {$start - $step}]] {
      set track [lindex $tracks $index]
      if {$track eq "" || $track < $low || $track > $high} continue
      if {[dict exists $used $index] || [dict exists $used [expr {$index - 1}]] \
          || [dict exists $used [expr {$index + 1}]]} continue
      dict set used $index $port
      dict set used_tracks $edge $used
      set coordinate [microns $track]
      switch $edge {
        south { set location [list $coordinate 0] }
        north { set location [list $coordinate $die_height] }
        west  { set location [list 0 $coordinate] }
        east  { set location [list $die_width $coordinate] }
      }
      set layer [expr {$edge in {south north} ? $::env(PIN_LAYER_VERTICAL) : $::env(PIN_LAYER_HORIZONTAL)}]
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      return
    }
  }
  error "no free track for $port on the $edge edge"
}

proc place_along_edge {ports edge from to} {
  set count [llength $ports]
  set step  [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    place_on_edge $port $edge [expr {$from + ($index + 0.5) * $step}]
    incr index
  }
}

proc pin_height {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Weight port, lane k under tile k. Where tiles of several rows share a
# column, the column's width is divided among them, south row to the west.
set weight_width [expr {[llength [get_ports weight_data*]] / $tiles}]
set lane_span [expr {$tile_pitch / $bank_rows}]
for {set lane 0} {$lane < $tiles} {incr lane} {
  set bits {}
  for {set bit 0} {$bit < $weight_width} {incr bit} {
    lappend bits "weight_data\[[expr {$lane * $weight_width + $bit}]\]"
  }
  set west [expr {$core_left + $lane % $row_tiles * $tile_pitch + $lane / $row_tiles * $lane_span}]
  place_along_edge $bits south $west [expr {$west + $lane_span}]
}
set middle [expr {$die_width / 2}]
place_on_edge weight_valid south [expr {$middle - 0.1}]
place_on_edge weight_ready south [expr {$middle + 0.1}]

# Load port, each bit at the height of its write data pin. Bit b of all four
# slices goes to wd_in[b] of some bank.
set first_bank [lindex $banks 0 1]
set slice_count [expr {[llength [get_ports load_data*]] / 32}]
for {set bit 0} {$bit < 32} {incr bit} {
  set height [pin_height $first_bank "wd_in\[$bit\]"]
  for {set slice 0} {$slice < $slice_count} {incr slice} {
    place_on_edge "load_data\[[expr {32 * $slice + $bit}]\]" west \
      [expr {$height + ($slice - ($slice_count - 1) / 2.0) * 0.12}]
  }
}
set low_write [pin_height $first_bank "wd_in\[31\]"]
place_on_edge load_valid west [expr {$low_write - 0.6}]
place_on_edge load_ready west [expr {$low_write - 0.8}]

# Result port at the north-east corner
set results [concat result_valid result_ready [bus result_data 32]]
place_along_edge $results east [expr {$core_top - 0.29 * [llength $results]}] $core_top

# Clocks, resets, configuration and scan along the north edge
place_on_edge clk_core    north $middle
place_on_edge rst_core_n  north [expr {$middle + 0.5}]
place_on_edge scan_enable north [expr {$middle - 0.5}]

set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {($chain + 0.5) * $die_width / $chains}]
  place_on_edge "scan_in\[$chain\]"  north [expr {$centre - 0.25}]
  place_on_edge "scan_out\[$chain\]" north [expr {$centre + 0.25}]
}

set fabric [list hclk hresetn ahb_sel ahb_write ahb_ready ahb_readyout ahb_resp]
set fabric [concat $fabric [bus ahb_trans 2] [bus ahb_size 3] [bus ahb_addr 12]]
foreach write [bus ahb_wdata 32] read [bus ahb_rdata 32] {
  lappend fabric $write $read
}
place_along_edge $fabric north [expr {0.20 * $die_width}] [expr {0.45 * $die_width}]

# ----------------------------------------------------------------------------
# Checkpoint and report
# ----------------------------------------------------------------------------

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def

set report [open $out_dir/floorplan.rpt w]
puts $report [format "%-24s %10.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-24s %10d" rows $rows]
puts $report [format "%-24s %10d" rows_from_area $area_rows]
puts $report [format "%-24s %10.3f x %.3f um at (%.3f, %.3f)" core $core_width $core_height $core_left $core_bottom]
puts $report [format "%-24s %10.1f um2" cell_area $cell_area]
puts $report [format "%-24s %10.1f um2" bank_area $bank_area]
puts $report [format "%-24s %10.2f %%" utilization [expr {100.0 * ($cell_area + $bank_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %10.3f um" tile_pitch $tile_pitch]
foreach entry $banks {
  lassign $entry index inst
  set box [$inst getBBox]
  puts $report [format "%-24s %10.3f %10.3f %10.3f %10.3f %s" [plain_name $inst] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
}
dict for {edge used} $used_tracks {
  set spans [dict create]
  dict for {index port} $used {
    regsub {\[\d+\]$} $port {} group
    dict lappend spans $group [microns [lindex [dict get $edge_tracks $edge] $index]]
  }
  dict for {group places} $spans {
    puts $report [format "%-24s %-6s %4d from %9.3f to %9.3f um" $group $edge [llength $places] \
      [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
  }
}
close $report
