# Scan chains by location, sourced by global_place.tcl after placement
# chain_bits maps each clock port to the scan_in/scan_out bits of its chains.
set block [ord::get_db_block]

# Clock port behind a flop, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Synchronizer stages stay together, first stage ahead of the second, so no
# chain leaves from a first stage to anything but its own second stage.
set later_stages {}
set first_stages {}
set stages {}
set synchronizer_flops [split [string trim [read [open $out/synchronizers.txt]]] "\n"]
foreach name $synchronizer_flops {
  dict lappend stages [string range $name 0 [expr {[string last . $name] - 1}]] $name
}
foreach {prefix names} $stages {
  set ordered [lsort -command {apply {{a b} {
    expr {[string match *stage1* $a] ? -1 : ([string match *stage1* $b] ? 1 : [string compare $a $b])}
  }}} $names]
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    dict set later_stages [lindex $ordered $index] 1
  }
  dict set first_stages [lindex $ordered 0] [lrange $ordered 1 end]
}

# Scan flops of each clock domain, in units that keep synchronizers whole.
# The database escapes the brackets in names, and the lists do not.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
}
set units {}
dict for {name inst} $scan_flops {
  if {[dict exists $later_stages $name]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chain_bits $root]} {
    error "scan: flop $name is clocked from '$root', which has no chains"
  }
  lassign [$inst getLocation] x y
  set members [list $inst]
  if {[dict exists $first_stages $name]} {
    foreach stage [dict get $first_stages $name] {
      if {![dict exists $scan_flops $stage]} { error "scan: synchronizer stage $stage is no scan flop" }
      lappend members [dict get $scan_flops $stage]
    }
  }
  dict lappend units $root [list $x $y $members]
}

# Serpentine order in bands of 2.16 um, cut into chains of equal length
set dbu [$block getDefUnits]
set band [expr {round(2.16 * $dbu)}]
set stitched 0
set abandoned {}
dict for {root chains} $chain_bits {
  if {![dict exists $units $root]} { error "scan: no scan flops on $root" }
  set ordered [lsort -command [list apply {{band a b} {
    set row_a [expr {[lindex $a 1] / $band}]
    set row_b [expr {[lindex $b 1] / $band}]
    if {$row_a != $row_b} { return [expr {$row_a < $row_b ? -1 : 1}] }
    set direction [expr {$row_a % 2 ? -1 : 1}]
    set x_a [lindex $a 0]
    set x_b [lindex $b 0]
    if {$x_a == $x_b} { return 0 }
    return [expr {$x_a < $x_b ? -$direction : $direction}]
  }} $band] [dict get $units $root]]
  set flops {}
  foreach unit $ordered { lappend flops {*}[lindex $unit 2] }

  set count [llength $chains]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [lindex $chains $chain]
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set previous [port_net $block "scan_in\[$bit\]"]
    foreach inst [lrange $flops $first $last] {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName].scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    set output [$block findBTerm "scan_out\[$bit\]"]
    lappend abandoned [$output getNet]
    $output disconnect
    $output connect $previous
    puts "scan: chain $bit on $root holds [expr {$last - $first + 1}] flops"
    incr stitched [expr {$last - $first + 1}]
  }
}

# The scan outputs were tied low through buffers, which now drive nothing.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} return
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} return
    set inst [[lindex $drivers 0] getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} return
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}
foreach net [lsort -unique $abandoned] { remove_dead_drivers $net }

puts "scan: $stitched flops stitched"
