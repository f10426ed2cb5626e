# Setup and hold repair against the built tree
source [file dirname [info script]]/setup.tcl
load_checkpoint cts
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints

# Slew and capacitance against the limits in the constraints, on the tree's
# loads as built
repair_design

# With the built tree every move costs a full timing update (about 3 s at
# 45,000 cells), so setup repair is held to the worst paths and a bounded
# number of moves.
repair_timing -setup -repair_tns 0 -max_iterations 60

# The hold margin covers the few picoseconds by which flat timing across the
# levels reads worse than the block alone.
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage repair_timing
write_db $out/repair_timing.odb
