read_db $::env(CHECK_DB)

# A copy with one egress macro turned to R180, for the floorplan check to refuse.
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no egress macro to turn"
}
set box [$victim getBBox]
set x [$box xMin]
set y [$box yMin]
$victim setPlacementStatus PLACED
$victim setOrient R180
$victim setLocation $x $y
$victim setPlacementStatus FIRM
puts "turned [$victim getName] to [$victim getOrient]"

write_db $::env(BROKEN_DB)
