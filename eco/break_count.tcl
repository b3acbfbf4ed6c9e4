read_db $::env(COUNT_BASE)
set block [ord::get_db_block]

# BAD DATABASE
# One logic cell more than the limit allows is moved by one placement site to the east.
set moved 0
set limit $::env(COUNT_LIMIT)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$moved > $limit} {
    break
  }
  if {[$master getType] ne "CORE" || [$master getSite] eq "NULL" || [regexp {^(FILLER|DECAP|TAP)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[$master getSite] getWidth]}] $y
  incr moved
}
write_db $::env(BROKEN_DB)
