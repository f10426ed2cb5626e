# Top global route: repair on routed wire estimates, antenna check
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/top_legalize.tcl
load_checkpoint repair_timing
set ::clock_tree_built 1
set block [ord::get_db_block]
set top_layer M7

# Clock nets on the clock layers
# The global router keeps a net to the clock layers (M4 up) only when the net
# is typed as a clock. Nets that the clock stages make with insert_buffer,
# the trunk from the port with its repeaters and the delay chain of the
# ungated registers, come out as signal nets: in a clean build the slice's
# trunk then ran on M2 and M3, every gated register clocked 17 ps later and
# the ungated ones did not, and sign-off's port skew read 50.8 ps.
source $flow_dir/clock_wires.tcl
set typed 0
foreach net [clock_nets] {
  if {[$net getSigType] ne "CLOCK"} {
    $net setSigType CLOCK
    incr typed
  }
}
puts "global_route: $typed clock nets typed as clocks"

# Keep-out at the slices' port edges
# A slice's ports are M6 stubs on every other M6 track of one edge. An M6
# wire that ends at a via on the last M5 or M7 track outside the slice, on a
# track between two stubs, stands a few nm from the stubs' ends, which the
# detailed router does not clear in 64 iterations (end-of-line and spacing
# markers). M5 and M7 are blocked in a band of 0.2 um along each port edge,
# so that no via lands M6 there; the M6 wires into the ports cross the band,
# and the spine's M5 and M6 straps stop 2 um short of these edges. A strap
# that crosses the band keeps its place, and the band is cut round it.
set band 0.2
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set band_dbu [expr {round($band * $dbu)}]
set keep_outs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcd_slice"} continue
  # The port edge: the side that the slice's M6 pins stand on
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} { incr west }
    if {[$pin xMax] == [$box xMax]} { incr east }
  }
  if {$west == $east} { error "global_route: [$inst getName] has no single port edge ($west west, $east east)" }
  if {$west > $east} {
    set x_lo [expr {[$box xMin] - $band_dbu}]
    set x_hi [$box xMin]
  } else {
    set x_lo [$box xMax]
    set x_hi [expr {[$box xMax] + $band_dbu}]
  }
  foreach layer {M5 M7} {
    # Straps that cross the band: one that runs the band's whole height
    # narrows it, any other cuts it
    set lo $x_lo
    set hi $x_hi
    set cuts {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
          if {[$sbox xMax] <= $x_lo || [$sbox xMin] >= $x_hi} continue
          if {[$sbox yMax] <= [$box yMin] || [$sbox yMin] >= [$box yMax]} continue
          if {[$sbox yMin] <= [$box yMin] && [$sbox yMax] >= [$box yMax]} {
            if {[$sbox xMin] <= $lo} { set lo [expr {max($lo, [$sbox xMax])}] }
            if {[$sbox xMax] >= $hi} { set hi [expr {min($hi, [$sbox xMin])}] }
          } else {
            lappend cuts [list [$sbox yMin] [$sbox yMax]]
          }
        }
      }
    }
    if {$hi - $lo < 0.1 * $band_dbu} {
      puts "global_route: [$inst getName] $layer band covered by straps"
      continue
    }
    set y [$box yMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_lo cut_hi
      if {$cut_lo > $y} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $lo $y $hi $cut_lo
        incr keep_outs
      }
      set y [expr {max($y, $cut_hi)}]
    }
    if {$y < [$box yMax]} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $lo $y $hi [$box yMax]
      incr keep_outs
    }
    puts [format "global_route: %s %s keep-out x %.3f to %.3f um, %d straps across it" [$inst getName] $layer \
      [expr {$lo / double($dbu)}] [expr {$hi / double($dbu)}] [llength $cuts]]
  }
}
if {$keep_outs < 8} { error "global_route: $keep_outs keep-outs at the slices' port edges, expected at least 8" }
puts "global_route: $keep_outs routing keep-outs on M5 and M7 at the slices' port edges"

# The global router leaves 22% of each layer's tracks to the detailed router.
# The hub's cells in the two channels between the north and south slices
# reach the spine only over the channels' horizontal tracks, and with a
# quarter kept back a clean build overflowed by one track in 10 gcells at
# the east channel's mouth. Placements that kept the first 5 or 10 um of
# each channel clear moved the overflow to the new mouth.
set_global_routing_layer_adjustment M2-$top_layer 0.22

# The router stops with an error on any overflow, so a congested run never
# reaches detailed routing.
global_route -congestion_report_file $out/congestion.rpt -verbose

# Repair with routed wire estimates
# The routed guides read hold worse than placement estimates (in the third
# pass, 2,008 misses down to -71 ps at the hub's rounding registers, against
# a worst of +3.9 ps), so hold is repaired again here.
estimate_parasitics -global_routing
read_flow_constraints
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_iterations 100
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt

# ASAP7's technology LEF has no antenna rules and the kit has no diode, so
# this check can only confirm that nothing is flagged.
check_antennas -report_file $out/antenna.rpt

estimate_parasitics -global_routing
read_flow_constraints
report_stage global_route
write_db $out/global_route.odb
