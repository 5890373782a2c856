# ------------------------------------------------------------------
# scan_reorder.tcl  Scan chains reordered by clock arrival
# ------------------------------------------------------------------

# A shift path has no logic, so any skew between two neighbours in a
# chain beyond about 30 ps needs hold buffers. Once the tree is built,
# each chain keeps its flops but takes them leaf by leaf, the latest
# leaf first, so that every step between leaves goes to an earlier or
# equal clock. Inside a leaf the flops keep their column order.

set block [ord::get_db_block]

# ==================================================================
# Arrival of each leaf
# ==================================================================

set leaf_sum {}
set leaf_count {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set leaf [[$iterm getNet] getName]
    dict incr leaf_count $leaf
    if {![dict exists $leaf_sum $leaf]} {
      dict set leaf_sum $leaf 0.0
    }
    dict set leaf_sum $leaf [expr {[dict get $leaf_sum $leaf] + [dict get $corners slow]}]
  }
}

# Mean arrival of each clock over its registers
set clock_mean {}
dict for {clock pins} [::clock_arrival::latencies] {
  set sum 0.0
  dict for {pin corners} $pins {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  dict set clock_mean $clock [expr {$sum / [dict size $pins]}]
}

# ==================================================================
# Chains as stitched
# ==================================================================

# Each chain is traced in the database from its scan_in port, through any
# buffers, from scan input to scan output, so that the tree stage can run
# again on the same placement.
proc next_scan_input {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend found {*}[next_scan_input [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# The clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      foreach pin {A CLK} {
        if {[$driver findITerm $pin] ne "NULL"} {
          return [clock_port [[$driver findITerm $pin] getNet]]
        }
      }
    }
  }
  return ""
}

set chains {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set members {}
  set net [$port getNet]
  while {1} {
    set next [next_scan_input $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      utl::error FLW 926 "Chain $index forks after [llength $members] flops."
    }
    set inst [[lindex $next 0] getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  set clock [clock_port [[[lindex $members 0] findITerm CLK] getNet]]
  dict set chains $index [list $clock $members]
  incr index
}

# Removes buffers left driving nothing once a scan input moved away.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# ==================================================================
# Reorder
# ==================================================================

set file [open $::env(RESULTS_DIR)/scan_chains.txt.new w]
puts $file "# chain position clock instance (every SDFH stage inverts: SI to QN)"
dict for {index chain} $chains {
  lassign $chain clock insts

  # The chain's ends: the net into its first scan input, and the pin that
  # its last scan output drives (scan_out, or the first buffer ahead of it
  # that drives nothing else).
  set head [[[lindex $insts 0] findITerm SI] getNet]
  set tail_net [[[lindex $insts end] findITerm QN] getNet]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net  [$scan_out getNet]
  set tail     $scan_out
  set net      $out_net
  while {$net ne $tail_net} {
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    incr sinks [llength [$net getBTerms]]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      utl::error FLW 925 "scan_out\[$index\] is not driven from the end of chain $index."
    }

    # A buffer that also drives logic stays on the old tail's output, and
    # only the scan output's own branch below it moves.
    if {$sinks > 1} {
      break
    }
    set tail [$driver findITerm A]
    set net  [$tail getNet]
  }

  # Leaves, latest first, each in the order the chain had.
  set order {}
  set position 0
  foreach inst $insts {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set arrival [expr {[dict get $leaf_sum $leaf] / [dict get $leaf_count $leaf]}]
    lappend order [list $inst [expr {-$arrival}] $position]
    incr position
  }
  set order [lsort -real -index 1 [lsort -integer -index 2 $order]]

  # The chain's first and last flops are port registers, which must lie
  # near the mean arrival. The two flops nearest it move to the ends, at
  # the cost of one step to a later clock at each end.
  set mean [expr {-[dict get $clock_mean $clock]}]
  set nearest [lsort -real -index 3 [lmap entry $order {list {*}$entry [expr {abs([lindex $entry 1] - $mean)}]}]]
  set first [lindex $nearest 0 0]
  set last  [lindex $nearest 1 0]
  set middle {}
  foreach entry $order {
    if {[lindex $entry 0] ne $first && [lindex $entry 0] ne $last} {
      lappend middle $entry
    }
  }
  set order [list [list $first] {*}$middle [list $last]]

  # Stitch
  set previous $head
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne $previous} {
      remove_dangling $old
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $file "$index $position $clock [$inst getName]"
    incr position
  }
  $tail disconnect
  $tail connect $previous
  utl::info FLW 924 [format "Chain %d reordered by clock arrival, %d flops." $index [llength $insts]]
}
close $file
file rename -force $::env(RESULTS_DIR)/scan_chains.txt.new $::env(RESULTS_DIR)/scan_chains.txt
