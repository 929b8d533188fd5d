read_db $::env(ODB)

# ABSTRACT
# Each layer that the block uses is blocked over the whole outline. TopMetal2 stays free for the
# chip's routing.
write_abstract_lef -bloat_occupied_layers $::env(OUT)/eeu.lef

# NETLISTS
# Fill and decap cells have no signal pin and are left out of the logical netlist. Antenna diodes
# stay, because the SPEF names their pins.
set unwired {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend unwired [$master getName]
    }
  }
}
write_verilog -remove_cells $unwired $::env(OUT)/eeu.v
write_verilog -include_pwr_gnd $::env(OUT)/eeu_pg.v

# PARASITICS
# The kit has nominal extraction rules only. The other corners scale every capacitance by the
# factor that sign-off uses, and keep the nominal resistance. Each adjust_rc counts from the
# extracted values, not from the previous adjustment.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} $::env(CAP_FACTORS) {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(OUT)/eeu_$corner.spef
}
