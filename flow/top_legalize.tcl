# Legalizing window at the top
# The symbol stream's inputs take most of the top's 2,500 or so hold buffers
# at the spine's north end, beside the symbol queue's SRAM, and the default
# window of 500 sites by 100 rows left 143 of them unplaced (DPL-0036). Every
# legalizing step at the top may move a cell up to 100 um across and 50 um
# up or down.
rename detailed_placement detailed_placement_in_window
proc detailed_placement {args} {
  detailed_placement_in_window -max_displacement {100 50} {*}$args
}

# Incremental global routing legalizes the resizer's new buffers with the
# default window. The resizer places a long net's buffers along its global
# route, which may cross a slice on M7. In a trial two wire buffers found no
# site in the default window (DPL-0036), and one of them none within 100 um
# across and 50 um up or down either. The buffers are then legalized in a
# window that reaches the spine or the channel from any point of a slice,
# and the repair goes on from where it stopped, as often as that happens
# (a trial stopped on a third buffer after one retry).
rename repair_design repair_design_in_default_window
proc repair_design {args} {
  for {set retry 0} {[catch {repair_design_in_default_window {*}$args} message]} {incr retry} {
    if {![string match *DPL-0036* $message] || $retry >= 8} { error $message }
    puts "repair_design: buffers without a site in the default window, legalized in a wider one"
    detailed_placement_in_window -max_displacement {120 140}
  }
}
