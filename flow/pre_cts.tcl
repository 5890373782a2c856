# ------------------------------------------------------------------
# pre_cts.tcl  Clock wire model and SRAM clock pins off the tree
# ------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, and the tree is
# routed from M4 up, so M5 is the better model.
set_wire_rc -clock -layer M5

# The tree builder gives macros their own branch and clocks them well
# ahead of the registers. Their clock pins are taken off here and hung
# on the register tree once it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
utl::info FLW 951 "Took [dict size $::sram_clock_nets] SRAM clock pins off the tree."

# ==================================================================
# Clock gates at their registers
# ==================================================================

# The placer leaves each unit's clock gate near its enable logic, and the
# gate then drives a long wire to the root of its subtree. Each gate moves
# to the middle of the registers that it clocks, which shortens that wire
# and the time by which the gate's clock leads its registers' clocks.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    utl::info FLW 956 [format "%-32s moved to the middle of its %d registers." [$inst getName] $count]
  }
}

# The gate's enable is its tightest path, since the gate's clock leads its
# registers' clocks by the whole gated tree. The placer put the enable
# driver beside the gate where the gate stood before, and in run F14 the
# solver's NAND2 stayed 220 um west of its gate, so that its input from
# the solver crossed the strip twice (-162.9 ps after the tree). A driver
# that feeds only its gate moves to the median of the gate and the drivers
# of its inputs, the place of least wire for those nets.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {([llength $sorted] - 1) / 2}]]
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [[$inst findITerm ENA] getNet]
  set driver     ""
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$enable_net getITerms]] != 2 || [[$driver getMaster] isSequential]} {
    continue
  }
  set xs [list [lindex [$inst getLocation] 0]]
  set ys [list [lindex [$inst getLocation] 1]]
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        lappend xs [lindex [[$source getInst] getLocation] 0]
        lappend ys [lindex [[$source getInst] getLocation] 1]
      }
    }
  }
  set old_x [lindex [$driver getLocation] 0]
  $driver setLocation [median $xs] [median $ys]
  $driver setPlacementStatus PLACED
  utl::info FLW 950 [format "%-32s enable driver %s moved from x %.1f to %.1f um." [$inst getName] [$driver getName] \
    [expr {$old_x / 1000.0}] [expr {[median $xs] / 1000.0}]]
}

# ==================================================================
# Clock trunks
# ==================================================================

# Both clocks enter on the west edge, but their registers spread over the
# whole strip. A tree grown from the port would skew the port registers by
# more than their window, so each port drives one buffer in the middle of
# the strip, and the trees are built from there. The AXI4-Lite trunk stands
# beside the core trunk, so that the two clocks reach their trees alike and
# the paths between them see no skew from the west edge.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set trunk_x [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc build_trunk {port x y} {
  set block     [ord::get_db_block]
  set port_net  [[$block findBTerm $port] getNet]
  set trunk_net [odb::dbNet_create $block ${port}_trunk]
  set trunk     [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${port}_trunk_buffer]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk_net
  }
  [$trunk findITerm A] connect $port_net
  [$trunk findITerm Y] connect $trunk_net
  $trunk_net setSigType CLOCK
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  utl::info FLW 954 "Clock trunk buffer of $port at the middle of the strip drives [llength [$trunk_net getITerms]] pins."
}

build_trunk clk      $trunk_x $trunk_y
build_trunk axil_clk [expr {$trunk_x - 2000}] $trunk_y

# ==================================================================
# Leaf buffers of the free-clock registers
# ==================================================================

# The registers on the free clock (the port registers of srs_ingest and of
# the request port, and the reset synchronizer) share the trunk net with
# the clock gates, which spread over the whole strip. The tree builder
# shared its 16 leaves between both, and in run R3 the 128 srs_tdata
# registers along the north edge (x = 238 to 292 um) hung on leaves up to
# 140 um away: 131.6 ps of clock slew at TT against a limit of 60, a late
# and spread arrival, and hold buffers on srs_tdata that then cost 152 ps
# of setup at SS. Each group of nearby free-clock registers gets a leaf
# buffer of its own in its middle, so that the tree builder reaches it as
# one sink and its leaf net stays a few microns long.
set leaf_size    16
set leaf_span_um 12.0
set leaf_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu          [$block getDbUnitsPerMicron]
set free_pins {}
foreach iterm [[$block findNet clk_trunk] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend free_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Groups in order of x: a group closes at leaf_size registers or when the
# next register lies leaf_span_um beyond the group's first.
set groups {}
set group  {}
foreach entry [lsort -integer -index 0 $free_pins] {
  if {[llength $group] > 0 &&
      ([llength $group] >= $leaf_size ||
       [lindex $entry 0] - [lindex $group 0 0] > $leaf_span_um * $dbu)} {
    lappend groups $group
    set group {}
  }
  lappend group $entry
}
if {[llength $group] > 0} {
  lappend groups $group
}

set leaf_index 0
foreach group $groups {
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    incr sum_x [lindex $entry 0]
    incr sum_y [lindex $entry 1]
  }
  set count  [llength $group]
  set net    [odb::dbNet_create $block clk_free_leaf_$leaf_index]
  set buffer [odb::dbInst_create $block $leaf_master clk_free_leaf_buffer_$leaf_index]
  foreach entry $group {
    set iterm [lindex $entry 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect [$block findNet clk_trunk]
  [$buffer findITerm Y] connect $net
  $net setSigType CLOCK
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  incr leaf_index
}
utl::info FLW 959 "[llength $free_pins] free-clock registers on $leaf_index leaf buffers of their own."

global_connect
detailed_placement
