# ============================================================================
# views_check.tcl
# Netlist and timing model figures for the view check
# ============================================================================

# Every figure is printed as a line "views_check KEY VALUE..." for
# check_views.py to read. VIEWS_CHECK_STEP selects the netlist or a model.

set step   $::env(VIEWS_CHECK_STEP)
set design $::env(DESIGN)

proc figure {args} {
  puts "views_check [join $args { }]"
}

# Output of a report command as text, with its errors passed on
proc report_text {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  return $text
}

# ----------------------------------------------------------------------------
# Final netlist with the slow cells and the bank
# ----------------------------------------------------------------------------

if {$step eq "netlist"} {
  set platform $::env(PLATFORM_DIR)
  foreach vt $::env(VT_LIST) {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    foreach view [list \
      AO_${flavor}_SS_nldm_211120.lib.gz \
      INVBUF_${flavor}_SS_nldm_220122.lib.gz \
      OA_${flavor}_SS_nldm_211120.lib.gz \
      SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
      SEQ_${flavor}_SS_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
    }
  }
  read_liberty $platform/lib/NLDM/$::env(BANK_MASTER).lib

  # The linker turns an unknown cell into an empty black box and only warns,
  # so every instance is looked up in the libraries below.
  read_verilog $::env(VIEWS_CHECK_NETLIST)
  link_design $design

  set instances 0
  set listing [open $::env(VIEWS_CHECK_WORK)/netlist_instances.txt w]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr instances
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    puts $listing "$name $master"
    if {[get_property $cell liberty_cell] eq "NULL"} {
      figure missing $name $master
    }
    if {[string match spare_* $name]} {
      figure spare $name $master
    }
  }
  close $listing
  figure instances $instances
  figure ports [llength [get_ports *]]
  figure done
  exit
}

# ----------------------------------------------------------------------------
# Timing model arcs and pins
# ----------------------------------------------------------------------------

read_liberty $::env(VIEWS_CHECK_MODEL)
set cell [get_lib_cells */$design]
if {[llength $cell] != 1} {
  error "the model holds no single cell $design"
}

set roles [dict create]
set output_clocks {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  dict incr roles $role
  if {$role eq "Reg Clk to Q" && [[$arc_set to] name] eq $::env(VIEWS_CHECK_OUTPUT)} {
    lappend output_clocks [[$arc_set from] name]
  }
}
dict for {role count} $roles {
  figure arcs [string map {{ } _} $role] $count
}

set pins 0
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      $members next
      incr pins
    }
    $members finish
  } else {
    incr pins
  }
}
$ports finish
figure pins $pins

# ----------------------------------------------------------------------------
# Block inside a small top
# ----------------------------------------------------------------------------

# The block's clock pins and the registered output are brought out to ports
# of a top, so that the timer can time them.
set output $::env(VIEWS_CHECK_OUTPUT)
set output_clock [lsort -unique $output_clocks]
if {[llength $output_clock] != 1} {
  error "$output has clock-to-output arcs from [llength $output_clock] clock pins"
}
set clocks [dict create {*}$::env(VIEWS_CHECK_CLOCKS)]
if {![dict exists $clocks $output_clock]} {
  error "$output is clocked by $output_clock, which the constraints do not define"
}

set top_file $::env(VIEWS_CHECK_WORK)/${design}_top.v
set top [open $top_file w]
set pin_names [concat [dict keys $clocks] $output]
puts $top "module ${design}_top ([join $pin_names {, }]);"
foreach clock [dict keys $clocks] {
  puts $top "  input $clock;"
}
puts $top "  output $output;"
set connections [lmap name $pin_names {format ".%s(%s)" $name $name}]
puts $top "  $design u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top

read_verilog $top_file
link_design ${design}_top

# Clock latency inside the block is held in its clock-tree arcs, which the
# timer adds only to a propagated clock.
dict for {clock period} $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_input_transition $::env(VIEWS_CHECK_TRANSITION) [get_ports [dict keys $clocks]]
set_load $::env(VIEWS_CHECK_LOAD) [get_ports $output]
set_output_delay 0 -clock $output_clock [get_ports $output]

# ----------------------------------------------------------------------------
# Minimum period and clock to output
# ----------------------------------------------------------------------------

dict for {clock period} $clocks {
  set pin [get_pins u_block/$clock]
  set text [report_text {report_edges -from $pin -to $pin}]
  set role ""
  set minimum {}
  foreach line [split $text \n] {
    if {[regexp {^\S+ -> \S+ (.+)$} $line -> role]} continue
    if {$role eq "period" && [regexp {:(-?[0-9.]+)\s*$} $line -> late]} {
      lappend minimum $late
    }
  }
  if {[llength $minimum] == 0} {
    error "no minimum period arc on $clock"
  }
  figure min_period $clock [tcl::mathfunc::max {*}$minimum] $period
}

set text [report_text {report_arrival [get_ports $output]}]
if {![regexp "\\($output_clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
  error "no arrival at $output from $output_clock"
}
figure clock_to_output $output $output_clock \
  [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]
figure done
