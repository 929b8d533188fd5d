foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
source flow/strict_sdc.tcl
read_sdc $::env(SDC)

# MODEL
write_timing_model -library_name eeu_$::env(CORNER_NAME) -cell_name eeu $::env(LIB)

# SUPPLY PINS
# The model lists the block's supply ports as plain inputs. They are rewritten as pg_pin groups at
# the library's nominal voltage, so that a top reads them as supplies.
set channel [open $::env(LIB)]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$::env(LIB) gives no nominal voltage"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  append voltage_maps "  voltage_map ($name, $level);\n"
  set group "pg_pin(\"$name\") {\n      voltage_name : \"$name\";\n      pg_type : primary_[string tolower $type];\n    }"
  if {![regsub [format {pin\("%s"\) \{[^\}]*\}} $name] $text $group text]} {
    error "$::env(LIB) has no pin $name"
  }
}
if {![regsub {\n( *voltage_unit[^\n]*\n)} $text "\n\\1$voltage_maps" text]} {
  error "$::env(LIB) has no voltage unit"
}
set channel [open $::env(LIB) w]
puts -nonewline $channel $text
close $channel
