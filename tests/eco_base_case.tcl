# one placed standard cell moved right by one site, in a copy of the database
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

set chosen ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master getSite] ne "NULL"} {
    set chosen $inst
    break
  }
}
if {$chosen eq ""} { error "eco_base_case.tcl: no core cell in [$block getName]" }

set site [[$chosen getMaster] getSite]
lassign [$chosen getOrigin] x y
set status [$chosen getPlacementStatus]
$chosen setPlacementStatus PLACED
$chosen setOrigin [expr {$x + [$site getWidth]}] $y
$chosen setPlacementStatus $status
write_db $::env(ECO_CASE_ODB)
puts "eco_base_case.tcl: moved [$chosen getName] from ($x $y) by [$site getWidth] to ([lindex [$chosen getOrigin] 0] $y)"
