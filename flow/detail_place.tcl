# Port buffers, repair at the slow corner and legal placement
source [file dirname [info script]]/setup.tcl
load_checkpoint global_place
read_flow_constraints
estimate_parasitics -placement

buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement

# Setup repair, checked at the slow corner with the fast one loaded
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage detail_place
write_db $out/place.odb
write_verilog $out/place.v
