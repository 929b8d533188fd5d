# The die loses 40 um at its north edge, which raises its aspect ratio past the limit. Reads and
# rewrites ODB.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - 40 * $dbu}]]
puts [format "die height %.2f um" [expr {double([$die dy]) / $dbu - 40}]]
write_db $::env(ODB)
