# Top clock ECO on the routed database, ahead of the timing ECO
#
# The clock stage works on placement estimates. The router can then take a
# clock net the long way round, and two faults show only on the routed top:
# a clock pin over the slew limit, and registers on port paths that clock
# too late for the port-skew limit. In the eleventh pass the router took two
# tree nets beside the sign queue's SRAM 94 and 105 um for loads some 30 um
# apart: three repeater inputs read 60.9 to 73.2 ps at SS, and the 32
# sgn_tdata[31:0] registers, behind a gate at the end of that branch, clocked
# 62.3 ps after the port registers' mean against 44.4 ps. Both are mended
# here on the extracted wires, by rules, and the changed clock nets alone are
# routed again (flow/clock_eco_route.tcl). The timing ECO that follows then
# repairs setup and hold on the new arrivals.
source [file dirname [info script]]/setup.tcl
load_checkpoint route
separate_net_names
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_spef $out/eco.spef
read_flow_constraints
source $flow_dir/clock_trim.tcl
source $flow_dir/clock_wires.tcl
source $flow_dir/top_legalize.tcl

# Limits, as the specification's sign-off gives them for ASAP7: 60 ps of
# clock slew and 5% of the 888 ps period of port skew. The rules act at 95%
# and 80% of them, for the wires that the reroute changes.
set slew_limit 60.0
set slew_target [expr {0.95 * $slew_limit}]
set skew_limit [expr {0.05 * 888.0}]
set skew_target [expr {0.8 * $skew_limit}]
# A moved gate's new wire is at most 40 um long, or 55 um where no nearer
# net brings its registers within the target. In the eleventh pass the
# sgn_tdata[31:0] gate's nearest net up the tree (35 um) left them 44.7 ps
# after the mean, and the next (50 um) 29.6 ps, at 34.7 ps of slew on the
# gate's pin (a trial of this stage on the routed top).
set move_distances {40.0 55.0}
# Slow loads further apart than this take a driver each.
set group_span 10.0

set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set edited_nets {}
set moved_cells {}
proc mark_edited {net} {
  global edited_nets
  dict set edited_nets [$net getName] 1
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_slew {iterm} {
  set pin [get_pins [pin_name $iterm]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc location_um {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The clock wires before the edits, for the report after the reroute
write_clock_wires $out/clock_eco_wires_before.txt
global_route -start_incremental

# Late port registers
# Registers on port paths in the core clock's domain, the slices' and the
# SRAMs' pins aside, are held to their mean arrival at SS. Each group that
# clocks more than the target after it, behind one clock gate (or one leaf
# buffer where there is none), takes its gate up the tree to the net that
# brings the group nearest the mean, within the move distance.
set port_registers {}
proc add_register {pin} {
  global port_registers
  if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst]} return
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} return
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} return
  dict set port_registers [pin_name $clock] $clock
}
# The data ports: scan, test and reset inputs reach registers of their own.
set data_inputs [lmap port [all_inputs -no_clocks] {
  expr {[regexp {^(scan_|test_mode$|rst_n$|apb_rst_n$)} [get_full_name $port]] ? [continue] : $port}
}]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] { add_register $pin }
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 20 -unique_paths_to_endpoint] {
  add_register [get_property $path startpoint]
}
set times {}
dict for {name iterm} $port_registers {
  if {[catch {arrival $name slow} time]} { dict unset port_registers $name; continue }
  dict set times $name $time
}
if {![dict size $times]} { error "clock eco: no registers on port paths" }
set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
set late {}
dict for {name time} $times {
  if {$time - $mean <= $skew_target} continue
  # The group's mover: the first gate up the tree, or the leaf buffer
  set iterm [dict get $port_registers $name]
  set mover ""
  set leaf ""
  set up $iterm
  while 1 {
    set net [$up getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} { set mover $inst; break }
    if {![string match BUFx* $cell]} break
    if {$leaf eq ""} { set leaf $inst }
    set up [$inst findITerm A]
  }
  if {$mover eq ""} { set mover $leaf }
  if {$mover eq ""} {
    puts [format "clock eco: %s %.1f ps after the port registers' mean, without a gate or buffer to move" $name [expr {$time - $mean}]]
    continue
  }
  dict lappend late [$mover getName] [expr {$time - $mean}]
}
puts [format "clock eco: %d registers on port paths, mean %.1f ps at SS, %d gates or buffers over %.1f ps after it" \
  [dict size $times] $mean [dict size $late] $skew_target]

set moves 0
dict for {name lates} $late {
  set inst [$block findInst $name]
  set cell [[$inst getMaster] getName]
  set input [$inst findITerm [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
  set now [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set worst [tcl::mathfunc::max {*}$lates]
  set first [[[$input getNet] getFirstOutput] getInst]
  set start [arrival [$first getName]/Y slow]
  lassign [location_um $inst] x y
  set choice ""
  foreach move_distance $move_distances {
    set best $worst
    set up [$first findITerm A]
    while 1 {
      set net [$up getNet]
      if {$net eq "NULL"} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set upper [$driver getInst]
      if {![string match BUFx* [[$upper getMaster] getName]]} break
      set gain [expr {$start - [arrival [$upper getName]/Y slow]}]
      lassign [location_um $upper] upper_x upper_y
      set distance [expr {abs($upper_x - $x) + abs($upper_y - $y)}]
      if {$distance <= $move_distance && abs($worst - $gain) < abs($best) && $now - $gain > -$skew_target} {
        set best [expr {$worst - $gain}]
        set choice [list $net $gain $distance]
      }
      set up [$upper findITerm A]
    }
    if {$choice ne "" && $best <= $skew_target} break
  }
  if {$choice eq ""} {
    puts [format "clock eco: %s stays, its registers %.1f to %.1f ps after the mean; no net up the tree within %.0f um serves" \
      $name [tcl::mathfunc::min {*}$lates] $worst [lindex $move_distances end]]
    continue
  }
  lassign $choice net gain distance
  set old [$input getNet]
  $input disconnect
  $input connect $net
  mark_edited $old
  mark_edited $net
  # A buffer left without loads goes with its net.
  while {$old ne "NULL" && [llength [net_loads $old]] == 0} {
    set driver [$old getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match BUFx* [[$buffer getMaster] getName]]} break
    set above [[$buffer findITerm A] getNet]
    dict unset edited_nets [$old getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $above
    mark_edited $old
  }
  incr moves
  puts [format "clock eco: %s (%d port registers, %.1f ps after the mean at worst) moved up %.1f ps to %s, %.1f um away" \
    $name [llength $lates] $worst $gain [$net getName] $distance]
}

# Slow clock pins
# Decided, as the moves above, on the extracted wires. The loads of a tree
# buffer that read over the target are grouped by location, and each group
# takes a copy of the buffer on the same input net, beside the group's load
# nearest its centre, so that the loads keep their stage count and lose the
# long wire. Where every load is slow, the first group takes the buffer
# itself. In the eleventh pass a trim BUFx2 drove two registers 40 um apart;
# moved beside one of them, it left the other at 67.4 ps (a trial).
proc slow_groups {slow span} {
  set groups {}
  foreach iterm $slow {
    lassign [location_um [$iterm getInst]] x y
    set placed 0
    set index 0
    foreach group $groups {
      lassign [location_um [[lindex $group 0] getInst]] group_x group_y
      if {abs($x - $group_x) + abs($y - $group_y) <= $span} {
        lset groups $index [concat $group [list $iterm]]
        set placed 1
        break
      }
      incr index
    }
    if {!$placed} { lappend groups [list $iterm] }
  }
  return $groups
}

proc group_site {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $group {
    lassign [location_um [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $group]}]
  set centre_y [expr {$sum_y / [llength $group]}]
  set site ""
  set nearest ""
  foreach iterm $group {
    lassign [location_um [$iterm getInst]] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set site [[$iterm getInst] getLocation]
    }
  }
  return $site
}

set copies 0
set moved_drivers 0
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUFx* [[$inst getMaster] getName]]} continue
  set slow {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [pin_slew $iterm]
    if {$slew > $slew_target} {
      lappend slow $iterm
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {![llength $slow]} continue
  set input [[$inst findITerm A] getNet]
  mark_edited $input
  mark_edited $net
  set groups [slow_groups $slow $group_span]
  puts [format "clock eco: %s (%s) has %d of %d loads over %.1f ps at SS, up to %.1f ps, in %d groups" \
    [$net getName] [[$inst getMaster] getName] [llength $slow] [llength [net_loads $net]] $slew_target $worst [llength $groups]]
  if {[llength $slow] == [llength [net_loads $net]]} {
    set groups [lassign $groups group]
    set site [group_site $group]
    $inst setLocation {*}$site
    dict set moved_cells [$inst getName] 1
    incr moved_drivers
    puts [format "clock eco:   its driver %s moves to (%.1f, %.1f) um beside %s" [$inst getName] \
      [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}] \
      [join [lmap iterm $group { pin_name $iterm }] " "]]
  }
  foreach group $groups {
    set site [group_site $group]
    incr copies
    set copy [odb::dbInst_create $block [$inst getMaster] clock_eco_copy$copies]
    [$copy findITerm A] connect $input
    set copy_net [odb::dbNet_create $block clock_eco_net$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    $copy setLocation {*}$site
    $copy setPlacementStatus PLACED
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    mark_edited $copy_net
    puts [format "clock eco:   a copy of %s at (%.1f, %.1f) um takes %s" [$inst getName] \
      [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}] \
      [join [lmap iterm $group { pin_name $iterm }] " "]]
  }
}

# New and moved cells find sites; every other cell stays where it was routed.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && ![dict exists $moved_cells [$inst getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# The edited nets lose their wires and are routed again, as are the nets of
# any cell that legalizing moved.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { mark_edited [$iterm getNet] }
  }
}
foreach name [dict keys $edited_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/clock_eco_congestion.rpt

# The clock nets that keep their wires, for the report after the reroute
set handle [open $out/clock_eco_wires_before.txt]
set kept [open $out/clock_eco_wires.txt w]
while {[gets $handle line] >= 0} {
  if {![dict exists $edited_nets [lindex $line 0]]} { puts $kept $line }
}
close $handle
close $kept
file rename -force $out/clock_eco_wires_before.txt.shapes $out/clock_eco_wires.txt.shapes
file delete $out/clock_eco_wires_before.txt
puts "clock eco: $copies driver copies, $moved_drivers drivers moved, $moves gates or buffers moved, [dict size $edited_nets] nets to route again"
write_db $out/clock_eco_edit.odb
