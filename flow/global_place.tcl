# Timing-driven global placement, then scan chains by location
source [file dirname [info script]]/setup.tcl
load_checkpoint pdn
read_flow_constraints

global_placement -timing_driven -density 0.60

# Scan chains
# The top's own chains are scan bits 32 to 47, and the APB domain takes the
# last one.
if {$level eq "pcd_slice"} {
  set chain_bits [dict create clk {0 1 2 3 4 5 6 7}]
} else {
  set chain_bits [dict create clk {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46} apb_clk {47}]
}
source $flow_dir/scan_stitch.tcl

# Supplies of the buffers that placement added
global_connect

estimate_parasitics -placement
report_stage global_place
write_db $out/global_place.odb
