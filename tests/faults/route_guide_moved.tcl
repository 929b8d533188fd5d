# The first route guide of one signal net is moved one guide width east. Reads and rewrites ODB.
# The net's guides are made again in their order, so that only the moved one differs.
read_db $::env(ODB)
set block [ord::get_db_block]

set net ""
foreach candidate [$block getNets] {
  if {[$candidate getSigType] eq "SIGNAL" && [llength [$candidate getGuides]] > 1} {
    set net $candidate
    break
  }
}
if {$net eq ""} {
  puts "no signal net with route guides in $::env(ODB)"
  exit 1
}

set guides {}
foreach guide [$net getGuides] {
  set box [$guide getBox]
  lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
    [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  odb::dbGuide_destroy $guide
}

# A new guide goes to the head of the net's list, so they are made last first.
set shift [expr {[lindex $guides 0 4] - [lindex $guides 0 2]}]
lset guides 0 2 [expr {[lindex $guides 0 2] + $shift}]
lset guides 0 4 [expr {[lindex $guides 0 4] + $shift}]
foreach guide [lreverse $guides] {
  lassign $guide layer via_layer x_min y_min x_max y_max congested jumper to_term
  set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $to_term
}
puts "first route guide of [$net getName] moved $shift east"
write_db $::env(ODB)
