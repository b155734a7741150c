read_db $::env(SPARE_CASE_IN)
set block [ord::get_db_block]

# RESET RELEASED
# spare_00_flop's RESET_B moves to a tie-high cell beside it, so the flop
# leaves reset with its clock still low.
set spare [$block findInst spare_00_flop]
if {$spare eq "NULL"} {
  error "no spare_00_flop in $::env(SPARE_CASE_IN)"
}
set high [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] case_tie_high]
$high setLocation {*}[$spare getLocation]
$high setPlacementStatus PLACED
set net [odb::dbNet_create $block case_reset_high]
[$high findITerm L_HI] connect $net
set tie [[$spare findITerm RESET_B] getNet]
$tie setDoNotTouch 0
[$spare findITerm RESET_B] disconnect
[$spare findITerm RESET_B] connect $net
$tie setDoNotTouch 1
puts "case: spare_00_flop/RESET_B tied high by case_tie_high"

write_db $::env(SPARE_CASE_OUT)
if {[info exists ::env(SPARE_CASE_NETLIST)]} {
  write_verilog $::env(SPARE_CASE_NETLIST)
}
