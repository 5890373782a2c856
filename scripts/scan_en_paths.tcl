# ------------------------------------------------------------------
# scan_en_paths.tcl  scan_en paths of the shift mode, one corner
# ------------------------------------------------------------------

# Usage: make scan_en_paths (one session a corner, CORNERS holding one
# name). Reads the final database, the extraction that sign-off judged at
# that corner (SCAN_EN_SPEF) and the shift mode's constraints as sign-off
# reads them, and reports the worst setup and hold paths from scan_en and
# the number of SE and TE pins that it reaches.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::SIGNOFF_MODE shift
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(NOCTULE_ROOT)/constraints/shift.sdc
read_spef $::env(SCAN_EN_SPEF)
set_propagated_clock [all_clocks]

# The pins that scan_en reaches through its buffer tree, by cell pin.
proc scan_en_loads {net counts_name} {
  upvar 1 $counts_name counts
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      scan_en_loads [[$inst findITerm Y] getNet] counts
    } else {
      set key "[regsub {_ASAP7.*$} $master {}]/[[$iterm getMTerm] getName]"
      dict incr counts $key
    }
  }
}
set counts {}
scan_en_loads [[[ord::get_db_block] findBTerm scan_en] getNet] counts
if {[dict size $counts] == 0} {
  error "scan_en reaches no pin."
}
dict for {key count} $counts {
  puts [format "scan_en reaches %5d pins %s" $count $key]
}
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -format end
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -format end
report_checks -from [get_ports scan_en] -path_delay max -fields {slew cap fanout}
report_checks -from [get_ports scan_en] -path_delay min -fields {slew cap fanout}
