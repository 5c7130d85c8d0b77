# ============================================================================
# picture.tcl
# Pictures of a layout stage from its DEF
# ============================================================================

# The viewer reads this file a line at a time, so every command stays on one
# line. Its offscreen window has no size, so each picture names area and width.

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) { read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $::env(PLATFORM_DIR)/lef/$::env(BANK_MASTER).lef
read_def $::env(PICTURE_DEF)

set out $::env(PICTURE_OUT)
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / 1000.0} }]

# Whole stage, supply grid included
save_image -area $area -width 1600 $out.png

# Cells and macros without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1600 ${out}_cells.png

# Lane slices, one colour for each register group, also small for the README
set lane_pattern [string map {[%d] *} $::env(SLICE_LANE)]
set colour 0
foreach group $::env(SLICE_GROUPS) { select -type Inst -name "$lane_pattern.$group*" -highlight [expr {$colour % 8}]; incr colour }
gui::clear_selections
save_image -area $area -width 1600 ${out}_slices.png
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
save_image -area $area -width 640 ${out}_small.png
# Spare cell groups
gui::clear_highlights -1
select -type Inst -name "$::env(SPARE_PATTERN)" -highlight 1
gui::clear_selections
save_image -area $area -width 800 ${out}_spares.png
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::clear_highlights -1

# Placement density
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 1600 ${out}_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Routing congestion of a placed stage, from a global route of its own
if {$::env(PICTURE_ROUTE)} { set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) }
if {$::env(PICTURE_ROUTE)} { set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT) }
if {$::env(PICTURE_ROUTE)} { global_route -allow_congestion }
if {$::env(PICTURE_ROUTE)} { gui::set_display_controls "Nets/*" visible false }
if {$::env(PICTURE_ROUTE)} { gui::set_display_controls "Heat Maps/Routing Congestion" visible true }
if {$::env(PICTURE_ROUTE)} { save_image -area $area -width 1600 ${out}_congestion.png }
if {$::env(PICTURE_ROUTE)} { save_image -area $area -width 800 ${out}_congestion_small.png }

exit
