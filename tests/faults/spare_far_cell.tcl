# One logic cell is moved 400 um east of the die, so it lies that far from every spare cluster.
# Reads and rewrites ODB.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set inst ""
foreach candidate [$block getInsts] {
  set master [$candidate getMaster]
  if {[$master getType] eq "CORE" && ![$master isBlock] && ![string match spare_* [$candidate getName]]
      && ![regexp {fill|decap|antenna|tap} [$master getName]]} {
    set inst $candidate
    break
  }
}
if {$inst eq ""} {
  puts "no logic cell in $::env(ODB)"
  exit 1
}
lassign [$inst getLocation] x y
$inst setLocation [expr {[$die xMax] + 400 * $dbu}] $y
puts [format "%s (%s) moved from %.1f to %.1f um in x" [$inst getName] [$master getName] \
  [expr {double($x) / $dbu}] [expr {double([$die xMax]) / $dbu + 400}]]
write_db $::env(ODB)
