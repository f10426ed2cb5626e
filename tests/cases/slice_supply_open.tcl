# Bad input for the CI gate: the globally placed slice with one standard
# cell's VDD pin taken off its net
read_db $::env(CASE_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} break
}
puts "disconnecting [$inst getName]/VDD"
$iterm disconnect

write_db $::env(CASE_OUT)
