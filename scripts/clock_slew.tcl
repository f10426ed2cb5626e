# Clock-tree slew of one level in one mode and corner, against its constraints' clock-path limit
source $::env(CLOCK_SLEW_SETUP)
set out $::env(CLOCK_SLEW_OUT)
set fault $::env(CLOCK_SLEW_FAULT)

# Libraries of the corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$name
  }
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram_256x128.lib
foreach library $macro_libraries {
  read_liberty $library
}

# Layout and parasitics
read_db $odb
read_spef $spef

# Constraints of the mode, read as sign-off reads them
# The port budgets in them ask for the mean clock arrival, so the tree counts
# as built and the SPEF is read again after the loads are set.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
dict for {name value} [dict merge $mode_variables \
                         [dict create SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role]] {
  set ::$name $value
  set ::env($name) $value
}
if {$fault eq "no_limit"} {
  # Fault case: only the data-path limits are kept.
  rename ::set_max_transition {}
  proc ::set_max_transition {args} {
    if {"-data_path" in $args && "-clock_path" ni $args} { ::sta::set_max_transition {*}$args }
  }
}
cd $root
foreach file $sdc_files {
  uplevel #0 [list source $file]
}
if {$fault eq "tight"} {
  # Fault case: a limit of 1 ps, which no tree meets
  set_max_transition -clock_path [sta::time_sta_ui 1e-12] [all_clocks]
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

set result [open $out.txt w]
proc fail {message} {
  global result level mode corner
  puts $result "CLOCK SLEW FAIL: $level $mode $corner: $message"
  close $result
  puts "CLOCK SLEW FAIL: $level $mode $corner: $message"
  exit 1
}

# Clock-path limits as the timer holds them
# write_sdc gives the limits after every override, in the session's units.
# A limit without -data_path reaches clock paths too.
write_sdc -no_timestamp -digits 6 $out.sdc
set limits {}
proc record_limit {args} {
  global limits
  set clock_path [expr {"-data_path" ni $args || "-clock_path" in $args}]
  set edges [expr {"-rise" in $args ? "rise" : ("-fall" in $args ? "fall" : "rise fall")}]
  set words [lsearch -all -inline -not -glob $args -*]
  lassign $words value objects
  if {!$clock_path} return
  foreach object $objects {
    if {![regsub {^clock:} $object {} clock]} continue
    foreach edge $edges {
      dict set limits $clock $edge [sta::time_ui_sta $value]
    }
  }
}
set reader [interp create -safe]
$reader eval { proc get_clocks {names args} { lmap name $names { string cat clock: $name } } }
$reader alias set_max_transition record_limit
$reader alias unknown string cat
$reader invokehidden source $out.sdc
interp delete $reader
if {![dict size $limits]} {
  fail "the constraints set no clock-path max transition (set_max_transition -clock_path)"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} continue
  foreach edge {rise fall} {
    if {![dict exists $limits $name $edge]} { fail "no clock-path max transition on the $edge edge of $name" }
  }
}

proc all {iterator} {
  set found {}
  while {[$iterator has_next]} { lappend found [$iterator next] }
  $iterator finish
  return $found
}

# Clock tree
# From each clock's sources net by net: every pin on a net, and onward
# through each cell (buffer, inverter, clock gate, mux) whose output the clock
# reaches, to the clock pins of registers and macros.
set tree {}
set tree_nets {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set waiting [$clock sources]
  set visited {}
  for {set at 0} {$at < [llength $waiting]} {incr at} {
    set source [lindex $waiting $at]
    set net [expr {[$source is_top_level_port] ? [[$source term] net] : [$source net]}]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    dict set tree_nets $net 1
    foreach pin [all [$net connected_pin_iterator]] {
      dict lappend tree $pin $name
      if {[$pin is_top_level_port] || ![$pin is_load]} continue
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      foreach vertex [$pin vertices] {
        foreach edge [all [$vertex out_edge_iterator]] {
          if {[$edge role] ne "combinational"} continue
          set next [$edge to_pin]
          if {$name in [lmap reached [get_property $next clocks] { get_name $reached }]} { lappend waiting $next }
        }
      }
    }
  }
}
if {![dict size $tree]} { fail "no clock reaches a net" }

# Every clocked register must be on the tree.
set missed {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] && ![dict exists $tree $pin]} { lappend missed [get_full_name $pin] }
}
if {[llength $missed]} {
  fail "the trace missed [llength $missed] register clock pins, such as [lindex $missed 0]"
}

# Every net of the tree must have its parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation \n] {
  if {[string match " *" $line]} { dict set bare [string map {\\ {}} [string trim $line]] 1 }
}
set unannotated 0
dict for {net _} $tree_nets {
  foreach pin [all [$net connected_pin_iterator]] {
    if {[$pin is_driver] && [dict exists $bare [string map {\\ {}} [get_full_name $pin]]]} {
      incr unannotated
      set example [get_full_name $net]
    }
  }
}
if {$unannotated} { fail "$unannotated nets of the tree have no parasitics, such as $example" }

# Slew at every pin of the tree
# A pin on the nets of several clocks takes the tightest of their limits.
set over {}
set unmeasured {}
set worst_slew -1
foreach {pin clocks} $tree {
  set clocks [lsort -unique $clocks]
  if {![llength [$pin vertices]]} {
    lappend unmeasured [get_full_name $pin]
    continue
  }
  set pin_slew -1
  set pin_limit 0
  set pin_over 0
  foreach edge {rise fall} {
    set limit [tcl::mathfunc::min {*}[lmap clock $clocks { dict get $limits $clock $edge }]]
    foreach vertex [$pin vertices] {
      set slew [$vertex slew $edge max]
      if {$slew > $limit} { set pin_over 1 }
      if {$slew > $pin_slew} {
        set pin_slew $slew
        set pin_limit $limit
      }
    }
  }
  set label [get_full_name $pin]
  set cell [expr {[$pin is_top_level_port] ? "port" : [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]}]
  if {$pin_over} { lappend over [list $pin_slew $pin_limit $label $cell $clocks] }
  if {$pin_slew > $worst_slew} {
    set worst_slew $pin_slew
    set worst [list $label $cell $pin_limit]
  }
}
if {[llength $unmeasured]} {
  fail "[llength $unmeasured] pins of the tree have no timing, such as [lindex $unmeasured 0]"
}
set ps {seconds {format %.1f [expr {$seconds * 1e12}]}}

# Pins over the limit
set report [open $out.rpt w]
puts $report "Clock-tree pins over the clock-path max transition, $level $mode $corner"
puts $report [format "%9s %9s  %-24s %s" "slew ps" "limit ps" cell pin]
foreach entry [lsort -real -decreasing -index 0 $over] {
  lassign $entry slew limit label cell clocks
  puts $report [format "%9s %9s  %-24s %s (%s)" [apply $ps $slew] [apply $ps $limit] $cell $label [join $clocks ", "]]
}
close $report

lassign $worst worst_pin worst_cell worst_limit
set line [format "CLOCK SLEW %s %s %s worst %s ps at %s (%s), limit %s ps, %d of %d pins on %d nets over" \
  $level $mode $corner [apply $ps $worst_slew] $worst_pin $worst_cell [apply $ps $worst_limit] \
  [llength $over] [dict size $tree] [dict size $tree_nets]]
puts $line
puts $result $line
if {[llength $over]} {
  puts $result "CLOCK SLEW FAIL: $level $mode $corner: [llength $over] pins over the limit, see $out.rpt"
} else {
  puts $result "CLOCK SLEW PASS: $level $mode $corner"
}
close $result
