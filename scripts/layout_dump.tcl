read_db $::env(DATABASE)
write_def $::env(DUMP)

# ROUTE GUIDES
# Detailed routing reads them from the global-route database, in this order.
if { $::env(GUIDES) } {
  set dump [open $::env(DUMP) a]
  puts $dump "GUIDES"
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      if { $via_layer ne "NULL" } {
        set via_layer [$via_layer getName]
      }
      puts $dump [join [list [$net getName] [[$guide getLayer] getName] $via_layer \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isJumper] [$guide isCongested] [$guide isConnectedToTerm]]]
      incr count
    }
  }
  puts $dump "END GUIDES $count"
  close $dump
}
