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
global_connect
detailed_placement
