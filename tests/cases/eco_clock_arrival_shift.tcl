# The ECO's arrival check must pass a rerouted clock net whose loads arrive
# as before, and fail once one of them arrived 2 ps earlier before the edits
# while every other load kept its arrival.
source flow/setup.tcl
read_db $out/eco.odb
source $flow_dir/clock_wires.tcl
set dir $::env(CASE_DIR)
set net [lindex [clock_nets] 5]
set name [$net getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The net's recorded wire moved 30 um east
write_clock_wires $dir/clock_wires.txt
foreach suffix {{} .shapes} {
  set handle [open $dir/clock_wires.txt$suffix]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set handle [open $dir/clock_wires.txt$suffix w]
  foreach line $lines {
    if {[lindex $line 0] eq $name} {
      if {$suffix eq ""} {
        set line [list $name moved]
      } else {
        lassign $line net kind x0 y0 x1 y1
        set shift [expr {30 * $dbu}]
        set line [list $net $kind [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
      }
    }
    puts $handle $line
  }
  close $handle
}
set rerouted [check_clock_wires $dir/clock_wires.txt]
if {$rerouted ne [list $name]} { error "case: $name not found rerouted ($rerouted)" }

time_routed_wires $dir/clock_check.spef
write_clock_arrivals $dir/clock_arrivals.txt
puts "case: $name rerouted, arrivals unchanged"
check_clock_arrivals $dir/clock_arrivals.txt $rerouted

# One load 2 ps earlier before the edits
set handle [open $dir/clock_arrivals.txt]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set handle [open $dir/clock_arrivals.txt w]
set done 0
foreach line $lines {
  lassign $line net pin arrival
  if {!$done && $net eq $name} {
    set line [list $net $pin [expr {$arrival - 2.0}]]
    puts "case: $pin taken as 2 ps earlier before the edits"
    set done 1
  }
  puts $handle $line
}
close $handle
check_clock_arrivals $dir/clock_arrivals.txt $rerouted
