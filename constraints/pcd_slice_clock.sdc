# Core clock of the slice
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Transition limits
# Clock pins are held to the specification's 60 ps at every corner, so that
# the tree is built for the slow one. Data pins are held 70 ps inside the
# cells' 320 ps table edge, because placement estimates read wires lighter
# than extraction does.
set_max_transition 250 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The channel SRAMs have only a typical view, so they take a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
