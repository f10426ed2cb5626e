# Clock tree, SRAM clock pins and port-register balance
source [file dirname [info script]]/setup.tcl
load_checkpoint place
read_flow_constraints
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well before the registers that feed them. We take their clock pins off
# here and hang each on the leaf of the register tree nearest its pin.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Large clock gates split by location, before the tree is built
source $flow_dir/clock_gate_split.tcl
puts "cts: [split_clock_gates 48] clock-gate copies"
detailed_placement
# A split enable now reaches several gates across the block.
estimate_parasitics -placement
repair_design

# Clock gates in the fast flavour
# The RTL's root gate is an RVT ICGx2 and synthesis gives ICGx1 gates. At the
# slow corner those and LVT buffers put the registers at 420 to 475 ps. The
# root gate drives the trunk and each split gate up to 48 registers, so both
# take a stronger SLVT cell.
set gate_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  set cell [expr {[string match *u_root_gate* [$inst getName]] ? "ICGx4_ASAP7_75t_SL" : "ICGx2_ASAP7_75t_SL"}]
  if {$master ne $cell} {
    replace_cell [get_cells [$inst getName]] $cell
    incr gate_count
  }
}
puts "cts: $gate_count clock gates resized"
detailed_placement

# Tree
# SLVT buffers, with wire delay estimated on M5.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]

# Leaf nets of a clock net, through the tree's buffers but not through gates
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUFx*_ASAP7_* $master]} {
      # Dummy loads from the tree builder drive nothing.
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {![string match ICG* $master]} {
      set registers 1
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

# SRAMs onto the register tree
foreach entry $sram_clocks {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf [leaf_nets $old_net] {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $old_net
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName] clocked from [$best getName]"

  # A buffer at the leaf's driver takes the wire to the SRAM's pin edge, so
  # that the leaf's own registers don't see its load. Hung directly, the
  # wire slowed the leaf's operand registers to a 106 ps slew and 507 ps.
  set dbu [$block getDbUnitsPerMicron]
  lassign [driver_location $best] leaf_x leaf_y
  set name [[$iterm getInst] getName]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $name/clk] \
    -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
}

# Timing on the built tree
# The port budgets refer to the register nearest the mean arrival, which the
# constraints pick when they are read. They are read again once the tree has
# its trim and wires, or they would refer to a register that is no longer
# near the mean.
set ::clock_tree_built 1
estimate_parasitics -placement

# Clock arrival of a pin at one corner, in ps
proc arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
}

# Small buffers ahead of the pins until, with the delay behind them, they
# reach the registers' mean arrival at the slow corner
proc delay_to_mean {pins behind name} {
  set mean [mean_clock_arrival core_clk slow]
  lassign [split [lindex $pins 0] /] inst_name pin_name
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stages 0
  while {[arrival [lindex $pins 0] slow] + $behind < $mean - 8 && $stages < 40} {
    incr stages
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set mean [mean_clock_arrival core_clk slow]
  }
  return $stages
}

source $flow_dir/clock_trim.tcl
puts "cts: [trim_leaves [[$block findBTerm clk] getNet]] leaf trim buffers"

# Ungated port registers
# The clk_en and rst_n registers of the slice sit before the root gate and
# hang on a chain of buffers, while the gated port registers sit behind long
# tree wires. The placement estimate overstates those wires, so extracted,
# the two came out 37 ps later against the registers' mean than estimated
# (58 ps in all, against sign-off's port skew limit of 44 ps). They are set
# 30 ps before the estimated mean here: buffers that serve only them are
# taken out from the register upwards, or a delay chain is added.
proc sinks_below {net} {
  set sinks [lmap pin [leaf_sinks $net] {lindex [split $pin /] 0}]
  foreach child [tree_children $net] {
    lappend sinks {*}[sinks_below [branch_output $child]]
  }
  return [lsort -unique $sinks]
}

set ungated {u_control.clk_en_register_reg u_control.rst_n_register_reg}
set lead 30.0
foreach register $ungated {
  set pin $register/CLK
  set removed {}
  while 1 {
    # The mean comes first, since it brings the timing up to date.
    set mean [mean_clock_arrival core_clk slow]
    set time [arrival $pin slow]
    if {$time <= $mean - $lead + 8.0} break
    set net [[[$block findInst $register] findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUFx*_ASAP7_* [[$driver getMaster] getName]]} break
    if {[llength [lmap sink [sinks_below $net] {expr {$sink in $ungated ? [continue] : $sink}}]]} break
    set name [$driver getName]
    # remove_buffers with no match would strip every buffer.
    if {[llength [get_cells $name]] != 1} break
    set step [expr {[arrival $name/Y slow] - [arrival $name/A slow]}]
    if {$time - $step < $mean - $lead - 8.0} break
    remove_buffers [get_cells $name]
    lappend removed $name
    estimate_parasitics -placement
  }
  set stages [delay_to_mean [list $pin] $lead [string map {. _} $register]_clock_delay]
  foreach corner $corner_names {
    puts [format "cts: %s register mean %.1f ps, %s %.1f ps, %d buffers removed, %d delay stages" $corner \
      [mean_clock_arrival core_clk $corner] $register [arrival $pin $corner] [llength $removed] $stages]
  }
}

# Trunk wires
# Nets that drive only tree cells take double width and spacing on M5 and M6,
# for half the resistance and less coupling. Leaf nets keep the default rule,
# since they reach the register pins on M4.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M5 M6} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
proc trunk_nets {net} {
  set nets {}
  if {![llength [leaf_sinks $net]]} { lappend nets $net }
  foreach child [tree_children $net] {
    set output [branch_output $child]
    if {$output ne "NULL"} { lappend nets {*}[trunk_nets $output] }
  }
  return $nets
}
set trunks [trunk_nets [[$block findBTerm clk] getNet]]
foreach net $trunks { $net setNonDefaultRule $trunk_rule }
puts "cts: [llength $trunks] trunk nets on the double-width rule"

detailed_placement
global_connect

estimate_parasitics -placement
read_flow_constraints
report_stage cts
set clock_report $out/cts.clock.rpt
source $flow_dir/clock_report.tcl
write_db $out/cts.odb
