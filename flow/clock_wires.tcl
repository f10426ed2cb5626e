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
proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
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
  if {![llength $shapes]} { return none }
  return [sha2::sha256 [lsort $shapes]]
}

proc write_clock_wires {file} {
  set handle [open $file w]
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_nets]] {
    puts $handle "[$net getName] [wire_digest $net]"
  }
  close $handle
}

# Fails unless every clock net of the file has the same wire now
proc check_clock_wires {file} {
  set block [ord::get_db_block]
  set handle [open $file]
  set count 0
  set moved {}
  while {[gets $handle line] >= 0} {
    lassign $line name digest
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_digest $net] ne $digest} { lappend moved $name }
    incr count
  }
  close $handle
  if {!$count} { error "no clock nets in $file" }
  if {[llength $moved]} {
    puts "Error: [llength $moved] of $count clock nets have other wires after the ECO: [lrange $moved 0 9]"
    exit 1
  }
  return $count
}
