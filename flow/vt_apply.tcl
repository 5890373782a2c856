# ------------------------------------------------------------------
# vt_apply.tcl  Apply the flavour swaps ahead of the final report
# ------------------------------------------------------------------

source $::env(NOCTULE_FLOW)/layer_rc.tcl

# Each line names an instance, its master when routed and its final
# master, a twin of another flavour.
# A line that no longer fits the database stops the stage, because the
# list then belongs to another route.
set block   [ord::get_db_block]
set db      [ord::get_db]
set swapped 0
set list    [open $::env(RESULTS_DIR)/vt_swaps.tcl]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    utl::error FLW 971 "Swap list does not match the database at $name."
  }
  $inst swapMaster [$db findMaster $to]
  incr swapped
}
close $list
utl::info FLW 972 "Swapped the flavour of $swapped cells."
