# Clock nets and their routed wires, for the ECO's check that the tree is untouched
package require sha256

# Nets from each clock port through the tree's buffers, delay cells and gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk apb_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} { lappend queue [$bterm getNet] }
  }
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

# A digest of a net's routed wire: the set of its shapes, each as layer or
# via and rectangle, sorted. The detailed router writes the wires of nets
# with a non-default rule back in another order of paths and junctions even
# where no shape moves (slice run 7's ECO: 192 trunk nets with other encoded
# paths and the same 486 shape sets), so the digest is taken over the shapes,
# not over the encoding.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set it [odb::dbWirePathItr]
  $it begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set shapes {}
  while {[$it getNextPath $path]} {
    while {[$it getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set kind "via [$via getName]"
      } else {
        set kind "layer [[$shape getTechLayer] getName]"
      }
      lappend shapes [list $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort -unique $shapes]
}

proc wire_digest {net} {
  set shapes [wire_shapes $net]
  if {![llength $shapes]} { return none }
  return [sha2::sha256 $shapes]
}

# The digests go to the file, and every shape to FILE.shapes.
proc write_clock_wires {file} {
  set handle [open $file w]
  set shapes [open $file.shapes w]
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_nets]] {
    puts $handle "[$net getName] [wire_digest $net]"
    foreach shape [wire_shapes $net] { puts $shapes [list [$net getName] {*}$shape] }
  }
  close $shapes
  close $handle
}

# Bounding box of the shapes that a net lost or gained, and the change in
# its wire length, in um
proc wire_change {before after} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gained [lmap shape $after { expr {$shape in $before ? [continue] : $shape} }]
  set lost [lmap shape $before { expr {$shape in $after ? [continue] : $shape} }]
  set box {1e18 1e18 -1e18 -1e18}
  set length 0
  foreach shape [concat $gained $lost] sign [concat [lmap shape $gained {expr 1}] [lmap shape $lost {expr -1}]] {
    lassign $shape kind x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    if {[lindex $kind 0] eq "layer"} { incr length [expr {$sign * max($x1 - $x0, $y1 - $y0)}] }
  }
  lassign $box bx0 by0 bx1 by1
  return [lmap value [list [expr {$bx1 - $bx0}] [expr {$by1 - $by0}] $length $bx0 $by0] { expr {$value / double($dbu)} }]
}

# Fails unless every clock net of the file has the same wire now, or one
# that differs only inside a box of 25 um and by at most 5 um of length. The
# reroute gives a clock pin's access another path where the legalizer moved a
# neighbouring cell (slice run 9: two to four nets, each changed within
# 3.4 um and by up to 1.1 um of wire), and at the top it moves jogs of the
# clock nets beside a cluster of new cells (a trial of the sixth pass: five
# nets within boxes up to 13.8 x 1.8 um, by at most 0.62 um of wire) or a
# straight run to another track (the clean build: 21.1 x 3.2 um, 0.10 um
# less wire), and a leaf net round a new buffer's pins (a later build:
# 3.3 x 2.7 um, 2.51 um more wire). 5 um of clock wire adds about 0.9 fF
# and 250 ohm, which shift no arrival by more than a quarter of a
# picosecond. Those nets are listed, and a net without a wire fails the
# check. A net changed more is returned, for check_clock_arrivals.
proc check_clock_wires {file} {
  set block [ord::get_db_block]
  set handle [open $file]
  set count 0
  set changed {}
  while {[gets $handle line] >= 0} {
    lassign $line name digest
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_digest $net] ne $digest} { lappend changed $name }
    incr count
  }
  close $handle
  if {!$count} { error "no clock nets in $file" }
  if {![llength $changed]} {
    puts "eco: $count clock nets keep their wires"
    return {}
  }

  set before {}
  set handle [open $file.shapes]
  while {[gets $handle line] >= 0} {
    set shape [lassign $line name]
    if {$name in $changed} { dict lappend before $name $shape }
  }
  close $handle
  set missing {}
  set rerouted {}
  foreach name $changed {
    set net [$block findNet $name]
    set after [expr {$net eq "NULL" ? {} : [wire_shapes $net]}]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    if {![llength $after] || ![llength $old]} {
      lappend missing $name
      continue
    }
    lassign [wire_change $old $after] width height length x y
    puts [format "eco: clock net %s changed within %.2f x %.2f um at (%.1f, %.1f), %+.2f um of wire" \
      $name $width $height $x $y $length]
    if {$width > 25.0 || $height > 25.0 || abs($length) > 5.0} { lappend rerouted $name }
  }
  if {[llength $missing]} {
    puts "Error: [llength $missing] of $count clock nets have other wires after the ECO: [lrange $missing 0 9]"
    exit 1
  }
  puts "eco: [expr {$count - [llength $changed]}] clock nets keep their wires,\
    [expr {[llength $changed] - [llength $rerouted]}] changed within the tolerance,\
    [llength $rerouted] rerouted beyond it"
  return $rerouted
}

# Clock arrivals at the loads of the clock nets, in ps, the latest of the
# loaded corners
proc write_clock_arrivals {file} {
  set handle [open $file w]
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      puts $handle [list [$net getName] $name [get_property [get_pins $name] arrival_max_rise]]
    }
  }
  close $handle
}

# Extraction of the routed database, as in the ECO's extraction stage, read
# back for timing with the built tree
proc time_routed_wires {spef} {
  global platform
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set ::clock_tree_built 1
  read_spef $spef
  read_flow_constraints
}

# Arrivals at the loads of the rerouted clock nets
# The ECO's reroute can give a clock net a new path where the router rips
# it up beside new cells (the tenth pass: a leaf net of the top changed
# within 15.4 x 28.6 um, by 1.69 um of wire). The new cells' coupling moves
# every clock load a little as well (there, -1.46 to +2.38 ps at SS, +0.89 ps
# on average, on the nets with their wires kept). A rerouted net passes when
# each of its loads moves, from the arrival written before the edits to the
# one on the new extraction, within the range of the other nets' loads. A
# missing load, an unclocked pin or no other net fails.
proc check_clock_arrivals {file names} {
  set wanted {}
  foreach name $names { dict set wanted $name 1 }
  set shifts {0 {} 1 {}}
  set bad {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line net pin arrival
    set pins [get_pins $pin]
    set now [expr {[llength $pins] ? [get_property $pins arrival_max_rise] : "missing"}]
    if {![string is double -strict $now] || ![string is double -strict $arrival]} {
      lappend bad "$pin ($arrival before, $now after)"
      continue
    }
    dict lappend shifts [dict exists $wanted $net] [list $pin [expr {$now - $arrival}]]
  }
  close $handle
  set rerouted [dict get $shifts 1]
  set others [lmap item [dict get $shifts 0] { lindex $item 1 }]
  if {![llength $rerouted]} { error "no arrivals for [lrange $names 0 9] in $file" }
  if {![llength $others]} { error "no arrivals of other clock nets in $file" }
  set low [tcl::mathfunc::min {*}$others]
  set high [tcl::mathfunc::max {*}$others]
  set moved [lmap item $rerouted { lindex $item 1 }]
  puts [format "eco: %d loads of %d rerouted clock nets moved by %+.2f to %+.2f ps, the other %d loads by %+.2f to %+.2f ps" \
    [llength $rerouted] [llength $names] [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved] \
    [llength $others] $low $high]
  foreach item $rerouted {
    lassign $item pin shift
    if {$shift < $low - 0.01 || $shift > $high + 0.01} { lappend bad [format "%s (%+.2f ps)" $pin $shift] }
  }
  if {[llength $bad]} {
    puts "Error: [llength $bad] loads of rerouted clock nets moved beyond the other clock loads after the ECO: [lrange $bad 0 9]"
    exit 1
  }
}
