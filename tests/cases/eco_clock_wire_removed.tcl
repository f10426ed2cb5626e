# The ECO's clock-wire check must fail once a clock net's wire differs from
# the one written before the edits.
source flow/setup.tcl
read_db $out/eco.odb
source $flow_dir/clock_wires.tcl
set net [lindex [clock_nets] 5]
puts "case: the wire of [$net getName] removed"
odb::dbWire_destroy [$net getWire]
check_clock_wires $out/eco_clock_wires.txt
