# KEPT TIES
# The revision code comes from tie cells that the RTL instantiates in pairs, one of each pair
# without a load. Synthesis names its own ties _N_, so every named tie is kept as it is.
set kept_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tiehi sg13g2_tielo} && ![regexp {(^|/)_[0-9]+_$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_ties
  }
}
puts "Kept $kept_ties tie cells from the RTL"

# SCAN REPLACEMENT
# Every flop becomes its scan twin before the die is sized. The chains are stitched after global
# placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
