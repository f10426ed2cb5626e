# Detailed route on the global route's guides, within the level's layers
source [file dirname [info script]]/setup.tcl
load_checkpoint global_route

detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $out/route.odb
