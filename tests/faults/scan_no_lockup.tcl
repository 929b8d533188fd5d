# The lockup latch between the clk_reg and clk_pix parts of a chain is taken out and the next scan
# cell is wired to the latch's data input, so that cell samples a bit that has already moved on.
# Reads and rewrites ODB.
read_db $::env(ODB)
set block [ord::get_db_block]

set latch ""
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [$inst findITerm GATE_N] ne "NULL"} {
    set latch $inst
    break
  }
}
if {$latch eq ""} {
  puts "no scan_lockup_* latch in $::env(ODB)"
  exit 1
}
set data [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]

foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $data
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$data getName]"
  }
}
puts "[$latch getName] removed"
odb::dbInst_destroy $latch
write_db $::env(ODB)
