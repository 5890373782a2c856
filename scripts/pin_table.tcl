# ------------------------------------------------------------------
# pin_table.tcl  Pins of the block by edge, as an RST table
# ------------------------------------------------------------------

# Usage: PIN_ODB=FILE PIN_OUT=FILE openroad -exit scripts/pin_table.tcl.
# Each bus is one row: its edge, layer, the span of its pins along the
# edge (x on the north and south edges, y on the west and east ones) and
# the pin count. Supply pins are left out (the M9 straps).
read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bus  [regsub {\[[0-9]+\]$} $name {[*]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distances [list \
        north [expr {[$die yMax] / double($dbu) - $y}] \
        south [expr {$y - [$die yMin] / double($dbu)}] \
        west  [expr {$x - [$die xMin] / double($dbu)}] \
        east  [expr {[$die xMax] / double($dbu) - $x}]]
      set edge  ""
      set least 1e30
      foreach {side distance} $distances {
        if {$distance < $least} {
          set least $distance
          set edge  $side
        }
      }
      set along [expr {$edge in {north south} ? $x : $y}]
      set key "$edge $bus [[$box getTechLayer] getName]"
      if {![dict exists $rows $key]} {
        dict set rows $key [list $along $along 0]
      }
      lassign [dict get $rows $key] low high count
      dict set rows $key [list [expr {min($low, $along)}] [expr {max($high, $along)}] [expr {$count + 1}]]
    }
  }
}
if {[dict size $rows] == 0} {
  error "No signal pins in $::env(PIN_ODB)."
}

set lines {}
foreach key [lsort [dict keys $rows]] {
  lassign $key edge bus layer
  lassign [dict get $rows $key] low high count
  if {$low == $high} {
    set span [format "%.3f" $low]
  } else {
    set span [format "%.3f to %.3f" $low $high]
  }
  lappend lines [list $edge "``$bus``" $layer $span $count]
}
set widths {4 4 5 13 4}
foreach line [concat [list {Edge Port Layer Position Pins}] $lines] {
  set index 0
  foreach field $line {
    lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
    incr index
  }
}
proc rule {widths char} {
  set parts {}
  foreach width $widths {
    lappend parts [string repeat $char [expr {$width + 2}]]
  }
  return "+[join $parts +]+"
}
proc row {widths fields} {
  set parts {}
  foreach width $widths field $fields {
    lappend parts " [format %-${width}s $field] "
  }
  return "|[join $parts |]|"
}
set fh [open $::env(PIN_OUT) w]
puts $fh ".. Generated file: written by scripts/pin_table.tcl (make pin_table) from [file tail $::env(PIN_ODB)]; do not edit."
puts $fh ""
puts $fh [rule $widths -]
puts $fh [row $widths {Edge Port Layer {Position (um)} Pins}]
puts $fh [rule $widths =]
foreach line $lines {
  puts $fh [row $widths $line]
  puts $fh [rule $widths -]
}
close $fh
utl::info FLW 975 "[llength $lines] pin groups written to $::env(PIN_OUT)."
