# Global route, congestion over the SRAM columns, antenna check
source [file dirname [info script]]/setup.tcl
load_checkpoint repair_timing
set ::clock_tree_built 1
set block [ord::get_db_block]
set top_layer [expr {$level eq "pcd_slice" ? "M6" : "M7"}]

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

# A quarter of each layer's tracks is kept back for the detailed router.
set_global_routing_layer_adjustment M2-$top_layer 0.25

# The router stops with an error on any overflow, so a congested run never
# reaches detailed routing.
global_route -congestion_report_file $out/congestion.rpt -verbose

# Repair with routed wire estimates
# The placement estimate reads setup 40 ps better than the routed guides, and
# sign-off found slews over the limit on long nets that it never saw.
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

# M6 crossings of each SRAM column
# A net crosses a column when its M6 guides beside the column reach both of
# its sides. The free tracks are those of M6 over the column's height.
if {$level eq "pcd_slice"} {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set pitch [$m6 getPitch]
  set columns {}
  foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [$box xMin]
    if {![dict exists $columns $x]} {
      dict set columns $x [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign [dict get $columns $x] x_min y_min x_max y_max
      dict set columns $x [list $x_min [expr {min($y_min, [$box yMin])}] $x_max [expr {max($y_max, [$box yMax])}]]
    }
  }
  set congestion [open $out/sram_columns.rpt w]
  dict for {x column} $columns {
    lassign $column x_min y_min x_max y_max
    set crossing 0
    foreach net [$block getNets] {
      set left $x_max
      set right $x_min
      foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $m6} continue
        set box [$guide getBox]
        if {[$box yMax] > $y_min && [$box yMin] < $y_max} {
          set left [expr {min($left, [$box xMin])}]
          set right [expr {max($right, [$box xMax])}]
        }
      }
      if {$left <= $x_min && $right >= $x_max} {
        incr crossing
      }
    }
    set tracks [expr {($y_max - $y_min) / $pitch}]
    set dbu [$block getDbUnitsPerMicron]
    puts $congestion [format "column x %.2f to %.2f um: %d nets cross on M6, %d M6 tracks" \
      [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] $crossing $tracks]
  }
  close $congestion
  puts [exec cat $out/sram_columns.rpt]
}

# ASAP7's technology LEF has no antenna rules and the kit has no diode, so
# this check can only confirm that nothing is flagged.
check_antennas -report_file $out/antenna.rpt

estimate_parasitics -global_routing
read_flow_constraints
report_stage global_route
write_db $out/global_route.odb
