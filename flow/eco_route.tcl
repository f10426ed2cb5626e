# Routing of the ECO's changed nets; every other wire stays
source [file dirname [info script]]/setup.tcl
load_checkpoint eco_edit
source $flow_dir/clock_wires.tcl

# Pins that an earlier attempt found no access point for (flow/eco_route.sh):
# their nets lose their wires and are routed anew. A clock net is never
# among them, since the check below would fail on it.
set pin_list $out/eco_route_pins.txt
if {[file exists $pin_list]} {
  set block [ord::get_db_block]
  set clock_names {}
  foreach net [clock_nets] { dict set clock_names [$net getName] 1 }
  set handle [open $pin_list]
  while {[gets $handle pin] >= 0} {
    if {$pin eq ""} continue
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco_route: no instance $inst_name for pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_route: no net on pin $pin" }
    set net [$iterm getNet]
    if {[dict exists $clock_names [$net getName]]} { error "eco_route: pin $pin is on clock net [$net getName]" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco_route: [$net getName] routed anew (pin $pin without access point before)"
  }
  close $handle
}

# The trunk nets keep their non-default rule, so that the changed nets keep
# the double spacing from them. The router writes those nets' wires back in
# another encoding; the check below compares their shapes.
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1

# The routed database is kept under another name if the check fails, for
# the inspection of the changed clock wires.
write_db $out/eco_routed.odb
set rerouted [check_clock_wires $out/eco_clock_wires.txt]

# A clock net rerouted beyond the tolerance is judged by its loads' arrivals.
if {[llength $rerouted]} {
  time_routed_wires $out/eco_route_check.spef
  check_clock_arrivals $out/eco_clock_arrivals.txt $rerouted
}
file rename -force $out/eco_routed.odb $out/eco.odb
