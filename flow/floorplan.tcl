# ------------------------------------------------------------------
# floorplan.tcl  Macro placement, keep-outs and channel blockages
# ------------------------------------------------------------------

# Shared with the procedures below, whatever scope the flow sources this in.
global core_y0 core_y1 m4_pitch m4_offset pin_offset dbu pin_keepout

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w  [expr {$core_x1 - $core_x0}]

# ==================================================================
# Bands along the strip
# ==================================================================

# The bands are given as edges in um along a reference strip whose length
# comes last (NOCTULE_BANDS), and scale with the core. The base's are the
# plan's first bands of a 394 um strip: control 0 to 45, predictor 45 to
# 130, history and covariance 130 to 300, solver 300 to 394.
lassign $::env(NOCTULE_BANDS) edge_predictor edge_memory edge_solver strip
set band(predictor) [list [expr {$core_x0 + $core_w * $edge_predictor / $strip}] [expr {$core_x0 + $core_w * $edge_memory / $strip}]]
set band(memory)    [list [expr {$core_x0 + $core_w * $edge_memory / $strip}] [expr {$core_x0 + $core_w * $edge_solver / $strip}]]
set band(solver)    [list [expr {$core_x0 + $core_w * $edge_solver / $strip}] $core_x1]

# Free gap between two macro pairs whose pin edges face each other. The
# keep-out around every macro is the row halo of the tap cell step
# (MACRO_ROWS_HALO_X), which also clears the pin edge for access.
set pin_keepout $::env(MACRO_ROWS_HALO_X)
set pair_gap    14.0

# fakeram pins sit on M4 at a 48 nm grid from the macro origin, so the
# origin stays on the M4 track grid and each macro is flush with its edge
# to within one track.
set m4_pitch    0.048
set m4_offset   0.012
set pin_offset  0.060

# ==================================================================
# Helpers
# ==================================================================

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one $master matching '$pattern', found [llength $found]."
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place a macro with its lower-left corner at x, flush with the north or
# south core edge, and fix it. Pins face west in R0 and east in MY.
proc place_macro {inst x side orient} {
  global core_y0 core_y1 m4_pitch m4_offset pin_offset dbu
  set height [macro_height $inst]
  set grid_origin [expr {$m4_offset - $pin_offset}]
  if {$side eq "north"} {
    set steps [expr {floor(($core_y1 - $height - $grid_origin) / $m4_pitch)}]
  } else {
    set steps [expr {ceil(($core_y0 - $grid_origin) / $m4_pitch)}]
  }
  set y [expr {$grid_origin + $steps * $m4_pitch}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 902 [format "%-28s %-16s %-5s %-4s x %8.3f y %7.3f" \
    [$inst getName] [[$inst getMaster] getName] $side $orient $x $y]
}

proc add_blockage {x0 y0 x1 y1 soft} {
  global dbu
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}

# ==================================================================
# Macros by query
# ==================================================================

set hist0_lo [find_macro fakeram_256x64  {hist0[./]u_lo$}]
set hist0_hi [find_macro fakeram_256x64  {hist0[./]u_hi$}]
set hist1_lo [find_macro fakeram_256x64  {hist1[./]u_lo$}]
set hist1_hi [find_macro fakeram_256x64  {hist1[./]u_hi$}]
set cov0_lo  [find_macro fakeram_256x64  {cov0[./]u_lo$}]
set cov0_hi  [find_macro fakeram_256x64  {cov0[./]u_hi$}]
set cov1_lo  [find_macro fakeram_256x64  {cov1[./]u_lo$}]
set cov1_hi  [find_macro fakeram_256x64  {cov1[./]u_hi$}]
set fac      [find_macro fakeram_256x64  {fac[./]u_ram$}]
set wts      [find_macro fakeram7_64x256 {wts[./]u_ram$}]

set half_w [macro_width $hist0_lo]

# ==================================================================
# Placement
# ==================================================================

# History pairs go north at the west end of the memory band and
# covariance pairs south at its east end, so no north macro shares an x
# range with a south one. The update engine and the ingest fill the space
# between the groups. Each pair stands back to back with its pins facing
# outwards, and the two pairs of a group face each other across a channel
# that holds their registers.
lassign $band(memory) memory_x0 memory_x1
set group_w [expr {4 * $half_w + $pair_gap}]
set spare   [expr {$memory_x1 - $memory_x0 - 2 * $group_w}]

# Half the spare length is the channel between the groups, which holds the
# registers of the facing read and write buses and their hold buffers.
set channel     [expr {$spare / 2}]
set channel_min [expr {[info exists ::env(NOCTULE_CHANNEL_MIN)] ? $::env(NOCTULE_CHANNEL_MIN) : 2 * $pin_keepout}]
if {$channel < $channel_min} {
  utl::error FLW 903 [format "Memory band of %.1f um leaves a channel of %.2f um between two groups of %.2f um, under %.2f um." \
    [expr {$memory_x1 - $memory_x0}] $channel $group_w $channel_min]
}
utl::info FLW 904 [format "Memory band %.2f to %.2f um, groups of %.2f um, channel between them %.2f um (at least %.2f)." \
  $memory_x0 $memory_x1 $group_w $channel $channel_min]

set groups [list \
  north [expr {$memory_x0 + $spare / 4}]                [list $hist0_lo $hist0_hi $hist1_lo $hist1_hi] \
  south [expr {$memory_x1 - $spare / 4 - $group_w}]     [list $cov0_lo $cov0_hi $cov1_lo $cov1_hi]]

foreach {side x halves} $groups {
  lassign $halves first_lo first_hi second_lo second_hi
  place_macro $first_lo  $x                                    $side R0
  place_macro $first_hi  [expr {$x + $half_w}]                 $side MY
  place_macro $second_lo [expr {$x + 2 * $half_w + $pair_gap}] $side R0
  place_macro $second_hi [expr {$x + 3 * $half_w + $pair_gap}] $side MY

  # Keep the middle third of the channel free of cells, so that the
  # buses leave through its mouth past the registers at the pin edges.
  set channel_x0 [expr {$x + 2 * $half_w}]
  set box [$first_hi getBBox]
  add_blockage [expr {$channel_x0 + $pair_gap / 3}] [expr {[$box yMin] / double($dbu)}] \
               [expr {$channel_x0 + 2 * $pair_gap / 3}] [expr {[$box yMax] / double($dbu)}] 1
}

# The weight store sits south at the west end of the predictor band, its
# pins facing east to the predictor, the history and the solver's writes.
lassign $band(predictor) predictor_x0 predictor_x1
place_macro $wts $predictor_x0 south MY

# The factor store sits south in the middle of the solver band, its pins
# facing west to the solver datapath.
lassign $band(solver) solver_x0 solver_x1
place_macro $fac [expr {($solver_x0 + $solver_x1 - $half_w) / 2}] south R0
