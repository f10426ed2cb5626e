# Slice views for the top: one corner per session, the LEF once
source [file dirname [info script]]/setup.tcl
load_checkpoint place
set ::pcd_abstract 1
read_flow_constraints
estimate_parasitics -placement

set corner [lindex $corner_names 0]
write_timing_model -library_name pcd_slice_$corner -cell_name pcd_slice $out/pcd_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pcd_slice.lef
}
