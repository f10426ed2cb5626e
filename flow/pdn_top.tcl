# Top power grid: rails and M5/M6 straps in the spine, M7 over all, M8/M9 mesh
source [file dirname [info script]]/setup.tcl
load_checkpoint scan

# M8 and M9 carry no resistance in the platform, which stops the grid's own
# drop analysis, so they get the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: M7 lands on their M6 supply pins
# The spine's M5 and M6 straps stop 2 um short of a slice's port edge, or a
# strap on the track of a slice's M6 pin leaves the router no way in
# (DRT-0073 on cfg_beta[1] of all four slices with a 0.5 um halo). The north
# and south edges have no pins, and the channel's M5 straps run to 0.3 um of
# them: with 2 um there, the channel's outer rows were fed only along their
# rails from the spine, and dropped 28 mV (pass 6).
define_pdn_grid -name slice -macro -cells pcd_slice -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {2.0 0.3 2.0 0.3}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Queue SRAMs: M5 lands on their M4 rails
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $out/pdn.odb
