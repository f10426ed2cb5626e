# Top ECO edits, with the top's legalizing window
# The first round starts from the clock ECO's result (ECO_FROM=clock_eco,
# flow/clock_eco_top.tcl), the second from the first's (ECO_FROM=eco).
source [file dirname [info script]]/top_legalize.tcl
set second_round [expr {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) eq "eco"}]

# Slow loads
# repair_design finds a net's slew on the extracted wires but buffers it on
# the net's Steiner estimate, so a net that the router took the long way
# round stays over the limit. In pass 6 the second round found 15 such nets
# and changed none, and 31 pins were over at sign-off. The loads in the far
# half of a net with a load over the margin take a buffer halfway to them.
proc load_xy {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
  } else {
    lassign [$term getAvgXY] found x y
    if {$found} { return [list $x $y] }
    set box [[$term getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_pin {term} {
  if {[string match *dbBTerm* $term]} { return [get_ports [$term getName]] }
  return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc split_slow_loads {limit buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock {}
  foreach net [clock_nets] { dict set clock [$net getName] 1 }
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $clock [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
    if {![llength $loads]} continue
    lassign [load_xy $driver] driver_x driver_y
    set far 0
    set distances {}
    foreach load $loads {
      lassign [load_xy $load] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend distances $distance
      set far [expr {max($far, $distance)}]
    }
    if {$far < 20 * $dbu} continue
    set slow 0
    foreach load $loads {
      set pin [load_pin $load]
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
        set slow 1
        break
      }
    }
    if {!$slow} continue
    set moved {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads distance $distances {
      if {$distance < $far / 2} continue
      lappend moved $load
      lassign [load_xy $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $moved]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $moved]) / 2.0 / $dbu}]
    lappend splits [list [$net getName] $moved $x $y]
  }

  set round [expr {$::second_round ? "second" : "first"}]
  set index 0
  foreach split $splits {
    lassign $split name moved x y
    incr index
    puts [format "eco: %s, %d loads to a buffer at (%.1f, %.1f) um" $name [llength $moved] $x $y]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins [lmap load $moved { load_pin $load }] \
      -location [list $x $y] -buffer_name slew_split_${round}_$index -net_name slew_split_${round}_net$index
  }
  return [llength $splits]
}

# The ECO's slew repair is followed by the split, within 10% of the limit
# for the wires that the reroute lengthens.
rename repair_design repair_design_alone
proc repair_design {args} {
  repair_design_alone {*}$args
  puts "eco: [split_slow_loads 225.0 BUFx4f_ASAP7_75t_L] nets split"
}
# Later rounds resize cells only. In release 1.0 the second round cloned a
# gate on the worst driver's net and timed the new nets on no parasitics: it
# read +20.2 ps where the reroute then gave -7.7 ps, against +3.8 ps before
# the round. A resized cell keeps its nets and their extracted wires.
# The resizer times a resized cell's nets on global-routing estimates,
# which can read well ahead of their extracted wires, so the setup repair
# is read again on the extraction and repeated, up to three passes, until
# the core clock's worst path meets the margin there. In a trial on the
# thirteenth pass's finished top, one pass read +27.9 ps on its estimates
# where the extraction gave +13.8 ps, and a second pass gave +20.4 ps.
proc core_setup_worst {} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group core_clk] 0]
  return [get_property $path slack]
}
if {$second_round} {
  rename repair_timing repair_timing_any_move
  proc repair_timing {args} {
    global out
    if {"-setup" ni $args} {
      return [repair_timing_any_move {*}$args]
    }
    lappend args -skip_gate_cloning -skip_buffering
    for {set pass 1} {$pass <= 3} {incr pass} {
      repair_timing_any_move {*}$args
      global_route -end_incremental
      read_spef $out/eco.spef
      global_route -start_incremental
      set worst [core_setup_worst]
      puts [format "eco: setup pass %d reads %.1f ps on the extracted wires" $pass $worst]
      if {$worst >= 20.0} break
    }
  }
}
source [file dirname [info script]]/eco.tcl
