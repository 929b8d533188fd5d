set pix_period 8.51
set reg_period 20.0

# Unlike the sign-off modes, scan_en and test_mode are left free here, so that repair also sees
# the shift and bypass paths. The flow reads a copy of this file from its results folder and
# names the folder of the shared files in EEU_SDC_DIR.
set sdc_dir [file dirname [info script]]
if {[info exists ::env(EEU_SDC_DIR)]} {
  set sdc_dir $::env(EEU_SDC_DIR)
}
source [file join $sdc_dir eeu_common.sdc]
source [file join $sdc_dir eeu_crossings.sdc]
