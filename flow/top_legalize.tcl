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
