# CI gate on the globally placed slice: constraints, macros and supplies
source [file dirname [info script]]/setup.tcl
# CI_DB replaces the placed slice for a fault case
if {[info exists ::env(CI_DB)]} {
  read_db $::env(CI_DB)
  apply_dont_use
  set_parasitics
} else {
  load_checkpoint global_place
}
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing; CI_SDC replaces the flow's file for a fault case
set sdc_log ""
set sdc_read [expr {[info exists ::env(CI_SDC)] ? [list read_sdc $::env(CI_SDC)] : {read_flow_constraints}}]
if {[catch {tee -quiet -variable sdc_log $sdc_read} message]} {
  lappend failures "constraint: reading the constraints stopped at $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-0(349|351|354|361|363|366|471|472|473)} $line]} {
    lappend failures "constraint: $line"
  }
}

# Unconstrained endpoints and clocking
estimate_parasitics -placement
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
foreach line [split [string trim $setup_log] "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}
tee -quiet -variable unconstrained_log {report_checks -unconstrained -format end -group_path_count 100}
foreach line [split $unconstrained_log "\n"] {
  if {[regexp {\(unconstrained\)|unconstrained$} $line]} {
    lappend failures "unconstrained: [string trim $line]"
  }
}

# Macros: placed and fixed, on the grid, inside the core, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend macros $name $box
}

# Supplies: every supply pin on its net, every grid in one piece and pinned.
# Cells reach the rails only once legalized, so the grid is checked alone
# here and with its cells after detailed placement.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net: $message"
  }
}

if {[llength $failures]} {
  set shown {}
  foreach failure $failures {
    set kind [lindex [split $failure :] 0]
    dict incr shown $kind
    if {[dict get $shown $kind] <= 10} { puts "CI FAIL $failure" }
  }
  puts "CI FAIL [llength $failures] problems"
  exit 1
}
puts "CI PASS [expr {[llength $macros] / 2}] macros, constraints matched and complete, supplies connected"
