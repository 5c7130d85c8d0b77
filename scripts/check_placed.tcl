# ============================================================================
# check_placed.tcl
# Constraint, macro and supply checks of a placed layout
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef

foreach vt {LVT RVT SLVT} {
  foreach view [list \
    AO_${vt}_SS_nldm_211120.lib.gz \
    INVBUF_${vt}_SS_nldm_220122.lib.gz \
    OA_${vt}_SS_nldm_211120.lib.gz \
    SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
read_liberty $platform/lib/NLDM/$::env(BANK_MASTER).lib

read_def $::env(CHECK_DEF)

# The make rule searches the log for constraints whose names match nothing.
# The timing checks below use the first mode, and the other modes are read
# at the end for their names alone.
set modes $::env(CHECK_SDC)
read_sdc [lindex $modes 0]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing endpoints
# ----------------------------------------------------------------------------

with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
}
puts $setup_report

# The synchronizer inputs of the asynchronous resets are listed as
# unconstrained because their ports carry no input delay, yet a set_max_delay
# bounds them. An endpoint passes where such a bound reaches it.
set unbounded 0
if {[regexp {unconstrained endpoints?\.\n((?:  \S+\n)+)} $setup_report -> names]} {
  foreach name $names {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    with_output_to_variable path_report {
      report_checks -to $endpoint -format end
    }
    if {![regexp {group path delay} $path_report]} {
      puts "unconstrained endpoint $name"
      incr unbounded
    }
  }
}
if {$unbounded > 0} {
  fail "$unbounded unconstrained endpoints"
}
if {[regexp {There (?:are|is) (\d+) unclocked register} $setup_report -> count]} {
  fail "$count unclocked registers"
}
if {[regexp {There (?:are|is) (\d+) combinational loop} $setup_report -> count]} {
  fail "$count combinational loops"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macro in the layout"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid at $x $y"
  }
  foreach other $macros {
    if {[$other getName] <= $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Standard cells on rows and sites, clear of each other and of the macros
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "supply net $name is missing"
  } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
    fail "net $name is not a special $type net"
  } elseif {[llength [$net getSWires]] == 0} {
    fail "supply net $name has no grid"
  }
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$floating < 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr floating
    }
  }
}
if {$floating > 0} {
  fail "$floating supply pins are unconnected"
}

# The grid must also reach every cell and macro pin by its shapes.
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name} message]} {
    fail "power grid of $name: $message"
  }
}

# ----------------------------------------------------------------------------
# Other modes
# ----------------------------------------------------------------------------

foreach mode [lrange $modes 1 end] {
  read_sdc $mode
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: passed"
