# Scan flops: every DFFHQN but the reset synchronizers becomes its SDFH twin
source [file dirname [info script]]/setup.tcl
load_checkpoint floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set unscanned {}
foreach name [split [string trim [read [open $out/reset_synchronizers.txt]]] "\n"] {
  dict set unscanned $name 1
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} continue
  if {[dict exists $unscanned [string map {\\ {}} [$inst getName]]]} continue

  # SDFH has the pins of DFFHQN plus SE and SI, which swapMaster refuses, so
  # the flop is rebuilt under its own name. SI stays open until the chains are
  # stitched by location after global placement.
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}.scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # A register bound to a region by the floorplan stays bound.
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
set plain [dict size $unscanned]
puts "scan: $swapped flops swapped, $plain reset synchronizer flops left plain"

foreach inst [$block getInsts] {
  dict unset unscanned [string map {\\ {}} [$inst getName]]
}
if {[dict size $unscanned]} {
  error "scan: reset synchronizer flops [dict keys $unscanned] not found"
}

write_db $out/scan.odb
