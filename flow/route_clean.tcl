# Router markers left by the top's ECO reroutes
# The detailed router can hold a marker between a changed net and a fixed
# shape through every later iteration: in a clean build of commit cc715b2
# the first round's reroute held one M2 spacing marker between the slew
# split net slew_split_first_net1910516 and the symbol queue's SRAM edge
# from its 20th to its 64th iteration, and the second round's reroute kept
# it: the net runs up the SRAM's east edge on the first M3 track outside it
# and jogs on M2 there, and the jog's line end, which encloses the via to M3
# on that track, stands 15 nm from the SRAM's M2 blockage. Here each
# marker's signal nets lose their wires and are routed again around a
# block, which is taken away after. A marker against a cell or macro blocks
# the gap on the marker's layer along that side's whole length, and, where
# the routing layer above runs along the side, that layer's first track
# outside it, so that no via stands there: in trials on the same database,
# blocking only the marker's box moved the jog 1.7 um down the same track,
# and blocking only the gap on M2 along the side left the jog there, 1 nm
# into the block. The next track stays free, since other nets run on it
# beside the SRAM. Any other marker blocks its box on its layer. Up to
# three rounds; the markers that remain are printed and left to sign-off's
# routing check.
source [file dirname [info script]]/setup.tcl
load_checkpoint eco
source $flow_dir/clock_wires.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Markers of a router report: a list of {type nets insts layer box}. Any
# line that is not part of a marker fails the stage.
proc read_markers {file} {
  if {![file exists $file]} { error "route_clean: no router report $file" }
  set handle [open $file]
  set markers {}
  set type ""
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> found]} {
      if {$type ne ""} { error "route_clean: marker '$type' without a box in $file" }
      set type $found
      set nets {}
      set insts {}
      set srcs 0
    } elseif {[regexp {^srcs:(.*)$} $line -> list]} {
      if {$type eq ""} { error "route_clean: sources without a marker in $file: $line" }
      set srcs 1
      foreach source $list {
        if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
        if {[string match inst:* $source]} { lappend insts [string range $source 5 end] }
      }
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$type eq "" || !$srcs} { error "route_clean: box without a marker or its sources in $file: $line" }
      lappend markers [list $type $nets $insts $layer [list $x0 $y0 $x1 $y1]]
      set type ""
    } elseif {$type ne "" && [string match "congestion information:*" $line]} {
      continue
    } else {
      error "route_clean: unread line in $file: $line"
    }
  }
  close $handle
  if {$type ne ""} { error "route_clean: marker '$type' without a box in $file" }
  return $markers
}

set report $out/eco_drc.rpt
set markers [read_markers $report]
puts "route_clean: [llength $markers] markers after the ECO's reroute"
if {![llength $markers]} {
  puts "route_clean: nothing to clean"
  exit 0
}

set clock_names {}
foreach net [clock_nets] { dict set clock_names [$net getName] 1 }
# The clock nets are held: their wires are written before and compared
# after. Extraction before routing would drop the router's patches (a first
# version of this stage read 848,918 markers in its first iteration after
# it), so a clock net rerouted beyond the check's tolerance fails the stage
# instead of being judged by its arrivals.
write_clock_wires $out/route_clean_clock_wires.txt

for {set round 1} {$round <= 3 && [llength $markers]} {incr round} {
  set blocks {}
  set ripped {}
  foreach marker $markers {
    lassign $marker type nets insts layer box
    set signal {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "route_clean: no net $name in a marker" }
      if {[dict exists $clock_names $name] || [$net getSigType] in {POWER GROUND}} continue
      lappend signal $net
    }
    puts [format "route_clean: round %d, %s on %s at (%s) um, nets %s" $round $type $layer [join $box ", "] \
      [join [lmap net $signal { $net getName }] " "]]
    if {![llength $signal]} {
      puts "route_clean: no signal net in this marker, left as it is"
      continue
    }
    foreach net $signal {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set ripped [$net getName] 1
      }
    }
    set layer_object [$tech findLayer $layer]
    if {$layer_object eq "NULL"} { error "route_clean: no layer $layer" }
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    lappend blocks [odb::dbObstruction_create $block $layer_object $x0 $y0 $x1 $y1]
    # The gap to an instance's side, along that whole side
    foreach name $insts {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "route_clean: no instance $name in a marker" }
      set side [$inst getBBox]
      lassign [list [$side xMin] [$side yMin] [$side xMax] [$side yMax]] ix0 iy0 ix1 iy1
      if {abs($x0 - $ix1) <= 1} {
        set band [list $ix1 $iy0 $x1 $iy1]
        set along VERTICAL
      } elseif {abs($x1 - $ix0) <= 1} {
        set band [list $x0 $iy0 $ix0 $iy1]
        set along VERTICAL
      } elseif {abs($y0 - $iy1) <= 1} {
        set band [list $ix0 $iy1 $ix1 $y1]
        set along HORIZONTAL
      } elseif {abs($y1 - $iy0) <= 1} {
        set band [list $ix0 $y0 $ix1 $iy0]
        set along HORIZONTAL
      } else {
        continue
      }
      lappend blocks [odb::dbObstruction_create $block $layer_object {*}$band]
      puts [format "route_clean: gap to %s blocked on %s from (%.3f, %.3f) to (%.3f, %.3f) um" $name $layer \
        {*}[lmap value $band { expr {$value / double($dbu)} }]]
      # The first track of the routing layer above, where it runs along the side
      set cut [$layer_object getUpperLayer]
      set upper [expr {$cut eq "NULL" ? "NULL" : [$cut getUpperLayer]}]
      if {$upper eq "NULL" || [$upper getDirection] ne $along} break
      set grid [$block findTrackGrid $upper]
      if {$grid eq "NULL"} { error "route_clean: no tracks on [$upper getName]" }
      set half [expr {[$upper getWidth] / 2}]
      lassign $band bx0 by0 bx1 by1
      if {$along eq "VERTICAL"} {
        set tracks [lsort -integer [$grid getGridX]]
        if {$bx0 == $ix1} {
          set track [lindex [lmap t $tracks { expr {$t - $half >= $ix1 ? $t : [continue]} }] 0]
        } else {
          set track [lindex [lmap t $tracks { expr {$t + $half <= $ix0 ? $t : [continue]} }] end]
        }
        set track_band [list [expr {$track - $half}] $iy0 [expr {$track + $half}] $iy1]
      } else {
        set tracks [lsort -integer [$grid getGridY]]
        if {$by0 == $iy1} {
          set track [lindex [lmap t $tracks { expr {$t - $half >= $iy1 ? $t : [continue]} }] 0]
        } else {
          set track [lindex [lmap t $tracks { expr {$t + $half <= $iy0 ? $t : [continue]} }] end]
        }
        set track_band [list $ix0 [expr {$track - $half}] $ix1 [expr {$track + $half}]]
      }
      if {$track eq ""} { error "route_clean: no [$upper getName] track beside $name" }
      lappend blocks [odb::dbObstruction_create $block $upper {*}$track_band]
      puts [format "route_clean: track beside %s blocked on %s from (%.3f, %.3f) to (%.3f, %.3f) um" $name \
        [$upper getName] {*}[lmap value $track_band { expr {$value / double($dbu)} }]]
      break
    }
  }
  if {![dict size $ripped]} {
    puts "route_clean: no net to route again"
    break
  }
  puts "route_clean: round $round, [dict size $ripped] nets routed again around [llength $blocks] blocked boxes"
  set report $out/route_clean_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
  foreach obstruction $blocks {
    odb::dbObstruction_destroy $obstruction
  }
  set markers [read_markers $report]
  puts "route_clean: round $round leaves [llength $markers] markers"
}
if {[llength $markers]} {
  puts "route_clean: [llength $markers] markers remain (last report $report)"
}

set rerouted [check_clock_wires $out/route_clean_clock_wires.txt]
if {[llength $rerouted]} {
  error "route_clean: clock nets rerouted beyond the tolerance: [lrange $rerouted 0 9]"
}
write_db $out/eco.odb
