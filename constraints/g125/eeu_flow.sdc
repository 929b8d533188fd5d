set pix_period 8.0
set reg_period 20.0

# The flow's constraints for the 125 MHz grade. Unlike the sign-off modes, scan_en is left free
# here, so that repair also sees the shift paths. The flow reads a copy of this file from its
# results folder and names the folder of the shared files in EEU_SDC_DIR.

# test_mode is static: the tester sets it before any scan pattern, and the shift and capture
# modes, which time its reset bypass at 40 ns, hold it at 1.
set_case_analysis 0 [get_ports test_mode]

set sdc_dir [file dirname [info script]]
if {[info exists ::env(EEU_SDC_DIR)]} {
  set sdc_dir $::env(EEU_SDC_DIR)
}
source [file join $sdc_dir eeu_common.sdc]
source [file join $sdc_dir eeu_crossings.sdc]
