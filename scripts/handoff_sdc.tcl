define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env(LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT)/eeu_$corner.spef
}

# CONSTRAINTS
# The port budgets refer to the register nearest the mean clock arrival. With every corner loaded
# that register is chosen once for all three, so that one file serves each corner.
source flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/eeu_$::env(MODE).sdc
write_sdc -no_timestamp $::env(OUT)/eeu_$::env(MODE).sdc
