# Clock tree procedures of both levels

# A hardened block reads as a sequential cell through its timing view, so
# the leaf procs leave blocks out. Trimmed as a leaf, each slice pin went 20
# buffers late. The SRAMs keep their leaf's own arrival too, since their
# inputs need hold margin more than their outputs need setup margin.
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUFx*_ASAP7_* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[clock_leaves $output] }
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[clock_leaves $output] }
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      set sinks 1
    }
  }
  if {$sinks} { lappend leaves $net }
  return $leaves
}

# Register clock pins on a leaf net
# A clock gate reads as sequential too. Where the tree puts gates and
# registers on one net, a gate counted as a leaf sink took the trim buffers
# ahead of its whole branch (93 ps on the top's hub gates in a trial).
proc leaf_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return $pins
}

# Buffer-driven nets of the tree below a net, through buffers only
proc buffer_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUFx*_ASAP7_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend nets [list $output $inst] {*}[buffer_nets $output]
  }
  return $nets
}

# SRAM clock pins onto the register tree
# Each SRAM hangs, through a buffer of its own, on the tree net within 80 um
# of its pin whose arrival puts the SRAM 20 ps before the registers' mean at
# SS. An
# early SRAM clock gives its read data, the slice's one-cycle operand path,
# more time and its inputs more hold margin, which the SRAM needs at every
# corner. Hung on the nearest leaf instead, the SRAMs clocked 30 to 70 ps
# after the mean in the slice and the symbol queue 51 ps after it at the top,
# where its inputs from the ports then missed hold by 67 ps.
proc hang_srams {sram_clocks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {[mean_clock_arrival core_clk slow] - 20.0}]
  # The SRAM's buffer and its wire to the pin took 55 to 60 ps at SS in the
  # slice.
  set step 55.0
  foreach entry $sram_clocks {
    lassign $entry iterm old_net
    lassign [$iterm getAvgXY] found x y
    # The worst slack brings the arrivals up to date after the last buffer.
    sta::worst_slack_cmd max
    set best ""
    set best_cost 1e18
    foreach candidate [buffer_nets $old_net] {
      lassign $candidate net driver
      # Another SRAM's buffer serves that SRAM alone.
      if {[string match sram_clock* [$driver getName]]} continue
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$distance > 80.0} continue
      set time [arrival [$driver getName]/Y slow]
      set cost [expr {abs($time + $step - $target) + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best [list $net $driver $time]
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "no tree net within 80 um of [[$iterm getInst] getName]/clk"
    }
    lassign $best net driver time
    $iterm connect $net
    # A connection made in the database leaves the resizer's parasitics
    # stale, and insert_buffer then stops (EST-0104) until they are estimated.
    estimate_parasitics -placement
    # The buffer stands 10 um from the pin, since the pin's 25 fF at the end
    # of a long wire sets its slew. Halfway to the pin, 33.5 um from it, the
    # slice's bank0_hi saw 64.7 ps at SS, against 31.5 ps at 12 um. The wire
    # to the buffer is cut like any other long tree wire.
    lassign [$driver getLocation] driver_x driver_y
    set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set fraction [expr {$length > 20.0 ? 10.0 / $length : 0.5}]
    set name [[$iterm getInst] getName]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $name/clk] \
      -location [list [expr {($x + $fraction * ($driver_x - $x)) / $dbu}] [expr {($y + $fraction * ($driver_y - $y)) / $dbu}]] \
      -buffer_name sram_clock_buffer -net_name sram_clock
    set buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    lassign [[$net getFirstOutput] getAvgXY] found from_x from_y
    split_wire $buffer_input $from_x $from_y $::clock_wire_limit
    puts [format "cts: %s clocked from %s (%.1f ps at SS, target %.1f ps)" $name [$net getName] $time $target]
    estimate_parasitics -placement
  }
}

# Clock gates in the fast flavour
# The RTL's root gate is an RVT ICGx2 and synthesis gives ICGx1 gates. With
# those and LVT buffers the slice's registers clocked at 420 to 475 ps at the
# slow corner. A root gate drives a trunk and each split gate up to 48
# registers, so both take a stronger SLVT cell.
proc resize_clock_gates {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} continue
    set cell [expr {[string match *u_root_gate* [$inst getName]] ? "ICGx4_ASAP7_75t_SL" : "ICGx2_ASAP7_75t_SL"}]
    if {$master ne $cell} {
      replace_cell [get_cells [$inst getName]] $cell
      incr count
    }
  }
  return $count
}

# Trunk wires
# Nets that drive only tree cells take double spacing on the upper clock
# layers, for less coupling. Leaf nets keep the default rule, since they
# reach the register pins on M4. The width stays the default: M4 to M7 take
# rectangles only, and double-width wires left 21 markers on M5 and 3 on M6
# where they met their vias (Rect Only), still there after 49 passes of the
# detailed router in the slice's sixth run.
proc trunk_nets {net} {
  set nets {}
  if {![llength [leaf_sinks $net]]} { lappend nets $net }
  foreach child [tree_children $net] {
    set output [branch_output $child]
    if {$output ne "NULL"} { lappend nets {*}[trunk_nets $output] }
  }
  return $nets
}

proc apply_trunk_rule {root_net layers} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set spacings {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name clock_trunk -spacing $spacings
  set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  set trunks [trunk_nets $root_net]
  foreach net $trunks { $net setNonDefaultRule $rule }
  return [llength $trunks]
}

# Loads of a net as timer pins
proc net_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  return [pin_objects $pins]
}

# A strong buffer at the clock port takes every load of the port's net, so
# that the port's driver sees one short wire. Returns the buffer's output net.
# insert_buffer appends a number to the names it is given, so the buffer is
# found as the port net's one load.
proc clock_entry {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set die [$block getDieArea]
  set x [expr {min(max($x, [$die xMin] / double($dbu) + 1.0), [$die xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max($y, [$die yMin] / double($dbu) + 1.0), [$die yMax] / double($dbu) - 1.0)}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [net_loads $net] \
    -location [list $x $y] -buffer_name clock_entry -net_name clock_trunk
  set entry [[lindex [$net getITerms] 0] getInst]
  return [[$entry findITerm Y] getNet]
}

# Clock arrival of a pin at one corner, in ps
proc arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
}

# Small buffers ahead of the pins until, with the delay behind them, they
# reach the registers' mean arrival at the slow corner
proc delay_to_mean {pins behind name} {
  set mean [mean_clock_arrival core_clk slow]
  lassign [split [lindex $pins 0] /] inst_name pin_name
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stages 0
  while {[arrival [lindex $pins 0] slow] + $behind < $mean - 8 && $stages < 40} {
    incr stages
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set mean [mean_clock_arrival core_clk slow]
  }
  return $stages
}

# get_pins on a list loses names with escaped brackets, so one name at a time
proc pin_objects {names} {
  set pins {}
  foreach name $names { lappend pins {*}[get_pins $name] }
  return $pins
}

# Registers without a rising core_clk edge (an inverted or a stopped clock)
# are left out, and a leaf of only those reads as infinitely early.
proc mean_arrival {pins corner} {
  global unclocked
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[catch {arrival $pin $corner} time]} {
      if {![info exists unclocked($pin)]} {
        set unclocked($pin) 1
        puts "cts: no rising core_clk edge at $pin"
      }
      continue
    }
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$count ? $sum / $count : -1e9}]
}

# Branch push
# A branch of the tree whose leaves all clock well before the target takes
# the common part of their trim ahead of its own input, top down from the
# root. That saves buffers against a trim at every leaf, and a clock gate
# that is pushed gives its enable, which may come from a port (res_valid),
# the time by which it sat early in the tree. Branches that reach a hardened
# block are never pushed, since the block's pin has its own delay.
proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUFx*_ASAP7_* $master] || [string match ICG* $master]} {
      lappend children $inst
    }
  }
  return $children
}

proc branch_output {inst} {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  return [$output getNet]
}

proc branch_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# Latest leaf mean below a net, or -1 where a hardened block hangs below it
proc branch_latest {net} {
  if {$net eq "NULL"} { return -1e9 }
  set latest -1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && ![string match fakeram_* [$master getName]]} { return -1 }
  }
  set pins [leaf_sinks $net]
  if {[llength $pins]} { set latest [mean_arrival $pins slow] }
  foreach child [tree_children $net] {
    set below [branch_latest [branch_output $child]]
    if {$below == -1} { return -1 }
    set latest [expr {max($latest, $below)}]
  }
  return $latest
}

proc push_branches {net target pushed_before} {
  global push_index
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  foreach inst [tree_children $net] {
    set latest [branch_latest [branch_output $inst]]
    if {$latest == -1} {
      incr added [push_branches [branch_output $inst] $target $pushed_before]
      continue
    }
    if {$latest < 0} continue
    set room [expr {$target - $latest - $pushed_before}]
    set stages [expr {int(($room - 10.0) / 20.0)}]
    if {$stages > 0} {
      set name [$inst getName]
      lassign [[$inst findITerm [branch_input $inst]] getAvgXY] found x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $name/[branch_input $inst]] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clock_push_$push_index -net_name clock_push_$push_index
        incr push_index
        incr added
      }
      puts [format "cts: branch %s leaves up to %.1f ps, %d stages ahead of it" $name $latest $stages]
    }
    # One stage adds about 20 ps, and each branch below finds its own room.
    incr added [push_branches [branch_output $inst] $target [expr {$pushed_before + 20.0 * max($stages, 0)}]]
  }
  return $added
}

# Leaf trim
# The tree builder balances gated branches only coarsely, and late leaves
# launching into early ones cost setup. Each leaf that clocks more than the
# trim window before the registers' mean gets a chain of small buffers ahead
# of its sinks, until it is within 10 ps of the window's lower edge. Leaves
# later than that are left alone: trimming to the latest leaf put every
# register of the slice 60 to 90 ps later than its tree. The buffers are SLVT
# like the tree, so that a trimmed leaf keeps its place at every corner.
set trim_window 15.0

proc trim_leaves {root_net {floor 0.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  estimate_parasitics -placement
  mean_clock_arrival core_clk slow
  # Leaves by their sinks, since each buffer moves the sinks to a new net
  set leaves {}
  set weighted {}
  set means {}
  foreach net [clock_leaves $root_net] {
    set pins [leaf_sinks $net]
    set mean [mean_arrival $pins slow]
    if {$mean < 0} continue
    lappend leaves $pins
    lappend means $mean
    foreach pin $pins { lappend weighted $mean }
  }
  set weighted [lsort -real $weighted]
  set register_mean [expr {[tcl::mathop::+ {*}$weighted] / [llength $weighted]}]
  global trim_window
  set target [expr {max($register_mean - $trim_window, $floor)}]
  puts [format "cts: %d leaves, register arrivals %.1f to %.1f ps, mean %.1f ps, trim target %.1f ps" \
    [llength $leaves] [lindex $weighted 0] [lindex $weighted end] $register_mean $target]
  set index 0
  global push_index
  set push_index 0
  set inserted [push_branches $root_net $target 0.0]
  estimate_parasitics -placement
  mean_clock_arrival core_clk slow

  for {set pass 0} {$pass < 4} {incr pass} {
    set added 0
    foreach pins $leaves {
      set mean [mean_arrival $pins slow]
      if {$mean < 0} continue
      # One stage adds about 20 ps at the slow corner; the first pass stops
      # a stage short and the later ones add one at a time.
      set stages [expr {$pass == 0 ? int(($target - $mean) / 20.0) - 1 : ($mean < $target - 10 ? 1 : 0)}]
      if {$stages <= 0} continue
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [split $pin /] inst_name pin_name
        lassign [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set x [expr {$x / [llength $pins] / $dbu}]
      set y [expr {$y / [llength $pins] / $dbu}]
      # A BUFx2 on more than eight clock pins gave up to 81 ps of slew at
      # the typical corner, over the limit of 60 ps.
      set loads [llength $pins]
      set cell [expr {$loads > 16 ? "BUFx8_ASAP7_75t_SL" : ($loads > 8 ? "BUFx4_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL")}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $cell -load_pins [pin_objects $pins] \
          -location [list $x $y] -buffer_name clock_trim_$index -net_name clock_trim_$index
        incr index
        incr added
      }
    }
    incr inserted $added
    estimate_parasitics -placement
    mean_clock_arrival core_clk slow
    puts "cts: trim pass $pass added $added buffers"
    if {!$added && $pass > 0} break
  }
  return $inserted
}

# Long clock wires
set clock_wire_limit 35.0
# A tree wire longer than the limit is cut into equal lengths below it by
# repeaters. One repeater halfway on the slice's 87 um root wire still left
# 61.6 ps of slew at SS at its input, since that wire runs on M4 and M5 at
# about 53 ohm/um.
proc split_wire {iterm from_x from_y limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set distance [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($dbu)}]
  set pieces [expr {int(ceil($distance / $limit))}]
  set load $iterm
  for {set piece [expr {$pieces - 1}]} {$piece > 0} {incr piece -1} {
    set fraction [expr {double($piece) / $pieces}]
    set name [[$load getInst] getName]/[[$load getMTerm] getName]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins $name] \
      -location [list [expr {($from_x + $fraction * ($x - $from_x)) / $dbu}] [expr {($from_y + $fraction * ($y - $from_y)) / $dbu}]] \
      -buffer_name clock_repeater -net_name clock_segment
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
  }
  return [expr {$pieces - 1}]
}

proc repeat_long_wires {net limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUFx*_ASAP7_* $master] && ![string match ICG* $master]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance <= $limit} continue
      set count [split_wire $iterm $driver_x $driver_y $limit]
      puts [format "cts: %d repeaters ahead of %s/%s, %.1f um from its driver" $count [$inst getName] [[$iterm getMTerm] getName] $distance]
      incr added $count
    }
  }
  foreach child [tree_children $net] {
    set output [branch_output $child]
    if {$output ne "NULL"} { incr added [repeat_long_wires $output $limit] }
  }
  return $added
}
