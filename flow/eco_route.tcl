# Routing of the ECO's changed nets; every other wire stays
source [file dirname [info script]]/setup.tcl
load_checkpoint eco_edit
source $flow_dir/clock_wires.tcl

# The detailed router routes every net with a non-default rule again, even
# with its wire in place: in slice run 7 exactly the 192 clock trunk nets on
# the double-spacing rule came out with other wires. Their wires already keep
# the rule's spacing, so the rule is taken off for the reroute and put back
# after it.
set ruled {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled [list $net $rule]
    $net setNonDefaultRule NULL
  }
}

detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1

foreach entry $ruled {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

puts "eco: [check_clock_wires $out/eco_clock_wires.txt] clock nets keep their wires"
write_db $out/eco.odb
