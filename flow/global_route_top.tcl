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
