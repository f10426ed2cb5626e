# Routed-database ECO: slew, setup and hold repair on extracted wires
source [file dirname [info script]]/setup.tcl
# ECO_FROM=eco starts a second round from the first one's result.
load_checkpoint [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
separate_net_names
set block [ord::get_db_block]
set ::clock_tree_built 1
# The extracted wires come from a session of their own, since the resizer
# refuses to mix them with estimates (EST-0104).
read_spef $out/eco.spef
read_flow_constraints

# State before the edits
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set connections [$net getName] [net_pins $net]
}

# Clock nets stay as routed
# The clock nets and the tree's cells are held, and no register may change
# its cell, so that no edit reaches a clock wire and the tree keeps the
# arrivals that were measured on it. The wires are written down here and
# compared after the reroute.
source $flow_dir/clock_wires.tcl
set clock_cells 0
# A clock gate is not held itself, since the resizer then cannot buffer its
# enable (RSZ-3006 at the top's split gates), and the flow's dont-use list
# already keeps every gate on its cell.
foreach net [clock_nets] {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr clock_cells
    }
  }
}
set_dont_use [get_lib_cells {SDFH* DFFHQN*}]
write_clock_wires $out/eco_clock_wires.txt
write_clock_arrivals $out/eco_clock_arrivals.txt
puts "eco: [llength [clock_nets]] clock nets and $clock_cells tree cells held"

# Repair
# Slews are repaired to 5% below the limit, since the reroute and the setup
# repair's cell swaps that follow can add a little. In a clean build the
# slice's ECO left a BUFx10 net with 52 loads at 251.8 ps at FF against
# 250 ps.
global_route -start_incremental
repair_design -slew_margin 5
# Setup is repaired to 20 ps and hold may not take it below that, since the
# reroute reads worse than the edit's estimate on the changed nets. In slice
# run 9 four hold buffers that the ECO added on ld_data[118] left setup at
# +0.5 ps on the edit's estimate and -19.9 ps at sign-off after the reroute.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_iterations 50 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -setup_margin 20

# Only new and resized cells move, or legalizing around them would shift
# routed neighbours.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Wires of changed nets
# A net is routed again when its pins changed or one of its cells was
# resized or moved. Every other net keeps its detailed wires.
set changed_cells {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    dict set changed_cells $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName] ||
            [dict get $places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
puts [format "eco: %d cells added, %d removed, %d changed in all; %d nets to route again" \
  $added $removed [dict size $changed_cells] $rerouted]

write_db $out/eco_edit.odb
