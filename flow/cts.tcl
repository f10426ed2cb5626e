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

source $flow_dir/clock_trim.tcl
puts "cts: [resize_clock_gates] clock gates resized"
# The clock port stands at the hub end of the port edge, about 80 um from the
# root gate, and the port's driver is a BUFx4: without a buffer at the port
# that wire gave the root 126 ps of slew at SS.
clock_entry clk
detailed_placement

# Tree
# SLVT buffers, with wire delay estimated on M5.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: [repeat_long_wires [[$block findBTerm clk] getNet] $clock_wire_limit] clock repeaters"


# Timing on the built tree
# The port budgets refer to the register nearest the mean arrival, which the
# constraints pick when they are read. They are read again once the tree has
# its trim and wires, or they would refer to a register that is no longer
# near the mean.
set ::clock_tree_built 1
estimate_parasitics -placement
hang_srams $sram_clocks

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

# Trunk nets on the double-spacing rule
set trunks [apply_trunk_rule [[$block findBTerm clk] getNet] {M5 M6}]
puts "cts: $trunks trunk nets on the double-spacing rule"

detailed_placement
global_connect

estimate_parasitics -placement
read_flow_constraints
report_stage cts
set clock_report $out/cts.clock.rpt
source $flow_dir/clock_report.tcl
write_db $out/cts.odb
