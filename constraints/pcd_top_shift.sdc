set core_period 10000
source [file join [file dirname [info script]] pcd_top_clock.sdc]

# Shift mode: every scan flop takes its scan input. The case analysis sits on
# the flops' SE pins and not on scan_en or test_mode, because the timer passes
# no clock through a clock gate whose SE or ENA is held at 1: scan_en drives
# the clock gates' SE and test_mode holds the slices' root gates open. The
# synthesized netlist has no scan flops yet, since the scan stage adds them
# after the floorplan.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

source [file join [file dirname [info script]] pcd_top_ports.sdc]

# Clocks in shift mode
# The tester drives both clocks at the shift period and in phase, so the
# crossings' one-core-cycle bounds of the functional mode come off and setup
# between the clocks is timed at the shift period. Hold between them stays
# cut: the functional crossings are held by the scan flops' SE pins, and
# every chain lies in one clock domain.
unset_path_exceptions -setup -from [get_clocks core_clk] -to [get_clocks apb_clk]
unset_path_exceptions -setup -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Test inputs
# scan_en and test_mode are free, since the case analysis sits on the scan
# flops, so both values of each are timed, the reset synchronizers' bypass
# among them.
set_input_delay {*}$core_outside -max 355 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
