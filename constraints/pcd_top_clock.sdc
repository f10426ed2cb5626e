# Core and APB clocks
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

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

# The queue SRAMs have only a typical view, so they take a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
# So do the slices' channel SRAMs, which a flat timing of the top reaches.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Crossings between the APB and core clocks
# The clocks are asynchronous, and every path between them ends on a
# synchronizer or on a register that a synchronized handshake enables. Each is
# bounded to one core cycle, so that no crossing can outrun its handshake.
set_max_delay 888 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# A crossing has no hold relation between its clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
