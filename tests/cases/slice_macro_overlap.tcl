# Bad input for the CI gate: the globally placed slice with one SRAM moved
# east over half of its neighbour
read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc find_ram {block pattern} {
  lindex [lmap inst [$block getInsts] {
    expr {[string match $pattern [$inst getName]] && [[$inst getMaster] isBlock] ? $inst : [continue]}
  }] 0
}
set ram [find_ram $block *bank0_lo*]
set neighbour [find_ram $block *bank0_hi*]

set status [$ram getPlacementStatus]
$ram setPlacementStatus PLACED
set x [expr {[lindex [$neighbour getLocation] 0] - [[$ram getMaster] getWidth] / 2}]
$ram setLocation $x [lindex [$ram getLocation] 1]
$ram setPlacementStatus $status

write_db $::env(CASE_OUT)
