# One logic cell is moved one site east. Reads and rewrites ODB.
read_db $::env(ODB)
set block [ord::get_db_block]

set inst ""
foreach candidate [$block getInsts] {
  set master [$candidate getMaster]
  if {[$master getType] eq "CORE" && ![regexp {fill|decap|antenna|tap} [$master getName]]} {
    set inst $candidate
    break
  }
}
if {$inst eq ""} {
  puts "no logic cell in $::env(ODB)"
  exit 1
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site}] $y
puts "[$inst getName] ([$master getName]) moved from $x to [expr {$x + $site}] in x"
write_db $::env(ODB)
