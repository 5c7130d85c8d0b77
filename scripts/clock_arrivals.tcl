# ============================================================================
# clock_arrivals.tcl
# Register clock arrivals and tree leaves of a routed netlist
# ============================================================================

# Run as: sta -no_init -exit scripts/clock_arrivals.tcl with ARRIVAL_NETLIST,
# ARRIVAL_SPEF, ARRIVAL_SDC, ARRIVAL_OUT, PLATFORM_DIR, VT_LIST and
# BANK_MASTER set, ARRIVAL_CORNER (default FF) and, for the paths through
# hold buffers, ARRIVAL_ENDPOINTS and ARRIVAL_THROUGH (files of pin names).

# Outputs of a failed run are removed, so that none is taken for a result.
set outputs {clock_arrivals.tsv scan_checks.tsv hold_paths.tsv hold_path_points.tsv hold_paths_untimed.txt}

proc fail {message} {
  if {[info exists ::out]} {
    foreach name $::outputs {
      file delete $::out/$name
    }
  }
  puts "ARRIVALS FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
  return $path
}

proc pin_list {path} {
  set file [open [readable $path]]
  set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
  close $file
  if {[llength $names] == 0} {
    fail "$path names no pin"
  }
  set objects {}
  foreach name $names {
    if {[string first / $name] >= 0} {
      set object [get_pins -quiet $name]
    } else {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1} {
      fail "$path: $name is no pin of the design"
    }
    lappend objects $object
  }
  return $objects
}

set platform [setting PLATFORM_DIR]
set corner   [setting ARRIVAL_CORNER FF]
set out      [setting ARRIVAL_OUT]
file mkdir $out
foreach name $outputs {
  file delete $out/$name
}

# ----------------------------------------------------------------------------
# Libraries, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

# Liberty warns of timing groups on output pins of a few cells, which do not
# touch the paths measured here.
suppress_msg 1212

if {[catch {
  foreach vt [setting VT_LIST] {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    foreach view [list \
      AO_${flavor}_${corner}_nldm_211120.lib.gz \
      INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      OA_${flavor}_${corner}_nldm_211120.lib.gz \
      SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
      SEQ_${flavor}_${corner}_nldm_220123.lib] {
      read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_$view]
    }
  }
  read_liberty [readable $platform/lib/NLDM/[setting BANK_MASTER].lib]

  read_verilog [readable [setting ARRIVAL_NETLIST]]
  link_design spe
  read_spef [readable [setting ARRIVAL_SPEF]]

  set ::clock_tree_built 1
  read_sdc [readable [setting ARRIVAL_SDC]]
  set_propagated_clock [all_clocks]
} error]} {
  fail "design not loaded: $error"
}

# Every driven net with a load must carry extracted parasitics. Unused
# outputs, such as those of the spare cells, have none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "parasitic annotation report not understood: [string range $text 0 200]"
}
set missing {}
set listed 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    fail "parasitic annotation report names $name, which is no pin"
  }
  incr listed
  if {[llength $net] == 0} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] > 0} {
    lappend missing [get_full_name $net]
  }
}
if {$listed != $unannotated} {
  fail "parasitic annotation report lists $listed of $unannotated drivers"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded nets have no parasitics in [setting ARRIVAL_SPEF], first [lindex $missing 0]"
}
puts "parasitics: $unannotated unannotated drivers, none with a load"

# ----------------------------------------------------------------------------
# Clock tree leaf of each register
# ----------------------------------------------------------------------------

# The leaf is the nearest clock buffer above the highest clock gate, so that
# registers behind one gate and its gated-clock buffers share the leaf that
# drives the gate.
proc leaf_of {net} {
  global leaf_memo
  if {[info exists leaf_memo($net)]} {
    return $leaf_memo($net)
  }
  set start $net
  set leaf ""
  for {set level 0} {$level < 64} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] == 0} {
      set port [get_ports -quiet -of_objects [get_nets $net]]
      if {[llength $port] != 1} {
        fail "clock net $net has no driver"
      }
      if {$leaf eq ""} {
        set leaf [get_full_name $port]
      }
      set leaf_memo($start) $leaf
      return $leaf
    }
    set instance [get_cells -of_objects $driver]
    set name     [get_full_name $instance]
    set cell     [get_property $instance ref_name]
    if {[string match ICG* $cell]} {
      set leaf ""
      set net [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      if {$leaf eq ""} {
        set leaf $name
      }
      set net [get_full_name [get_nets -of_objects [get_pins $name/A]]]
    } else {
      fail "clock net $start passes $name ($cell), which is no buffer or clock gate"
    }
  }
  fail "clock net $start is deeper than 64 levels"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc picoseconds {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [format %.2f $value]
}

set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  fail "no register clock pin found"
}

set table [open $out/clock_arrivals.tsv w]
puts $table [join {register cell clock_pin early_ps late_ps leaf} "\t"]
set unclocked 0
foreach pin $pins {
  set instance [get_cells -of_objects $pin]
  set early [picoseconds [get_property $pin arrival_min_rise]]
  set late  [picoseconds [get_property $pin arrival_max_rise]]
  if {$early eq "" || $late eq ""} {
    incr unclocked
    set early -
    set late  -
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] \
    [get_property $pin lib_pin_name] $early $late [leaf_of $net]] "\t"]
}
close $table
puts "clock arrivals: [llength $pins] register clock pins at $corner, $unclocked without a clock arrival"

# ----------------------------------------------------------------------------
# Hold checks at the scan inputs
# ----------------------------------------------------------------------------

proc path_row {end} {
  list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [format %.3f [expr {[$end data_arrival_time] * 1e12}]] \
    [format %.3f [expr {[$end data_required_time] * 1e12}]] \
    [format %.3f [expr {[$end target_clk_delay] * 1e12}]] \
    [format %.3f [expr {[$end margin] * 1e12}]] \
    [format %.3f [get_property $end slack]]
}

set scan_inputs {}
foreach instance [all_registers -cells] {
  set pin [get_pins -quiet [get_full_name $instance]/SI]
  if {[llength $pin] == 1} {
    lappend scan_inputs $pin
  }
}
if {[llength $scan_inputs] == 0} {
  fail "no register has a scan input"
}
set ends [find_timing_paths -path_delay min -to $scan_inputs -group_path_count 1000000 -endpoint_path_count 1]
set table [open $out/scan_checks.tsv w]
puts $table [join {endpoint startpoint arrival_ps required_ps capture_clock_ps hold_time_ps slack_ps \
  hold_buffers hold_delay_ps} "\t"]
foreach end $ends {
  set count    0
  set delay    0.0
  set previous 0.0
  foreach point [get_property $end points] {
    set arrival [get_property $point arrival]
    if {[regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]]} {
      incr count
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  puts $table [join [concat [path_row $end] $count [format %.3f $delay]] "\t"]
}
close $table
puts "scan checks: [llength $ends] of [llength $scan_inputs] scan inputs timed"

# ----------------------------------------------------------------------------
# Paths through hold buffers
# ----------------------------------------------------------------------------

# The worst hold path to each endpoint among those through a hold buffer
# output, with every point.
if {![info exists ::env(ARRIVAL_ENDPOINTS)]} {
  exit 0
}
set endpoints [pin_list [setting ARRIVAL_ENDPOINTS]]
set through   [pin_list [setting ARRIVAL_THROUGH]]
set ends [find_timing_paths -path_delay min -through $through -to $endpoints \
  -group_path_count 1000000 -endpoint_path_count 1]

set points [open $out/hold_path_points.tsv w]
puts $points [join {endpoint pin cell arrival_ps} "\t"]
set rows {}
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  lappend rows [path_row $end]
  foreach point [get_property $end points] {
    set pin  [get_property $point pin]
    set cell port
    if {[string first / [get_full_name $pin]] >= 0} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    puts $points [join [list $endpoint [get_full_name $pin] $cell [format %.3f [get_property $point arrival]]] "\t"]
  }
}
close $points
set count [llength $ends]
if {$count == 0} {
  fail "no hold path runs through the hold buffers to the endpoints"
}

# Endpoints without such a path, for example behind a false path
set timed [lmap row $rows {lindex $row 0}]
set untimed [open $out/hold_paths_untimed.txt w]
foreach endpoint $endpoints {
  if {[get_full_name $endpoint] ni $timed} {
    puts $untimed [get_full_name $endpoint]
  }
}
close $untimed

# A path from an input port gets its input delay and the clock arrival that
# the delay counts from, read from its full report. Every report frees the
# path ends found before, so this runs after the loop above.
set summary [open $out/hold_paths.tsv w]
puts $summary [join {endpoint startpoint start_clock_ps input_delay_ps arrival_ps required_ps \
  capture_clock_ps hold_time_ps slack_ps} "\t"]
set pattern {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[^\n]*\n\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+input external delay}
foreach row $rows {
  lassign $row endpoint start
  set clock -
  set delay -
  set port [get_ports -quiet $start]
  if {[llength $port] == 1} {
    set sink [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
    with_output_to_variable text [list report_checks -path_delay min -from $port -through $through \
      -to $sink -format full_clock -digits 3]
    if {![regexp -line $pattern $text -> clock delay]} {
      fail "input external delay of $start not found in its report"
    }
  }
  puts $summary [join [linsert $row 2 $clock $delay] "\t"]
}
close $summary
puts "hold paths: $count of [llength $endpoints] endpoints timed through [llength $through] hold buffer outputs"
