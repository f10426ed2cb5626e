# Slice floorplan: outline, channel SRAMs, port edge and taps
source [file dirname [info script]]/setup.tcl
read_physical
read_verilog $out/synth.v
link_design pcd_slice
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270

# Outline from the synthesized area
# The scan stage grows every flop to its SDFH twin, so that growth is counted
# before the core is sized. Utilization counts cells and macros over the core.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQNx* [$master getName]]} {
    incr flops
  }
}
set db [ord::get_db]
set flop_growth [expr {([[$db findMaster SDFHx1_ASAP7_75t_L] getWidth] - [[$db findMaster DFFHQNx1_ASAP7_75t_L] getWidth]) * $row_height / $dbu}]
set scan_area [expr {$flops * $flop_growth}]
# Outline
# The outline was set at RTL freeze from the netlist of that time at 54%
# utilization and an aspect of 1:1.3 (103.248 x 134.46 um of core), and it
# stays fixed since. Derived again from the netlist with the step unit's
# second stage, it grew to 104.76 x 136.08 um, off the frozen outline.
set core_width 103.248
set core_height 134.46
set margin 0.54
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2 (%d flops), macros %.0f um2, utilization %.1f%%" \
  $cell_area $scan_area $flops $macro_area [expr {100.0 * $utilization}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Channel SRAMs
# Two columns at the west edge, lo halves west and hi halves east, bank 0
# north of bank 1, all MY so that their pins face east. The columns stand at
# the north edge and leave the south-west corner to the adder tree.
set channel 10.0
set rams [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}
}]]
if {[llength $rams] != 4} {
  error "floorplan: expected four fakeram_256x64, found [llength $rams]"
}
proc ram_place {name} {
  # Bank and half from the wrapper's instance name
  if {![regexp {bank_?([01]).*(lo|hi)} $name -> bank half] &&
      ![regexp {(lo|hi).*bank_?([01])} $name -> half bank]} {
    error "floorplan: no bank and half in the SRAM name $name"
  }
  return [list $bank $half]
}
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
# The SRAMs' M4 pins stand 0.060 um above a multiple of the 0.048 um M4
# pitch in the macro, and the M4 tracks 0.012 um above one, so a macro's y
# must be a multiple of the pitch or every pin lies half a track off and the
# router finds no access to it. Bank 1 stands 0.48 um below bank 0, since
# abutting macros break the M4 spacing rule between their edge pins.
set m4_pitch_dbu [expr {round(0.048 * $dbu)}]
proc on_m4_track {value} {
  global dbu m4_pitch_dbu
  return [expr {(int(floor($value * $dbu)) / $m4_pitch_dbu) * $m4_pitch_dbu / double($dbu)}]
}
set stack_gap 0.48
set top_edge [expr {$margin + $core_height}]
set bank0_y [on_m4_track [expr {$top_edge - $ram_height}]]
foreach name $rams {
  lassign [ram_place $name] bank half
  set x [expr {$margin + ($half eq "lo" ? 0 : $ram_width + $channel)}]
  set y [expr {$bank0_y - $bank * ($ram_height + $stack_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
}

# Port edge
# Every pin is on the east edge in one order from the south (hub) end, so a
# pin keeps its distance from the die centre in all four orientations. Each
# user's residual and partial sum sit together, next to the hub.
set hub_pins [list clk res_valid res_context psum_valid]
for {set user 0} {$user < 8} {incr user} {
  for {set bit 0} {$bit < 24} {incr bit} { lappend hub_pins "res_data\[[expr {24 * $user + $bit}]\]" }
  for {set bit 0} {$bit < 40} {incr bit} { lappend hub_pins "psum_data\[[expr {40 * $user + $bit}]\]" }
}
set load_pins [list ld_valid ld_bank]
for {set bit 0} {$bit < 8} {incr bit} { lappend load_pins "ld_addr\[$bit\]" }
for {set bit 0} {$bit < 128} {incr bit} { lappend load_pins "ld_data\[$bit\]" }
set sign_pins [list sign_valid]
for {set bit 0} {$bit < 32} {incr bit} { lappend sign_pins "sign_data\[$bit\]" }
set command_pins [list rst_n clk_en ctl_valid ctl_context ctl_pass ctl_first ctl_last ctl_bank]
for {set bit 0} {$bit < 4} {incr bit} { lappend command_pins "ctl_set\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend command_pins "cfg_tau\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend command_pins "cfg_beta\[$bit\]" }
set test_pins [list scan_en test_mode]
for {set bit 0} {$bit < 8} {incr bit} { lappend test_pins "scan_in\[$bit\]" "scan_out\[$bit\]" }
set pin_order [concat $hub_pins $load_pins $sign_pins $command_pins $test_pins]

set ports [lsort [lmap bterm [$block getBTerms] {
  expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
if {[lsort $pin_order] ne $ports} {
  error "floorplan: the pin order and the ports differ"
}

# Pins on M6, one wire wide, every second M6 track from 2 um above the south
# edge. The top reaches a pin only along the pin's own track in one straight
# wire, because the abstract covers M1 to M6 over the whole slice and M4 to
# M7 take rectangles only, on their tracks only: a 0.024 um wire on the
# earlier 0.072 um M4 pins was not a rectangle (DRT-0073 on every M4 pin),
# and an M6 pin reached from M7 leads only to an M7 wire over the slice. The
# top sets each slice so that these tracks meet its own M6 tracks. M4 and M6
# pins together can't both meet the top's tracks in a mirrored copy.
set corner 2.0
set m6_pitch 0.064
set pitch [expr {2 * $m6_pitch}]
set index 0
foreach pin $pin_order {
  set y [expr {$corner + $index * $pitch}]
  place_pin -pin_name $pin -layer M6 -location [list $die_width $y] \
    -pin_size {0.48 0.032} -force_to_die_boundary -placed_status
  incr index
}
puts [format "floorplan: %d pins at %.3f um on the east edge" [llength $pin_order] $pitch]

# Pin column
# M1 and M3 are blocked within 0.2 um of the port edge. The pins are 0.48 um
# long and the slice's vias to them lie in their inner 0.28 um. They end
# 0.06 um short of the core, where the M6 straps end: 0.6 um pins reached
# over the straps' ends and shorted 51 pins to the supplies.
set strip 0.2
set tech [$block getTech]
set x_lo [expr {round(($die_width - $strip) * $dbu)}]
set x_hi [expr {round($die_width * $dbu)}]
foreach layer {M1 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x_lo 0 $x_hi [expr {round($die_height * $dbu)}]
}
puts [format "floorplan: M1 and M3 blocked %.1f um along the port edge" $strip]

# Taps and keep-outs
# The row halo keeps cells 1 um from each macro and leaves the 10 um channel
# between the columns about 8 um of rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

write_db $out/floorplan.odb
