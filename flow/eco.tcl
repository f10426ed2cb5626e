# Routed-database ECO: the last slew, setup and hold misses on extracted wires
source [file dirname [info script]]/setup.tcl
# The routing layers are left unset in this session, since they start the
# global router, whose callbacks crash on the resizer's first swap.
read_db $out/route.odb
apply_dont_use
source $platform/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
# The extracted wires come from a session of their own, since the resizer
# refuses to mix them with estimates (EST-0104).
read_spef $out/eco.spef
read_flow_constraints

# Reroute
# On a routed database the detailed router takes the wires of untouched nets
# as fixed shapes and routes every net again over them (387,000 markers in a
# trial), and the resizer's global-route callbacks crash on nets that the
# detailed router wired. So every signal wire and guide goes before the
# edits, which see the extracted wires alone, and both routers run again.
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  $net clearGuides
}
puts "eco: $wires signal wires removed"

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Clock gates with a tied enable
# Synthesis gives each register enable a gate, and at the top three of them
# (the channel loader's entry counts, which load, count or reset in every
# cycle) have their enable tied high. OpenSTA passes no rising edge through
# a gate whose enable is held at 1, so the flow leaves their 54 registers
# untimed, while sign-off times them: in the third pass they clocked up to
# 190 ps after the registers that feed them (hold -140 ps at SS). Such a
# gate passes its clock unchanged, so here it becomes a BUFx12 on the same
# nets, which keeps the arrival that sign-off saw and lets the repairs below
# see those paths. Removing the gates before the tree instead put the
# registers on the tree and its repair then ran out of hold buffers
# (RSZ-0060 at 5,886). The slice has no such gate.
proc tied_high {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set tied_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm ENA] getNet]
  if {$enable ne "NULL" && [tied_high $enable] ne ""} { lappend tied_gates $inst }
}
set db [ord::get_db]
set clock_buffer [$db findMaster BUFx12_ASAP7_75t_L]
foreach inst $tied_gates {
  set name [$inst getName]
  set enable [[$inst findITerm ENA] getNet]
  set tie [tied_high $enable]
  set input [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set buffer [odb::dbInst_create $block $clock_buffer ${name}_tied_gate]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  puts "eco: gate $name has its enable tied high, now [$buffer getName] from [$input getName]"
  # The tie cell goes with its last load.
  if {[llength [$enable getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $enable
  }
}
puts "eco: [llength $tied_gates] gates with a tied enable made buffers"

# Slew, setup and hold on extracted wires
# Buffer removal is left out, because its slew estimate crashed on nets that
# the detailed router had wired (SIGSEGV in getPinGridPositions).
repair_design
repair_timing -setup -repair_tns 100 -max_iterations 50 -skip_buffer_removal
# The full reroute after the edits moves hold slack by up to 11.3 ps (slice
# run 3: a scan path repaired to 10 ps came out at -1.3 ps), so the margin
# is 20 ps.
# At the top the hold repair may use the kit's delay cells (HB1xp67 to
# HB4xp67), which the platform's *xp* pattern bars. HB4xp67 gives about 34 ps
# at FF on 0.378 um, against about 9 ps for a BUFx2 on 0.27 um. The third
# pass's ECO inserted 12,638 BUFx2 (its RSZ-0032 line counts 5,393 places),
# which crowded the spine so that the reroute's global route did not
# converge; with the delay cells at a 20 ps margin it took 7,317 HB4xp67 and
# the global route still overflowed (22,559 after 10 extra iterations), and
# at 10 ps it took 3,056, routed clean after 7 passes, and read worse timing
# at sign-off than the routed database without an ECO (fourth-pass trial;
# the top's default is now TOP_ECO=0). The slice's run 5 was built without
# either change.
set hold_margin 20
if {$level eq "pcd_top"} {
  foreach vt $vts {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_$vt]
  }
  set hold_margin 10
}
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move, or legalizing around them would shift
# thousands of routed neighbours.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# At the top the 5,393 hold buffers of the third pass found no room among the
# held cells (DPL-0036). Every signal net is routed again after this stage,
# so there all cells may move.
if {[catch {detailed_placement} message]} {
  puts "eco: $message, legalizing with every cell free"
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

write_db $out/eco_edit.odb
