read_db $::env(SPARE_CASE_IN)
set block [ord::get_db_block]

# CLOCK PIN OPEN
# The first logic scan flop loses its clock, so a register of the logic is
# unclocked beside the spare flops.
set target ""
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    set target $inst
    break
  }
}
if {$target eq ""} {
  error "no logic scan flop in $::env(SPARE_CASE_IN)"
}
set clock [[$target findITerm CLK] getNet]
[$target findITerm CLK] disconnect
puts "case: [$target getName]/CLK disconnected from [$clock getName]"

write_db $::env(SPARE_CASE_OUT)
if {[info exists ::env(SPARE_CASE_NETLIST)]} {
  write_verilog $::env(SPARE_CASE_NETLIST)
}
