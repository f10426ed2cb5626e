# Routing of the ECO's changed nets; every other wire stays
source [file dirname [info script]]/setup.tcl
load_checkpoint eco_edit
source $flow_dir/clock_wires.tcl

# The trunk nets keep their non-default rule, so that the changed nets keep
# the double spacing from them. The router writes those nets' wires back in
# another encoding; the check below compares their shapes.
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1

puts "eco: [check_clock_wires $out/eco_clock_wires.txt] clock nets keep their wires"
write_db $out/eco.odb
