# ============================================================================
# load.tcl
# Libraries, design and constraints of a layout stage
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Stages up to placement time the slow corner alone. Those that repair hold
# set timing_corners to {ss ff} before sourcing this file. The SRAM has only
# its typical view, which serves at both corners.
if {![info exists timing_corners]} {
  set timing_corners ss
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  set process [string toupper $corner]
  set scope [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $::env(VT_LIST) {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    foreach view [list \
      AO_${flavor}_${process}_nldm_211120.lib.gz \
      INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
      OA_${flavor}_${process}_nldm_211120.lib.gz \
      SIMPLE_${flavor}_${process}_nldm_211120.lib.gz \
      SEQ_${flavor}_${process}_nldm_220123.lib] {
      read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_$view
    }
  }
  read_liberty {*}$scope $platform/lib/NLDM/$::env(BANK_MASTER).lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc set_layers {} {
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
}

if {[info exists input_db]} {
  read_db $input_db
  set_layers
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# Timer settings of the layout tool beyond OpenROAD's commands, from the
# script that the make files name in LAYOUT_TIMING
if {[info exists ::env(LAYOUT_TIMING)]} {
  source $::env(LAYOUT_TIMING)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# Instance names as written in the netlist, without the escapes of the database
proc plain_name {object} {
  string map {\\[ [ \\] ]} [$object getName]
}

# Reads the constraints again behind the clock tree, once parasitics are
# known, so that port delays count from the mean register clock of this
# layout. A delay given with -add_delay would stand beside its new copy, so
# the port delays of the first reading go first. scan_enable stays free, as
# at placement, which gives the shift paths their hold repair.
proc read_constraints_again {} {
  set ::clock_tree_built 1
  foreach clock [all_clocks] {
    unset_input_delay  -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_enable]
}

# Gives a buffer to every input port whose net does not lead into exactly
# one buffer, and to every output port that is not alone on the net of a
# buffer. Setup repair may take out the buffer that buffer_ports placed, and
# the scan order after the tree ends each chain on a flop of its own choice.
# An input that nothing reads stays bare, and an output driven by a tie cell
# keeps the tie at its pin.
proc buffer_bare_ports {buffer_cell} {
  global block
  set inputs 0
  set outputs 0
  set master [[ord::get_db] findMaster $buffer_cell]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[get_clocks -quiet [$port getName]] ne ""} continue
    set terms [$net getITerms]

    # Inputs
    if {[$port getIoType] eq "INPUT"} {
      if {[llength $terms] == 0} continue
      if {[llength $terms] == 1 && [regexp {^BUF} [[[[lindex $terms 0] getInst] getMaster] getName]]} continue
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer
      incr inputs
      continue
    }

    # Outputs
    if {[$port getIoType] ne "OUTPUT" || [llength [$net getBTerms]] != 1} continue
    set drivers [lmap term $terms {
      if {![$term isOutputSignal]} continue
      set term
    }]
    if {[llength $drivers] != 1} continue
    set driver [[lindex $drivers 0] getInst]
    if {[regexp {^TIE} [[$driver getMaster] getName]]} continue
    if {[llength $terms] == 1 && [regexp {^BUF} [[$driver getMaster] getName]]} continue
    regsub -all {[^A-Za-z0-9]+} [$port getName] _ name
    set inst [odb::dbInst_create $block $master "port_buffer_[string trim $name _]"]
    set port_net [odb::dbNet_create $block "port_net_[string trim $name _]"]
    $port disconnect
    $port connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    set box [$port getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    incr outputs
  }
  puts "buffer_bare_ports: $inputs input and $outputs output ports given a buffer"
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc database_units {value} {
  expr {int(round($value * $::dbu))}
}
