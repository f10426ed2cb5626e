# Clock-gate split
# Synthesis makes one gate for each enable, so the residual registers (192 a
# context) and the partial-sum output registers (320) each hang on a single
# gate. The tree below such a gate spans the whole port edge: in the second
# routed slice the residual gate clocked 216 ps before the registers' mean,
# which left its enable 23 ps short of the port budget, and its registers
# came out 50 ps after the mean, over the port skew limit of 44 ps. At the
# top the hub's largest gate clocks 1,281 registers.
#
# Each gate with more than max_sinks register clock pins, or whose registers
# span more than max_span um (half the bounding box's perimeter, where
# max_span is given), is copied, and its registers are split between the
# copies by halving their bounding box along its longer side until each group
# meets both limits. A copy has the
# original's clock, enable and scan-enable nets, so its logic is the same;
# it stands at its group's centre, where detailed placement legalizes it.

proc split_clock_gates {max_sinks {max_span 0}} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set sinks {}
    set registers_only 1
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      # A gate that clocks other gates or macros is a root gate: left alone.
      if {[$master isBlock] || [string match ICG* [$master getName]] || [$iterm getMTerm] eq "NULL"} {
        set registers_only 0
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {!$registers_only} continue
    set groups [split_group $sinks $max_sinks $max_span]
    if {[llength $groups] == 1} continue
    set nets {}
    foreach pin {CLK ENA SE} {
      dict set nets $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      if {$index == 0} {
        # The original keeps the first group.
        $gate setLocation $centre_x $centre_y
      } else {
        set name "[$gate getName]_split$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [dict get $nets $pin]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        $copy setLocation $centre_x $centre_y
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr index
    }
    puts [format "clock gates: %s with %d registers split in %d" [$gate getName] [llength $sinks] [llength $groups]]
  }
  return $copies
}

# Halve a list of {iterm x y} along the longer side of its bounding box until
# each part has at most max_sinks entries and, where max_span is given, a
# half perimeter of at most max_span um. A part of eight or fewer is kept.
proc split_group {sinks max_sinks {max_span 0}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $sinks] <= $max_sinks && ($max_span <= 0 || $span <= $max_span || [llength $sinks] <= 8)} {
    return [list $sinks]
  }
  set key [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -integer -index $key $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_group [lrange $sorted $half end] $max_sinks $max_span]]
}
