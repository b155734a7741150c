read_db $::env(SPARE_CASE_IN)
set block [ord::get_db_block]

# NINTH LOAD
# spare_00_buf's input moves from the gates' tie net (7 loads) to the logic's
# (8 loads), which then drives 9.
set buffer [$block findInst spare_00_buf]
set logic [[[$block findInst spare_00_tie_logic] findITerm L_LO] getNet]
set gates [[$buffer findITerm A] getNet]
foreach item [list $buffer $gates $logic] {
  $item setDoNotTouch 0
}
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $logic
foreach item [list $buffer $gates $logic] {
  $item setDoNotTouch 1
}
puts "case: [$logic getName] drives [llength [$logic getITerms]] pins, its tie cell included"

write_db $::env(SPARE_CASE_OUT)
if {[info exists ::env(SPARE_CASE_NETLIST)]} {
  write_verilog $::env(SPARE_CASE_NETLIST)
}
