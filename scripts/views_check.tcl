# ============================================================================
# views_check.tcl
# Netlist and timing model figures for the view check
# ============================================================================

# Every figure is printed as a line "views_check KEY VALUE..." for
# check_views.py to read. VIEWS_CHECK_STEP selects the netlist, a model or
# the flat reference.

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

# Early and late arrival at an output port from the rising edge of a clock
proc clock_arrival {port clock} {
  set text [report_text {report_arrival [get_ports $port]}]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival at $port from $clock"
  }
  list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]
}

# Worst setup and hold slack
proc worst_slacks {} {
  foreach bound {max min} {
    set text [report_text "report_worst_slack -$bound -digits 3"]
    if {![regexp {worst slack\s+(?:m[a-z]+\s+)?(-?[0-9.]+)} $text -> slack]} {
      error "no worst $bound slack"
    }
    figure slack $bound $slack
  }
}

# Cell libraries of one corner and the bank
proc read_cells {process} {
  set platform $::env(PLATFORM_DIR)
  foreach vt $::env(VT_LIST) {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    foreach view [list \
      AO_${flavor}_${process}_nldm_211120.lib.gz \
      INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
      OA_${flavor}_${process}_nldm_211120.lib.gz \
      SIMPLE_${flavor}_${process}_nldm_211120.lib.gz \
      SEQ_${flavor}_${process}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
    }
  }
  read_liberty $platform/lib/NLDM/$::env(BANK_MASTER).lib
}

# ----------------------------------------------------------------------------
# Final netlist with the slow cells and the bank
# ----------------------------------------------------------------------------

if {$step eq "netlist"} {
  read_cells SS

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

# Clock ports with their periods, and the output ports to time
set clocks [dict create {*}$::env(VIEWS_CHECK_CLOCKS)]
set output_ports $::env(VIEWS_CHECK_OUTPUTS)

# ----------------------------------------------------------------------------
# Final netlist timed flat at one corner
# ----------------------------------------------------------------------------

if {$step eq "signoff"} {
  read_cells $::env(VIEWS_CHECK_CORNER)
  read_verilog $::env(VIEWS_CHECK_NETLIST)
  link_design $design
  read_spef $::env(VIEWS_CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_CHECK_SDC)
  worst_slacks
  figure done
  exit
}

if {$step eq "reference"} {
  read_cells $::env(VIEWS_CHECK_CORNER)
  read_verilog $::env(VIEWS_CHECK_NETLIST)
  link_design $design
  read_spef $::env(VIEWS_CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_CHECK_SDC)

  # Worst slack under the constraints that the model session read
  worst_slacks

  # Arrivals at the outputs under the conditions of the small top below
  set_input_transition $::env(VIEWS_CHECK_TRANSITION) [get_ports [dict keys $clocks]]
  foreach port $output_ports {
    set_load $::env(VIEWS_CHECK_LOAD) [get_ports $port]
    foreach pin [get_ports $port] {
      set name [get_full_name $pin]
      dict for {clock period} $clocks {
        if {![catch {clock_arrival $name $clock} arrival]} {
          figure arrival $name $clock {*}$arrival
        }
      }
    }
  }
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

# Arcs by role, the clocks of each output bit, and the checks of the inputs
# named in VIEWS_CHECK_INPUTS
set roles [dict create]
set output_clocks [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  set from [$arc_set from]
  set to [[$arc_set to] name]
  if {$from ne "NULL"} {
    set from [$from name]
  }
  dict incr roles $role
  if {$role eq "Reg Clk to Q" && [regsub {\[[0-9]+\]$} $to {}] in $output_ports} {
    dict lappend output_clocks $to $from
  }
  if {[regsub {\[[0-9]+\]$} $to {}] in $::env(VIEWS_CHECK_INPUTS)} {
    figure input_arc $to [string map {{ } _} $role] $from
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

# The block's clock pins and the registered outputs are brought out to ports
# of a top, so that the timer can time them. A bus keeps its index range.
set declarations {}
set output_clock [dict create]
foreach port $output_ports {
  set bits [lsort -dictionary [lmap bit [dict keys $output_clocks] {
    if {[regsub {\[[0-9]+\]$} $bit {}] ne $port} continue
    set bit
  }]]
  if {[llength $bits] == 0} {
    error "$port has no clock-to-output arc"
  }
  set indices [lmap bit $bits {regsub {^.*\[([0-9]+)\]$} $bit {\1}}]
  if {$bits eq [list $port]} {
    lappend declarations "  output $port;"
  } else {
    lappend declarations "  output \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $port;"
  }
  foreach bit $bits {
    set clock [lsort -unique [dict get $output_clocks $bit]]
    if {[llength $clock] != 1} {
      error "$bit has clock-to-output arcs from [llength $clock] clock pins"
    }
    if {![dict exists $clocks $clock]} {
      error "$bit is clocked by $clock, which the constraints do not define"
    }
    dict set output_clock $bit $clock
  }
}

set top_file $::env(VIEWS_CHECK_WORK)/[file rootname [file tail $::env(VIEWS_CHECK_MODEL)]]_top.v
set top [open $top_file w]
set pin_names [concat [dict keys $clocks] $output_ports]
puts $top "module ${design}_top ([join $pin_names {, }]);"
foreach clock [dict keys $clocks] {
  puts $top "  input $clock;"
}
puts $top [join $declarations \n]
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

# The models hold delays without the derates of their constraints, so the
# small top applies them as a top would.
lassign $::env(VIEWS_CHECK_DERATE) early late
set_timing_derate -early $early -cell_delay
set_timing_derate -late $late -cell_delay

set_input_transition $::env(VIEWS_CHECK_TRANSITION) [get_ports [dict keys $clocks]]
dict for {bit clock} $output_clock {
  set_load $::env(VIEWS_CHECK_LOAD) [get_ports $bit]
  set_output_delay 0 -clock $clock [get_ports $bit]
}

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

dict for {bit clock} $output_clock {
  figure clock_to_output $bit $clock {*}[clock_arrival $bit $clock]
}
figure done
