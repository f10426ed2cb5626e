# Slice views for the top: one corner per session, the LEF once
source [file dirname [info script]]/setup.tcl
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "place"}]
load_checkpoint $stage
set ::pcd_abstract 1

# A routed slice is timed with its built tree and extracted wires.
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_flow_constraints
  read_spef $out/final.spef
} else {
  read_flow_constraints
  estimate_parasitics -placement
}

set corner [lindex $corner_names 0]
write_timing_model -library_name pcd_slice_$corner -cell_name pcd_slice $out/pcd_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pcd_slice.lef
}

# Insertion delay for the top's tree
# The mean arrival at the slice's registers, in ps; 0 before the tree.
set file [open $out/pcd_slice_insertion_$corner.txt w]
puts $file [format %.1f [mean_clock_arrival core_clk $corner]]
close $file
