# ------------------------------------------------------------------
# clock_check.tcl  Insertion delay, skew and port register spread
# ------------------------------------------------------------------

# Usage: make clock_check CLOCK_ODB=path.
# A routed database is extracted, a placed one estimated.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NOCTULE_CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(NOCTULE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/clock_check.spef
  read_spef $::env(RESULTS_DIR)/clock_check.spef
} else {
  estimate_parasitics -placement
}

# ==================================================================
# Limits
# ==================================================================

# Port registers stay within 5% of the period of the mean arrival of all
# the clock's registers, which the port budgets count from. The two
# clocks meet on the crossing paths of ctrl, where the 30 ps local skew
# allowance of the timing budget holds.
set port_share  0.05
set match_limit 30.0

# ==================================================================
# Latencies
# ==================================================================

set latencies [::clock_arrival::latencies]
set corners   [dict keys [lindex [dict get $latencies clk] 1]]
set failed    0

proc register_of {pin} {
  return [get_full_name [$pin instance]]
}

# Registers that capture from an input port or launch to an output port
# in functional mode, the scan chains' last registers among them, as
# sign-off counts them. Scan enable is held at 0 as in that mode.
set_case_analysis 0 [get_ports scan_en]

proc port_registers {} {
  set inputs  [get_ports -filter "direction == input" {s_axil_* axil_rst_n rst_n srs_* req_* pred_* scan_in*}]
  set outputs [get_ports -filter "direction == output" {s_axil_* srs_* req_* pred_* scan_out*}]
  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 200 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $found
}
set on_ports [port_registers]

puts [format "%-9s %-6s %6s %9s %9s %9s %7s %11s %9s" clock corner regs "min ps" "mean ps" "max ps" "skew" "port regs" "spread"]
foreach clock {clk axil_clk} {
  set period_ps [expr {1e12 * [[sta::find_clock $clock] period]}]
  foreach corner $corners {
    set values {}
    set port_values {}
    dict for {pin by_corner} [dict get $latencies $clock] {
      set value [expr {1e12 * [dict get $by_corner $corner]}]
      lappend values $value
      if {[dict exists $on_ports [register_of $pin]]} {
        lappend port_values $value
      }
    }
    set count [llength $values]
    if {$count == 0} {
      puts "FAIL: no register of $clock has a latency at $corner"
      set failed 1
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set spread 0.0
    foreach value $port_values {
      set spread [expr {max($spread, abs($value - $mean))}]
    }
    dict set mean_of $clock $corner $mean
    puts [format "%-9s %-6s %6d %9.1f %9.1f %9.1f %7.1f %11d %9.1f" $clock $corner $count $low $mean $high [expr {$high - $low}] [llength $port_values] $spread]
    if {$spread > $port_share * $period_ps} {
      puts [format "FAIL: %s port registers spread %.1f ps from their mean at %s, over %.1f ps" $clock $spread $corner [expr {$port_share * $period_ps}]]
      set failed 1
    }
  }
}

# ==================================================================
# Gated trees
# ==================================================================

# Each register belongs to the clock gate above it, or to the clock
# itself where no gate is on the way.
proc gate_above {net} {
  global gate_of_net
  if {[info exists gate_of_net($net)]} {
    return $gate_of_net($net)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
    } elseif {[$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
      set gate [gate_above [[$driver findITerm A] getNet]]
    }
  }
  if {$gate eq ""} {
    set gate "(no gate)"
  }
  set gate_of_net($net) $gate
  return $gate
}

puts ""
puts [format "%-32s %-6s %6s %9s %9s %9s" "gate" corner regs "min ps" "mean ps" "max ps"]
foreach clock {clk axil_clk} {
  foreach corner $corners {
    set groups {}
    dict for {pin by_corner} [dict get $latencies $clock] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend groups "$clock [gate_above $net]" [expr {1e12 * [dict get $by_corner $corner]}]
    }
    dict for {gate values} $groups {
      puts [format "%-32s %-6s %6d %9.1f %9.1f %9.1f" $gate $corner [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
  }
}

# ==================================================================
# Crossing paths
# ==================================================================

# The clk registers that launch into the axil_clk registers or capture
# from them.
set crossing {}
foreach path [find_timing_paths -from [get_clocks clk] -to [get_clocks axil_clk] -path_delay max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set crossing [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -from [get_clocks axil_clk] -to [get_clocks clk] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set crossing [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach corner $corners {
  set values {}
  dict for {pin by_corner} [dict get $latencies clk] {
    if {[dict exists $crossing [register_of $pin]]} {
      lappend values [expr {1e12 * [dict get $by_corner $corner]}]
    }
  }
  if {[llength $values] == 0} {
    puts "FAIL: no clk register launches into the axil_clk registers"
    set failed 1
    continue
  }
  set core_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offset [expr {[dict get $mean_of axil_clk $corner] - $core_mean}]
  puts [format "crossing %-6s clk launch registers %5d mean %.1f ps, axil_clk mean %.1f ps, offset %+.1f ps" $corner [llength $values] $core_mean [dict get $mean_of axil_clk $corner] $offset]
  if {abs($offset) > $match_limit} {
    puts [format "FAIL: axil_clk is %+.1f ps from the clk registers that feed it at %s, over %.0f ps" $offset $corner $match_limit]
    set failed 1
  }
}

if {$failed} {
  puts "CLOCK CHECK FAIL"
  exit 1
}
puts "CLOCK CHECK PASS"
