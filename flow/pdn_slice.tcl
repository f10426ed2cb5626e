# Slice power grid: M1/M2 rails, M5 and M6 straps, M6 pins for the top
source [file dirname [info script]]/setup.tcl
load_checkpoint scan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M6 straps are the slice's supply pins, which the top reaches through
# M7 stubs. The M5 straps also cross the SRAMs and land on their M4 rails.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# At 0.216 um the M5 straps take the kit's wide power vias (bar V4 and
# several V2 and V3 cuts), which carry 41% of the drop at the lane band's hot
# spot with single cuts under 0.12 um straps.
# The offset keeps the last pair 2 um clear of the port edge, where the pins'
# nets take their vias to the pins and their first M5 run; at 0.3
# a strap stood 0.5 um from the edge, over the inner ends of the pins.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Channel SRAMs
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SRAM rail vias
# pdngen fills the SRAM's 0.096 um M4 rail with its via's M4 pad. Where the
# SRAM's own rail is not drawn, as in the top's GDS, that pad alone breaks
# the rule against M4 heights that are even multiples of 24 nm (M4.W.3), so
# the rail vias take one cut row and a 0.072 um pad.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rail_vias 0
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ne "V4"} continue
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4" && [$box getDY] == round(0.096 * $dbu)} {
      $params setNumCutRows 1
      $params setYBottomEnclosure [expr {round(0.024 * $dbu)}]
      $params setYTopEnclosure 0
      $via setViaParams $params
      incr rail_vias
      break
    }
  }
}
if {!$rail_vias} { error "no SRAM rail via found" }
foreach via [[ord::get_db_block] getVias] {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4" && [$box getDY] % round(0.048 * $dbu) == 0} {
      error "via [$via getName] has an M4 pad [expr {[$box getDY] / double($dbu)}] um high"
    }
  }
}

write_db $out/pdn.odb
