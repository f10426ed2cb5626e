# Top clock tree: slices tapped at the root, SRAM clock pins, final trim to the slices' registers
source [file dirname [info script]]/setup.tcl
load_checkpoint place
read_flow_constraints
set block [ord::get_db_block]
source $flow_dir/clock_trim.tcl
# The tree's repeaters stand on the straight line between their driver and
# load, which may cross a slice. In a trial one of them found no site within
# the default window at the stage's last legalizing step (DPL-0036).
source $flow_dir/top_legalize.tcl

# Insertion delay of the slices' registers behind their clock pin, measured
# on the routed slice at each corner
foreach corner $corner_names {
  set file [open $slice_dir/pcd_slice_insertion_$corner.txt]
  set insertion($corner) [string trim [read $file]]
  close $file
}
if {$insertion(slow) <= 0} {
  error "the slice views have no clock tree: build them from the routed slice (SLICE_VIEW_STAGE=final)"
}

# SRAM and slice clock pins off the tree
# The SRAMs hang on the register leaf nearest their pin after the tree, as in
# the slice. Left on the tree, the slices were balanced by the insertion delay
# of their timing view, but the tree builder reached their pins at 251 ps at
# SS, so it delayed the top's registers to a mean of 532 ps to line them up
# with the slices' registers. The slices are therefore tapped at the root
# after the tree, through one buffer at the die centre where their four pins
# meet, and the top's registers then need only a small trim.
set sram_clocks {}
set slice_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  } elseif {$master eq "pcd_slice"} {
    set iterm [$inst findITerm clk]
    lappend slice_clocks $iterm
    $iterm disconnect
  }
}

# Large clock gates split by location, before the tree is built
source $flow_dir/clock_gate_split.tcl

# A gate whose registers span more than 40 um is split too. Gates whose
# registers lay 70 um apart drove repeaters behind them and clocked 60 to
# 100 ps after the bulk of the leaves (a placement trial).
puts "cts: [split_clock_gates 48 40.0] clock-gate copies"
detailed_placement
# A split enable now reaches several gates across the spine.
estimate_parasitics -placement
repair_design
puts "cts: [resize_clock_gates] clock gates resized"
detailed_placement

# Clock entry
# The clock enters on the north edge, about 140 um from the die centre where
# the slices' four clock pins meet. One strong buffer at the port drives a
# trunk to the centre, where one buffer starts the top's tree and, after the
# tree, another drives the slices' pins, so that the two levels share the
# trunk. Tapped straight from the port, the slices' pins clocked at 155 ps at
# SS, and their registers 120 ps after the top's.
set trunk_net [clock_entry clk]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
# Two repeaters split the trunk in thirds. Undivided, it gave the centre
# buffer 200 ps of slew at SS on placement estimates.
lassign [[[$trunk_net getFirstOutput] getInst] getLocation] entry_x entry_y
foreach fraction {0.333 0.667} {
  set x [expr {$entry_x / double($dbu) + $fraction * ($centre_x - $entry_x / double($dbu))}]
  set y [expr {$entry_y / double($dbu) + $fraction * ($centre_y - $entry_y / double($dbu))}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [net_loads $trunk_net] \
    -location [list $x $y] -buffer_name clock_repeater -net_name clock_trunk
  foreach iterm [$trunk_net getITerms] {
    if {![$iterm isOutputSignal]} { set trunk_net [[[$iterm getInst] findITerm Y] getNet] }
  }
}
# The centre buffer is a BUFx24, a cell outside the tree builder's list: it
# takes a net whose driver is one of its own buffers as built and skips it
# (CTS-0105), which left the whole top on one BUFx16f (930 ps at SS).
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins [net_loads $trunk_net] \
  -location [list $centre_x $centre_y] -buffer_name clock_centre -net_name clock_root
detailed_placement

# Tree
# SLVT buffers as in the slice. The tree builder takes the clock gates for
# sinks with an insertion delay of their own and balanced them with 88 delay
# buffers, 9 to 11 on every path, which left the registers at 377 to 494 ps
# at SS (fifth pass). Without that balancing the registers came out at 308
# to 512 ps (p5 to p95 349 to 427) on a tree 45 ps shorter, and the common
# delay and the trim below line them up.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -no_insertion_delay -apply_ndr none -distance_between_buffers 50
set_propagated_clock [all_clocks]

# First buffers beside their gates
# A split gate stands where the legalizer found room near its enable, and
# the tree's first buffer at the centre of its registers. In release 1.0 two
# ICGx2 gates in the spine drove their first buffer 19 um away, the router
# took both nets some 90 um round the crowded rows, and the gates' outputs
# read 101 and 69 ps at SS. The first buffer now stands beside its gate, so
# that a BUFx16f drives that wire.
#
# In the ninth pass one gate stood in the west lane beside the sign queue's
# SRAM with its buffer's loads in the east lane, and the router took that
# BUFx16f net about 97 um round the SRAM (69.1 ps at SS). A gate whose
# buffer's loads lie across a queue SRAM in its row band therefore moves to
# the loads' centre with its buffer, and only its enable crosses the SRAM.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} { lappend srams [$inst getBBox] }
}
set moved_buffers 0
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUFx* [[$buffer getMaster] getName]]} continue
  lassign [$inst getLocation] gate_x gate_y
  lassign [$buffer getLocation] x y

  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
    incr count
  }
  set across 0
  if {$count} {
    set centre_x [expr {round($sum_x / $count)}]
    set centre_y [expr {round($sum_y / $count)}]
    foreach box $srams {
      set low [expr {[$box yMin] - 5 * $dbu}]
      set high [expr {[$box yMax] + 5 * $dbu}]
      if {$gate_y < $low || $gate_y > $high || $centre_y < $low || $centre_y > $high} continue
      if {($gate_x < [$box xMin] && $centre_x > [$box xMax]) || ($gate_x > [$box xMax] && $centre_x < [$box xMin])} {
        set across 1
      }
    }
  }
  if {$across} {
    $inst setLocation $centre_x $centre_y
    $buffer setLocation $centre_x $centre_y
    puts "cts: gate [$inst getName] moved with its first buffer across an SRAM to its loads"
    incr moved_gates
    continue
  }

  if {abs($x - $gate_x) + abs($y - $gate_y) < 5 * $dbu} continue
  $buffer setLocation $gate_x $gate_y
  incr moved_buffers
}
detailed_placement
puts "cts: $moved_buffers first tree buffers moved beside their clock gates, $moved_gates gates moved to their loads"

# Long tree wires
# With buffers at most 50 um apart the tree still has wires of 35 to 110 um,
# from its upper levels to leaf buffers and clock gates, and the trunk from
# the port. They are cut as in the slice.
estimate_parasitics -placement
puts "cts: [repeat_long_wires [[$block findBTerm clk] getNet] $clock_wire_limit] clock repeaters"


# Slices on the trunk
set root_net [[$block findBTerm clk] getNet]
set x 0
set y 0
set slice_pins {}
foreach iterm $slice_clocks {
  $iterm connect $trunk_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set x [expr {$x + $pin_x}]
  set y [expr {$y + $pin_y}]
  lappend slice_pins [[$iterm getInst] getName]/clk
}
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins $slice_pins] \
  -location [list [expr {double($x) / [llength $slice_pins] / $dbu}] [expr {double($y) / [llength $slice_pins] / $dbu}]] \
  -buffer_name slice_clock_buffer -net_name slice_clock

# Timing on the built tree
# The port budgets refer to the register nearest the mean arrival, which the
# constraints pick when they are read. They are read again once the tree has
# its trim and wires, or they would refer to a register that is no longer
# near the mean.
set ::clock_tree_built 1
estimate_parasitics -placement

proc slice_registers {corner} {
  global slice_pins insertion
  # The mean comes first, since it brings the timing up to date.
  mean_clock_arrival core_clk $corner
  set latest 0.0
  foreach pin $slice_pins {
    set latest [expr {max($latest, [arrival $pin $corner] + $insertion($corner))}]
  }
  return $latest
}
foreach corner $corner_names {
  puts [format "cts: %s tree built, slice registers up to %.1f ps, top mean %.1f ps" \
    $corner [slice_registers $corner] [mean_clock_arrival core_clk $corner]]
}

# Tree moves
# A clock gate, or a leaf buffer or register where there is none, moves up
# the tree past the buffers that delay it to the net that brings its
# registers nearest a target at SS. The moves of a round are chosen on one
# timing update and the next round sees their effect. One move at a time,
# with the timing brought up to date after each, took 20 s a move.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match BUFx* [[$inst getMaster] getName]] ? "A" : "CLK"}]]
}

proc clock_output {inst} {
  return [$inst getName]/[expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

proc advance_units {units lead stop_net {tolerance 8.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Registers of the units under the gate that moves, one a leaf net. An
  # ungated register moves with its leaf's buffer where the leaf serves the
  # units alone, or else by itself.
  set island {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[lsearch -exact $units [lindex [split [$inst getName] .] 0]] < 0} continue
    dict set island [$inst getName] 1
  }

  set moved 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set target [expr {[mean_clock_arrival core_clk slow] - $lead}]
    set movers {}
    set sampled {}
    foreach name [dict keys $island] {
      set inst [$block findInst $name]
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set leaf [$iterm getNet]
      set mover ""
      set up $iterm
      while 1 {
        set driver [clock_driver $up]
        if {$driver eq "" || [$up getNet] eq $stop_net} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set mover $driver
          break
        }
        if {![string match BUFx* [[$driver getMaster] getName]]} break
        set up [$driver findITerm A]
      }
      if {$mover eq ""} {
        set mover $inst
        set driver [clock_driver $iterm]
        if {$driver ne "" && [string match BUFx* [[$driver getMaster] getName]] && $leaf ne $stop_net} {
          set others [lmap pin [leaf_sinks $leaf] {
            expr {[dict exists $island [lindex [split $pin /] 0]] ? [continue] : $pin}
          }]
          if {![llength $others] && [llength [tree_children $leaf]] == 0} { set mover $driver }
        }
      } elseif {[dict exists $sampled $leaf]} {
        continue
      }
      dict set sampled $leaf 1
      dict lappend movers [$mover getName] $name/CLK
    }

    # Each mover's new net from the timing at the start of the round
    set plan {}
    dict for {name pins} $movers {
      set inst [$block findInst $name]
      set iterm [clock_input $inst]
      set times {}
      foreach pin $pins {
        if {![catch {arrival $pin slow} time]} { lappend times $time }
      }
      if {![llength $times]} continue
      set now [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$now - $target < $tolerance} continue
      set first [clock_driver $iterm]
      if {$first eq "" || [catch {arrival [clock_output $first] slow} start]} continue
      lassign [$iterm getAvgXY] found x y
      set choice ""
      set best [expr {$now - $target}]
      set up $iterm
      while 1 {
        set driver [clock_driver $up]
        if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]] || [$up getNet] eq $stop_net} break
        set up [$driver findITerm A]
        set upper [clock_driver $up]
        if {$upper eq "" || ![string match BUFx* [[$upper getMaster] getName]]} break
        if {[catch {arrival [clock_output $upper] slow} time]} break
        set gain [expr {$start - $time}]
        if {$gain > $now - $target + 20.0} break
        lassign [$upper getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance > 50.0} continue
        if {abs($now - $gain - $target) < abs($best)} {
          set best [expr {$now - $gain - $target}]
          set choice [list [[$up getNet] getName] $gain $distance]
        }
      }
      if {$choice eq ""} {
        if {$round == 0} { puts [format "cts: %s stays %.1f ps after the target" $name [expr {$now - $target}]] }
        continue
      }
      lappend plan [list $name {*}$choice $best]
    }
    if {![llength $plan]} break

    foreach entry $plan {
      lassign $entry name net_name gain distance best
      set net [$block findNet $net_name]
      set inst [$block findInst $name]
      if {$net eq "NULL" || $inst eq "NULL"} continue
      set iterm [clock_input $inst]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      # Buffers left without loads go.
      while {$old ne "NULL" && [llength [net_loads $old]] == 0} {
        set driver [$old getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match BUFx* [[$buffer getMaster] getName]]} break
        set above [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $above
      }
      puts [format "cts: %s moved up %.1f ps at SS, %.1f ps from the target, to %s, %.1f um away" \
        $name $gain $best $net_name $distance]
      incr moved
    }
  }
  estimate_parasitics -placement
  return $moved
}

proc leaf_percentile {fraction} {
  set all {}
  mean_clock_arrival core_clk slow
  foreach leaf [clock_leaves [[[ord::get_db_block] findBTerm clk] getNet]] {
    set pins [leaf_sinks $leaf]
    set time [mean_arrival $pins slow]
    if {$time < 0} continue
    foreach pin $pins { lappend all $time }
  }
  set all [lsort -real $all]
  return [lindex $all [expr {int($fraction * ([llength $all] - 1))}]]
}

# Common delay
# The top's tree is shorter than the slices' pins and insertion, so buffers
# at the die centre, ahead of the whole top tree and behind the slices' tap,
# delay it until its 80th percentile leaf reaches the slices' registers. The
# trim below then lifts the earlier leaves to them. Set at the mean instead,
# the upper half of the top's registers stood 45 to 90 ps after the slices'
# (a placement trial).
set centre [lindex [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] clock_centre*] 0]
set clock_root [[[$block findInst $centre] findITerm Y] getNet]
set centre_location [lmap value [[$block findInst $centre] getLocation] {expr {$value / double($dbu)}}]
set stages 0
while {$stages < 40 && [leaf_percentile 0.8] < [slice_registers slow] - 8.0} {
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [net_loads $clock_root] \
    -location $centre_location -buffer_name clock_common -net_name clock_common
  estimate_parasitics -placement
  incr stages
}
puts [format "cts: %d common delay stages, top mean %.1f ps, slice registers %.1f ps at SS" $stages \
  [mean_clock_arrival core_clk slow] [slice_registers slow]]

# Late leaves
# Gates behind long wires clocked up to 80 ps after the bulk of the leaves.
set units [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] ? [lindex [split [$inst getName] .] 0] : [continue]}
}]]
set lead [expr {[mean_clock_arrival core_clk slow] - [slice_registers slow] - 10.0}]
puts "cts: [advance_units $units $lead $clock_root] late clock gates and leaves moved up"

# Slow clock nets
# A net whose loads lie in several directions can be over the slew limit
# with each load within the wire limit. In pass 6 the tree's four
# second-level nets drove 11 to 19 repeaters, leaf buffers and gates up to
# 40 um away and read 64 to 78 ps at SS after extraction. The loads of such
# a net are grouped by location, about six to a group, and each group takes
# a buffer at its centre, or halfway to it where there is one group. Moving
# only the far half of the loads left the new net as spread as the old one
# (a placement trial). Where one group lies beside its driver, the driver,
# such as a trim buffer on a few BUFx16f inputs, is one size too small and
# takes the next. Placement estimates read those nets 15 to 20 ps high,
# and 50 ps on them leaves room for the wires that routing lengthens. Nets
# that reach a slice or an SRAM keep their loads, since those pins are
# balanced on their own.
# A net with a load more than 40 um from its driver is grouped too, whatever
# its estimate. The tree cuts long wires only ahead of buffers and gates, and
# in release 1.0 a leaf buffer reached three registers 55 to 61 um away on a
# net that read under 50 ps here and 65 ps at TT after routing.
# A net with loads in both lanes beside a queue SRAM is grouped by lane,
# whatever its estimate, since the router finds no track across the SRAM
# near its loads and takes such a net round. In the eighth pass three BUFx2
# trim nets of this kind ran about 80 um, across the sign queue's SRAM some
# 40 um south of their registers, and read up to 160.8 ps at SS, while
# the 14 such nets on BUFx16f buffers stayed within the limit; so only nets
# on a BUFx2 or BUFx4 are grouped by lane. The lane nearest the driver keeps
# it, and the other takes a copy of the driver, so that its registers keep
# their stage count.
proc load_groups {points count} {
  set centres [list [lindex $points 0]]
  while {[llength $centres] < $count} {
    set best ""
    set best_distance -1
    foreach point $points {
      set nearest ""
      foreach centre $centres {
        set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $best_distance} {
        set best_distance $nearest
        set best $point
      }
    }
    lappend centres $best
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set groups [lrepeat $count {}]
    foreach point $points {
      set choice 0
      set nearest ""
      set index 0
      foreach centre $centres {
        set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set choice $index
        }
        incr index
      }
      lset groups $choice [concat [lindex $groups $choice] [list $point]]
    }
    set centres [lmap group $groups {
      if {![llength $group]} continue
      set x 0.0
      set y 0.0
      foreach point $group {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    }]
    set count [llength $centres]
  }
  return [lmap group $groups { if {![llength $group]} continue; set group }]
}

# SRAM outlines in um
proc sram_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
  return $boxes
}

# The loads of a net by lane, where it has loads in both lanes beside an
# SRAM: two lists of points, west and east of the SRAM's centre, or none.
proc lane_sides {points boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set west 0
    set east 0
    foreach point $points {
      lassign $point x y
      if {$y <= $y0 - 5.0 || $y >= $y1 + 5.0} continue
      if {$x < $x0} { incr west }
      if {$x > $x1} { incr east }
    }
    if {!$west || !$east} continue
    set centre [expr {($x0 + $x1) / 2}]
    return [list [lmap point $points { expr {[lindex $point 0] < $centre ? $point : [continue]} }] \
      [lmap point $points { expr {[lindex $point 0] < $centre ? [continue] : $point} }]]
  }
  return {}
}

# A copy of a net's driver for some of its loads
# The copy repeats the driver's chain of single-load buffers and gates up to
# the first net with other loads, so that the moved loads keep their delay,
# their stage count and their gate's enable. Returns the cells added.
proc clock_input_pin {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc copy_driver {driver loads x y} {
  global copy_index
  if {![info exists copy_index]} { set copy_index 0 }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain [list $driver]
  while 1 {
    set input [[[lindex $chain 0] findITerm [clock_input_pin [lindex $chain 0]]] getNet]
    set upper [$input getFirstOutput]
    if {$upper eq "NULL"} break
    set inst [$upper getInst]
    if {![regexp {^(BUFx|ICG)} [[$inst getMaster] getName]]} break
    set count 0
    foreach iterm [$input getITerms] { if {[$iterm isInputSignal]} { incr count } }
    # A copy on a net of a BUFx2 or BUFx4 would make that net cross the
    # lanes; the copy takes that buffer too. In a placement trial a copied
    # gate on a trim buffer's net left a BUFx4 with loads in both lanes.
    set weak [regexp {^BUFx[24]_} [[$inst getMaster] getName]]
    if {$count != 1 && !$weak} break
    # A repeater more than 20 um away stays the chain's driver, since the
    # copies stand together: in a placement trial copies of repeated chains
    # drew 55 to 87 um of wire from one BUFx16f, which read 113.9 ps at SS.
    lassign [$inst getLocation] upper_x upper_y
    lassign [[lindex $chain 0] getLocation] top_x top_y
    if {!$weak && abs($upper_x - $top_x) + abs($upper_y - $top_y) > 20 * $dbu} break
    set chain [linsert $chain 0 $inst]
  }
  set net [[[lindex $chain 0] findITerm [clock_input_pin [lindex $chain 0]]] getNet]
  foreach inst $chain {
    incr copy_index
    set copy [odb::dbInst_create $block [$inst getMaster] clock_lane_$copy_index]
    [$copy findITerm [clock_input_pin $inst]] connect $net
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach pin {ENA SE} {
        set enable [[$inst findITerm $pin] getNet]
        if {$enable ne "NULL"} { [$copy findITerm $pin] connect $enable }
      }
    }
    set net [odb::dbNet_create $block clock_lane_net$copy_index]
    $net setSigType CLOCK
    [$copy findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] connect $net
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [llength $chain]
}

proc split_slow_clock_nets {limit far_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [sram_boxes]
  estimate_parasitics -placement
  sta::find_delays
  set queue [list [[$block findBTerm clk] getNet]]
  set seen {}
  set plan {}
  set copies {}
  set resized {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads {}
    set macro 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { set macro 1 }
      if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $macro || ![llength $loads]} continue
    set worst 0.0
    set points {}
    foreach iterm $loads {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lassign [$iterm getAvgXY] found x y
      lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {$driver_x / double($dbu)}]
    set driver_y [expr {$driver_y / double($dbu)}]
    set far 0.0
    foreach point $points {
      set far [expr {max($far, abs([lindex $point 0] - $driver_x) + abs([lindex $point 1] - $driver_y))}]
    }
    set slow [expr {$worst > $limit || $far > $far_limit}]
    set driver_inst [$driver getInst]
    set cell [[$driver_inst getMaster] getName]
    set weak [regexp {^BUFx[24]_} $cell]
    set sides [if {$weak} { lane_sides $points $boxes }]
    if {!$slow && ![llength $sides]} continue
    set sizes {BUFx2 BUFx4 BUFx8 BUFx12f BUFx16f}
    set size [lsearch -exact $sizes [lindex [split $cell _] 0]]
    if {[llength $sides]} {
      # Lane groups: the lane nearest the driver keeps it, and the other
      # takes a copy of the driver at its loads' centre. With a buffer for
      # each lane instead, the added stage put the top's latest registers
      # 55 ps later at SS after the clock stage (a placement trial).
      set centres [lmap side $sides {
        set x [expr {[tcl::mathop::+ {*}[lmap point $side { lindex $point 0 }]] / [llength $side]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $side { lindex $point 1 }]] / [llength $side]}]
        list $x $y
      }]
      set distances [lmap centre $centres {
        expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}
      }]
      set far_side [expr {[lindex $distances 0] < [lindex $distances 1] ? 1 : 0}]
      lappend copies [list [$net getName] $driver_inst \
        [lmap point [lindex $sides $far_side] { lindex $point 2 }] {*}[lindex $centres $far_side] $worst]
      continue
    }
    if {$weak} {
      # A slow net on a BUFx2 or BUFx4, a trim buffer, takes the next size.
      # Split into groups after the trim, a BUFx2 kept seven registers and
      # drove a new buffer 14 um away, and its net read 64.4 ps at SS (a
      # placement trial).
      lappend resized [list $driver_inst [lindex $sizes [expr {$size + 1}]]_ASAP7_75t_SL $worst]
      continue
    }
    set groups [load_groups $points [expr {max(1, ([llength $points] + 5) / 6)}]]
    if {[llength $groups] == 1} {
      set group [lindex $groups 0]
      set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance < 10.0 && $size >= 0 && $size < [llength $sizes] - 1} {
        lappend resized [list $driver_inst [lindex $sizes [expr {$size + 1}]]_ASAP7_75t_SL $worst]
        continue
      }
    }
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
      if {[llength $groups] == 1} {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
      lappend plan [list [$net getName] [lmap point $group { lindex $point 2 }] $x $y $worst]
    }
  }
  foreach entry $resized {
    lassign $entry inst cell worst
    puts [format "cts: %s at %.1f ps, its driver %s to %s" [[[$inst findITerm Y] getNet] getName] $worst [$inst getName] $cell]
    replace_cell [get_cells [$inst getName]] $cell
  }
  set added 0
  foreach entry $copies {
    lassign $entry name driver moved x y worst
    set count [copy_driver $driver $moved $x $y]
    puts [format "cts: %s at %.1f ps, %d loads to a copy of its driver's %d cells at (%.1f, %.1f) um" \
      $name $worst [llength $moved] $count $x $y]
    incr added $count
  }
  estimate_parasitics -placement
  foreach entry $plan {
    lassign $entry name moved x y worst
    puts [format "cts: %s at %.1f ps, %d loads to a buffer at (%.1f, %.1f) um" $name $worst [llength $moved] $x $y]
    # The loads are passed as objects: get_pins on a list of names loses
    # those with escaped brackets, and insert_buffer then only warns. Up to
    # the eighth pass no split of register loads took effect.
    set pins [lmap iterm $moved { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    if {[llength $pins] != [llength $moved]} {
      error "cts: [llength $pins] of [llength $moved] loads of $name found"
    }
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
      -buffer_name clock_split -net_name clock_split_net
    incr added
  }
  estimate_parasitics -placement
  return [expr {$added + [llength $resized]}]
}

puts "cts: [split_slow_clock_nets 50.0 40.0] clock buffers for slow nets ahead of the trim"

# Final trim
# The top's leaves are trimmed to a window below their mean, and never below
# the slices' register mean less 5 ps, so that the two levels' means meet
# within the trim's 10 ps step. With the floor at the window's 15 ps, the
# top's mean stood 18 to 28 ps before the slices' at SS, and the top's paths
# into the slices took the hold buffers (a placement trial). Where the fast
# corner is loaded the floor is checked there too, scaled to the slow corner
# by the ratio of the top's arrivals, because chains of different cells part
# between the corners.
set floor [expr {[slice_registers slow] - 5.0}]
set trimmed [trim_leaves $root_net $floor]
if {"fast" in $corner_names} {
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set top_slow [mean_clock_arrival core_clk slow]
    set top_fast [mean_clock_arrival core_clk fast]
    set gap [expr {[slice_registers fast] - 5.0 - $top_fast}]
    if {$gap <= 2.0} break
    set floor [expr {$floor + $gap * $top_slow / $top_fast}]
    puts [format "cts: floor raised to %.1f ps at the slow corner" $floor]
    incr trimmed [trim_leaves $root_net $floor]
  }
}
puts "cts: $trimmed leaf trim buffers"

# The SRAMs hang after the trim, so that they take the trimmed mean.
estimate_parasitics -placement
hang_srams $sram_clocks

# Stream input units
# The stream ports' budgets count from the registers' mean arrival with a
# minimum input delay of 0, so a register that captures a port and clocks
# after the mean needs that much hold delay on the port's wire. In the fourth
# pass those registers clocked after the mean, and the hold buffers on their
# inputs crowded the spine's north end.
# A trial that moved only the capturing registers' gates still took 2,634
# hold buffers, many on the paths to the units' next registers, so every
# register of the symbol queue and the channel loader is set the lead before
# the mean (1,197 hold buffers in the same trial otherwise). Each
# clock gate of those units, or a register where it has none, moves up the
# tree as above.
puts "cts: [advance_units {u_symbol_queue u_channel_loader} 10.0 $clock_root] clock gates and registers moved up"

puts "cts: [split_slow_clock_nets 50.0 40.0] clock buffers for slow nets after the moves"

# Late port registers
# Sign-off holds the registers on the core clock's port paths within 5% of
# the period of their mean arrival at SS. The moves above join gates to nets
# further up the tree, and the buffers that the split then puts on those
# nets can delay them again by a stage. A gate (or leaf buffer) whose port
# registers still clock more than 15 ps after their mean therefore takes a
# BUFx4 of its own beside it, fed from a net of the ungated tree within
# 35 um whose arrival, with the new wire's delay, brings them nearest 5 ps
# after the mean. The net it joins gains one buffer input and one wire, not
# the gate's load, and takes at most two such buffers a round; nets that
# reach a slice or an SRAM, or read over 45 ps of slew, take none. Each of
# four rounds is judged on a fresh timing update, and a buffer placed in an
# earlier round may move to another net.
proc port_register_clocks {} {
  set clocks {}
  set starts {}
  # The data ports: scan, test and reset inputs reach registers of their own.
  set inputs [lmap port [all_inputs -no_clocks] {
    expr {[regexp {^(scan_|test_mode$|rst_n$|apb_rst_n$)} [get_full_name $port]] ? [continue] : $port}
  }]
  lappend starts {*}[get_fanout -from $inputs -endpoints_only -flat]
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 20 -unique_paths_to_endpoint] {
    lappend starts [get_property $path startpoint]
  }
  foreach pin $starts {
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst]} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    dict set clocks [$inst getName]/CLK $clock
  }
  return $clocks
}

proc lift_late_registers {limit stop_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Wire delay of a clock wire of L um at the estimate's 51.4 ohm and
  # 0.145 fF per um: half the product of its resistance and capacitance,
  # taken 1.5 times for the slew that it adds
  set wire_factor [expr {1.5 * 0.5 * 51.4 * 0.1445e-3}]
  set lifted 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    sta::find_delays
    set times {}
    dict for {name iterm} [port_register_clocks] {
      if {![catch {arrival $name slow} time]} { dict set times $name [list $time $iterm] }
    }
    if {![dict size $times]} { error "cts: no registers on port paths" }
    set mean [expr {[tcl::mathop::+ {*}[lmap {name entry} $times { lindex $entry 0 }]] / [dict size $times]}]
    # Groups by their first gate up the tree, or their leaf buffer
    set groups {}
    dict for {name entry} $times {
      lassign $entry time iterm
      set mover ""
      set leaf ""
      set up $iterm
      while 1 {
        set driver [clock_driver $up]
        if {$driver eq ""} break
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} { set mover $driver; break }
        if {![string match BUFx* $cell] || [string match clock_lift* [$driver getName]]} break
        if {$leaf eq ""} { set leaf $driver }
        set up [$driver findITerm A]
      }
      if {$mover eq ""} { set mover $leaf }
      if {$mover eq ""} continue
      dict lappend groups [$mover getName] [expr {$time - $mean}]
    }
    # Taps: the ungated tree's nets below the root, driven by a buffer,
    # reaching no hardened block or SRAM and no slower than 45 ps, with the
    # places and arrivals of their pins
    set taps {}
    set queue [list $stop_net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set macro 0
      set slew 0.0
      set pins {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { set macro 1 }
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        if {[catch {arrival $pin_name slow} time]} continue
        set pin [get_pins $pin_name]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        lassign [$iterm getAvgXY] found x y
        lappend pins [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $time]
        if {[$iterm isInputSignal] && [string match BUFx* [$master getName]] && ![string match clock_lift* [$inst getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend queue $output }
        }
      }
      if {$net ne $stop_net && !$macro && $slew <= 45.0 && [llength $pins]} {
        dict set taps [$net getName] $pins
      }
    }
    set plan {}
    set joined {}
    dict for {name lates} [lsort -stride 2 -index 1 -decreasing -real [concat {*}[lmap {name lates} $groups {
      list $name [tcl::mathfunc::max {*}$lates]
    }]]] {
      set worst $lates
      if {$worst <= $limit} continue
      set inst [$block findInst $name]
      set input [clock_input $inst]
      set lift [clock_driver $input]
      if {$lift eq "" || ![string match clock_lift* [$lift getName]]} {
        # A new buffer takes the place of the gate's driver stage.
        set lift ""
        set first [clock_driver $input]
        if {$first eq "" || ![string match BUFx* [[$first getMaster] getName]]} continue
        set start [arrival [$first getName]/A slow]
        set current [[$first findITerm A] getNet]
      } else {
        set start [arrival [$lift getName]/A slow]
        set current [[$lift findITerm A] getNet]
      }
      lassign [$input getAvgXY] found x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      set choice ""
      set best [expr {$worst - 5.0}]
      dict for {net_name pins} $taps {
        if {[dict exists $joined $net_name] && [dict get $joined $net_name] >= 2} continue
        set distance ""
        foreach pin $pins {
          lassign $pin pin_x pin_y time
          set d [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
          if {$distance eq "" || $d < $distance} {
            set distance $d
            set tap_time $time
          }
        }
        if {$distance > 35.0} continue
        set gain [expr {$start - $tap_time - $wire_factor * $distance * $distance}]
        if {abs($worst - $gain - 5.0) < abs($best)} {
          set best [expr {$worst - $gain - 5.0}]
          set choice [list $net_name $gain $distance]
        }
      }
      if {$choice eq "" || [lindex $choice 0] eq [$current getName] || abs($best) >= abs($worst - 5.0) - 2.0} {
        if {$round == 0} { puts [format "cts: %s stays, its port registers up to %.1f ps after their mean" $name $worst] }
        continue
      }
      dict incr joined [lindex $choice 0]
      lappend plan [list $name $lift {*}$choice $worst]
    }
    if {![llength $plan]} break
    # New buffers first: insert_buffer refuses a netlist whose parasitics
    # the edits below have left out of date (EST-0104).
    foreach entry $plan {
      lassign $entry name lift
      if {$lift ne ""} continue
      set inst [$block findInst $name]
      set input [clock_input $inst]
      lassign [$input getAvgXY] found x y
      set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_lift -net_name clock_lift_net
      incr lifted
    }
    foreach entry $plan {
      lassign $entry name lift net_name gain distance worst
      set net [$block findNet $net_name]
      set inst [$block findInst $name]
      set input [clock_input $inst]
      set lift [clock_driver $input]
      set lift_input [$lift findITerm A]
      set old [$lift_input getNet]
      $lift_input disconnect
      $lift_input connect $net
      # Buffers left without loads go.
      while {$old ne "NULL" && [llength [net_loads $old]] == 0} {
        set driver [$old getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match BUFx* [[$buffer getMaster] getName]]} break
        set above [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $above
      }
      puts [format "cts: %s, port registers up to %.1f ps after their mean, fed through %s from %s, %.1f ps earlier, %.1f um away" \
        $name $worst [$lift getName] $net_name $gain $distance]
    }
  }
  estimate_parasitics -placement
  sta::find_delays
  set times [lmap {name iterm} [port_register_clocks] {
    expr {[catch {arrival $name slow} time] ? [continue] : $time}
  }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "cts: %d port registers at SS, mean %.1f ps, %.1f to %+.1f ps from it" [llength $times] $mean \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
  foreach pin [get_pins -quiet clock_lift*/A] {
    puts [format "cts: %s at %.1f ps of slew, %.1f ps at SS" [get_full_name $pin] \
      [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
  }
  return $lifted
}
puts "cts: [lift_late_registers 15.0 $clock_root] clock buffers for late port registers"

# Slice clock pins
# A slice whose registers still clock more than the window before the top's
# mean gets a delay chain at its pin.
foreach pin $slice_pins {
  set name [lindex [split $pin /] 0]
  set stages [delay_to_mean $pin [expr {$insertion(slow) + $trim_window}] ${name}_clock_delay]
  foreach corner $corner_names {
    puts [format "cts: %s %s pin %.1f ps, registers %.1f ps, top mean %.1f ps, %d delay stages" \
      $corner $name [arrival $pin $corner] [expr {[arrival $pin $corner] + $insertion($corner)}] \
      [mean_clock_arrival core_clk $corner] $stages]
  }
}

# The top's trunk nets keep the default rule. With double spacing on M5 to
# M7 on its 556 trunk nets, global routing could not remove the overflow and
# began to drop the rule one net at a time (the fourth pass and a placement
# trial of this stage), while the same trial without the rule routed with no
# overflow after 22 minutes.

detailed_placement
global_connect

estimate_parasitics -placement
read_flow_constraints
report_stage cts
set clock_report $out/cts.clock.rpt
source $flow_dir/clock_report.tcl
write_db $out/cts.odb
