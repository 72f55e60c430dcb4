read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# HISTORY BANK 1
set macro [$block findInst u_core.u_history.u_bank_1.u_macro]
if {$macro eq "NULL"} {
  error "no history bank 1 SRAM"
}
set clock_pin [$macro findITerm A_CLK]
lassign [$clock_pin getAvgXY] found x y
if {!$found} {
  error "A_CLK of [$macro getName] has no pin shape"
}

# TWO DELAY CELLS AHEAD OF A_CLK
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 2} {incr index} {
  set cell [odb::dbInst_create $block $delay_master "sram_clock_delay_$index"]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "sram_clock_delay_net_$index"]
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
$clock_pin connect $net
puts "delayed the clock of [$macro getName]"
write_db $::env(BAD_DB)
