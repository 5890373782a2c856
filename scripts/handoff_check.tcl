# ------------------------------------------------------------------
# handoff_check.tcl  Hand-off views of one mode and corner
# ------------------------------------------------------------------

# Usage: scripts/handoff_check.sh, which sets the HANDOFF_* variables
# and judges the log.
set folder $::env(HANDOFF_FOLDER)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
read_verilog $folder/noctule_wcp.v
link_design noctule_wcp
read_spef $folder/$::env(HANDOFF_SPEF)
read_sdc $folder/sdc/$mode.sdc

# ==================================================================
# Annotation
# ==================================================================

# The extraction has no net for a driver without a load (an unread
# input, a spare SRAM output bit, the open output of a clock tree dummy
# load), so only a driver that reaches a load must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set unloaded 0
set missing  0
foreach line [split $report "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {[$pin is_top_level_port]} {
    set net [sta::find_net $name]
  } else {
    set net [$pin net]
  }
  set loads 0
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
  }
  if {$loads} {
    puts "HANDOFF CHECK FAIL: $mode $corner: $name drives $loads loads without parasitics"
    incr missing
  } else {
    incr unloaded
  }
}
puts "HANDOFF ANNOTATION $mode $corner: $missing loaded and $unloaded unloaded drivers without parasitics"

# ==================================================================
# Constraints and slack
# ==================================================================

check_setup -verbose

puts [format "HANDOFF SLACK %-5s %-7s setup %8s ps  hold %8s ps" $mode $corner \
  [sta::format_time [sta::worst_slack_cmd max] 2] [sta::format_time [sta::worst_slack_cmd min] 2]]
puts "HANDOFF SESSION END $mode $corner"
