# ------------------------------------------------------------------
# bumps.tcl  Assumed bump map of the block and its feed points
# ------------------------------------------------------------------

# Two rows of each rail at 50 um pitch over the strip, centred on the
# middle of the die, the ground bumps 25 um east of the supply bumps.
# Each bump feeds the M9 straps of its net under its 16 um pad. The map
# follows the die of the database that is read, so it moves with the
# floorplan.
set bump_pitch  50.0
set bump_offset 25.0
set pad_size    16.0

# Returns a dict: net -> list of {x y} pad centres in um.
proc bump_map {block} {
  global bump_pitch bump_offset pad_size
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set die_x0 [expr {[$die xMin] / double($dbu)}]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y0 [expr {[$die yMin] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set middle [expr {($die_y0 + $die_y1) / 2}]
  set rows   [list [expr {$middle - $bump_pitch / 2}] [expr {$middle + $bump_pitch / 2}]]
  set bumps [dict create VDD {} VSS {}]
  foreach y $rows {
    for {set x [expr {$die_x0 + $bump_offset}]} {$x <= $die_x1 - $pad_size / 2} {set x [expr {$x + $bump_pitch}]} {
      dict lappend bumps VDD [list $x $y]
      set ground_x [expr {$x + $bump_offset}]
      if {$ground_x <= $die_x1 - $pad_size / 2} {
        dict lappend bumps VSS [list $ground_x $y]
      }
    }
  }
  return $bumps
}

# Points on the M9 straps of the net under the pad at x, y: three on each
# strap that the pad covers, each inside the die.
proc pad_points {block net_name x y} {
  global pad_size
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set points {}
  set half [expr {$pad_size / 2}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($strap_x - $x) > $half} {
        continue
      }
      foreach dy [list [expr {-$half + 2}] 0 [expr {$half - 2}]] {
        set point_y [expr {$y + $dy}]
        if {$point_y * $dbu < [$box yMin] || $point_y * $dbu > [$box yMax]} {
          continue
        }
        lappend points [list $strap_x $point_y]
      }
    }
  }
  return $points
}

# Writes the sign-off feed points of both rails as a TOML [power] table.
proc write_power_sources {block path {title noctule_wcp.power.toml}} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set fh [open $path w]
  puts $fh "# ------------------------------------------------------------------"
  puts $fh [format "# %-23s Supply bumps as sign-off feed points" $title]
  puts $fh "# ------------------------------------------------------------------"
  puts $fh ""
  puts $fh "# Generated file: written by flow/power_sources.tcl (make power_sources)"
  puts $fh "# from the floorplan database, with the bump map of flow/bumps.tcl."
  puts $fh "# make power_sources_check fails where this copy differs from the"
  puts $fh "# floorplan of the build. Points on the M9 straps under each 16 um"
  puts $fh "# pad: layer, x, y in um."
  puts $fh [format "# Die: %.3f x %.3f um." [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $fh ""
  puts $fh "\[power\]"
  dict for {net pads} [bump_map $block] {
    set points {}
    foreach pad $pads {
      lassign $pad x y
      set found [pad_points $block $net $x $y]
      if {[llength $found] == 0} {
        utl::error FLW 944 [format "No M9 strap of %s under the pad at %.1f, %.1f um." $net $x $y]
      }
      foreach point $found {
        lassign $point px py
        if {$px * $dbu < [$die xMin] || $px * $dbu > [$die xMax] || $py * $dbu < [$die yMin] || $py * $dbu > [$die yMax]} {
          utl::error FLW 945 [format "Feed point %.3f, %.3f um of %s lies outside the die." $px $py $net]
        }
        lappend points [format {["M9", %.3f, %.3f]} $px $py]
      }
    }
    puts $fh "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  }
  close $fh
}
