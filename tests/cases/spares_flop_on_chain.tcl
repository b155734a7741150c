read_db $::env(SPARE_CASE_IN)
set block [ord::get_db_block]

# SPLICE
# spare_00_flop goes into a scan chain, ahead of the first logic scan flop.
# The tie net is dont_touch, which odb enforces on disconnect, so the flag is
# lifted for the edit and set again.
set spare [$block findInst spare_00_flop]
set target ""
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"
      && [[$inst findITerm SCD] getNet] ne "NULL"} {
    set target $inst
    break
  }
}
if {$spare eq "NULL" || $target eq ""} {
  error "no spare_00_flop or no stitched scan flop in $::env(SPARE_CASE_IN)"
}
set tie [[$spare findITerm SCD] getNet]
$tie setDoNotTouch 0
set link [[$target findITerm SCD] getNet]
[$target findITerm SCD] disconnect
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $link
set tail [odb::dbNet_create $block case_chain_tail]
[$spare findITerm Q] connect $tail
[$target findITerm SCD] connect $tail
$tie setDoNotTouch 1
puts "case: spare_00_flop on the chain ahead of [$target getName]"

write_db $::env(SPARE_CASE_OUT)
if {[info exists ::env(SPARE_CASE_NETLIST)]} {
  write_verilog $::env(SPARE_CASE_NETLIST)
}
