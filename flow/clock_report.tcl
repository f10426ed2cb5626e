# Insertion delay and skew of the core clock at each corner
set report [open $clock_report w]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
foreach corner $corner_names {
  set times {}
  dict for {pin corners} $latencies {
    lappend times [expr {[dict get $corners $corner] * 1e12}]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-8s registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
    $corner [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]

  # Macro clock pins against the registers' mean
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrivals core_clk $corner]} {
      puts $report [format "%-8s %s %6.1f ps" $corner [$inst getName]/clk [expr {[dict get $arrivals core_clk $corner] * 1e12}]]
    }
  }
}
close $report
puts [exec cat $clock_report]
