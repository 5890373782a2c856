# ------------------------------------------------------------------
# vt_leakage.tcl  Leakage of a database at one corner
# ------------------------------------------------------------------

# Usage: make vt_leakage (one session for each database and corner, with
# CORNERS holding one name). LEAK_ODB names the database, LEAK_OUT the
# report. Leakage does not depend on the wires or the activity, so neither
# is read. The SRAM views are typical-only, and their leakage is the same
# at every corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LEAK_ODB)

set corner $::env(CORNERS)
sta::redirect_string_begin
report_power -corner $corner -digits 6
set text [sta::redirect_string_end]
# Lines: Group, Internal, Switching, Leakage, Total (W), Percent.
set macro ""
set total ""
foreach line [split $text "\n"] {
  if {[regexp {^Macro\s+\S+\s+\S+\s+(\S+)\s} $line -> value]} {
    set macro $value
  }
  if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)\s} $line -> value]} {
    set total $value
  }
}
if {![string is double -strict $total] || ![string is double -strict $macro]} {
  puts $text
  error "No leakage read from report_power at $corner."
}
set fh [open $::env(LEAK_OUT) w]
puts $fh [format "%s %s leakage_mw %.4f macro_mw %.4f cells_mw %.4f" [file tail $::env(LEAK_ODB)] $corner \
  [expr {1e3 * $total}] [expr {1e3 * $macro}] [expr {1e3 * ($total - $macro)}]]
close $fh
puts [exec cat $::env(LEAK_OUT)]
