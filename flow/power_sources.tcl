# ------------------------------------------------------------------
# power_sources.tcl  Sign-off feed points from the floorplan
# ------------------------------------------------------------------

# Reads the floorplan with its grid and writes the feed points of the
# assumed bump map (flow/bumps.tcl) for sign-off's drop analysis.
read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(NOCTULE_ROOT)/flow/bumps.tcl

set block [ord::get_db_block]
set path  $::env(REPORTS_DIR)/power_sources.toml
set title [expr {[info exists ::env(NOCTULE_POWER_TOML)] ? $::env(NOCTULE_POWER_TOML) : "noctule_wcp.power.toml"}]
write_power_sources $block $path $title
utl::info FLW 946 "Feed points written to $path."
