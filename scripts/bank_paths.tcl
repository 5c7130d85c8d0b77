# ============================================================================
# bank_paths.tcl
# Worst slack of each bank's path classes at one corner and mode
# ============================================================================

# Run once for each corner and mode, as:
#   openroad -no_init -exit scripts/bank_paths.tcl
# with BANK_DEF (the final layout), BANK_SPEF (its parasitics at the
# corner), BANK_CORNER (SS or FF), BANK_MODE (a name for the table),
# BANK_TABLE (the file to write), PLATFORM_DIR, VT_LIST, BANK_MASTER and
# SDC_FILE set. Each bank's paths fall in three classes:
#   read        from the bank's clock through its rd_out pins
#   address     into its addr_in, ce_in and we_in pins
#   write data  into its wd_in pins
# and each class's worst setup and hold slack is written as a row
# 'mode corner bank class check slack_ps endpoint startpoint'. A bank
# input's hold slack holds the bank's own hold requirement from its Liberty.
# A class without a timed path is an error.

set platform $::env(PLATFORM_DIR)
set corner   $::env(BANK_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef

foreach vt $::env(VT_LIST) {
  set flavor [dict get {L LVT R RVT SL SLVT} $vt]
  foreach view [list \
    AO_${flavor}_${corner}_nldm_211120.lib.gz \
    INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
    OA_${flavor}_${corner}_nldm_211120.lib.gz \
    SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
    SEQ_${flavor}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
read_liberty $platform/lib/NLDM/$::env(BANK_MASTER).lib
read_def $::env(BANK_DEF)
read_spef $::env(BANK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] == 0} {
  error "no $::env(BANK_MASTER) in $::env(BANK_DEF)"
}

set out [open $::env(BANK_TABLE) w]
set missing {}
foreach bank [lsort -dictionary $banks] {
  if {![regexp {gen_bank\\?\[(\d+)\\?\]} $bank -> index]} {
    error "bank $bank: no index in its name"
  }
  set inputs [concat [get_pins "$bank/addr_in*"] [get_pins "$bank/ce_in"] [get_pins "$bank/we_in"]]
  set classes [list \
    read         [list -through [get_pins "$bank/rd_out*"]] \
    address      [list -to $inputs] \
    {write data} [list -to [get_pins "$bank/wd_in*"]]]
  foreach {class ends} $classes {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay {*}$ends -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        lappend missing "$bank $class $check"
        continue
      }
      set path [lindex $paths 0]
      puts $out [join [list $::env(BANK_MODE) $corner $index $class $check \
        [format %.2f [expr {[get_property $path slack] * 1.0}]] \
        [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]] \t]
    }
  }
}
close $out
if {[llength $missing] > 0} {
  puts "bank paths: no timed path for [join $missing {, }]"
  exit 1
}
puts "bank paths $::env(BANK_MODE) $corner: written to $::env(BANK_TABLE)"
