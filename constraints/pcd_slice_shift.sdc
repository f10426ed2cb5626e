set core_period 10000
source [file join [file dirname [info script]] pcd_slice_clock.sdc]

# Shift mode: every scan flop takes its scan input. The case analysis sits on
# the flops' SE pins and not on scan_en, because the timer passes no clock
# through a clock gate whose SE or ENA is held at 1.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

source [file join [file dirname [info script]] pcd_slice_ports.sdc]

# Test inputs
# scan_en and test_mode are left free for the same reason, so the clock gates
# are timed under both values of each. test_mode holds the root gate open
# during a test, and scan_en switches with the shift clock.
set_input_delay {*}$outside -max 5000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
