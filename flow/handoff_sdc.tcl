# ------------------------------------------------------------------
# handoff_sdc.tcl  SDC view of one mode, budgets resolved
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set out  $::env(NOCTULE_HANDOFF)
set mode $::env(NOCTULE_MODE)

# The session holds slow, typical and fast at once (CORNERS), so that
# at_mean_arrival picks the one register whose clock arrival is nearest
# the mean of the clock's registers at every corner. Sign-off times each
# corner alone and may pick another register at each. On run F11 the
# register picked here was within 1.3 ps of the mean at every corner,
# where the slow corner's own pick was 2.2 ps off at FF.
set spef_key {slow SS typical TT fast FF}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/noctule_wcp_[dict get $spef_key $corner].spef
}
report_parasitic_annotation

# Mode as sign-off sets it
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(NOCTULE_ROOT)/constraints/$mode.sdc

# Times are single-precision floats in the timer, so four digits would
# write the 941 ps period as 940.9999.
set written $::env(OBJECTS_DIR)/handoff_$mode.sdc
write_sdc -no_timestamp -digits 3 $written

# The view states its units, so that a timer with other library units
# warns instead of reading picoseconds as nanoseconds. The SRAM derates
# come once for each corner's copy of the SRAM library, so repeated
# commands are dropped.
set source [open $written]
set view   [open $out/sdc/$mode.sdc w]
puts $view "# Mode $mode of noctule_wcp, written by flow/handoff_sdc.tcl from"
puts $view "# constraints/$mode.sdc on the signed-off database and its extraction."
puts $view "set_units -time ps -capacitance fF"
set seen {}
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  if {[string index $line 0] ne "#" && [dict exists $seen $line]} {
    continue
  }
  dict set seen $line 1
  puts $view $line
}
close $source
close $view
utl::info FLW 972 "SDC view $out/sdc/$mode.sdc written."
