# Routing of the top clock ECO's nets (flow/clock_eco_top.tcl); every other
# wire stays
source [file dirname [info script]]/setup.tcl
load_checkpoint clock_eco_edit
source $flow_dir/clock_wires.tcl

detailed_route -output_drc $out/clock_eco_drc.rpt -droute_end_iter 64 -verbose 1

# The clock nets that the ECO did not edit are listed where the reroute
# changed their wires; a clock net left without a wire fails the stage.
check_clock_wires $out/clock_eco_wires.txt
write_db $out/clock_eco.odb
