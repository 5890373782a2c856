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

# ==================================================================
# Chains as stitched
# ==================================================================

set chains {}
set list [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  # Names keep their escapes, so the line is split on blanks, not read
  # as a list.
  lassign [regexp -all -inline {\S+} $line] index position clock name
  dict lappend chains $index [list $clock $name]
}
close $list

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
dict for {index members} $chains {
  set insts [lmap member $members {$block findInst [lindex $member 1]}]
  set clock [lindex $members 0 0]

  # The chain's ends: the net into its first scan input, and the pin that
  # its last scan output drives (scan_out, or the first of the buffers
  # ahead of it).
  set head [[[lindex $insts 0] findITerm SI] getNet]
  set tail_net [[[lindex $insts end] findITerm QN] getNet]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net  [$scan_out getNet]
  set tail     $scan_out
  set net      $out_net
  while {$net ne $tail_net} {
    set tail ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set tail [[$iterm getInst] findITerm A]
      }
    }
    if {$tail eq ""} {
      utl::error FLW 925 "scan_out\[$index\] is not driven from the end of chain $index."
    }
    set net [$tail getNet]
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
