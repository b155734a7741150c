# EXTRACTION FOR THE ECO ROUND
# Extracts ECO_EXTRACT_ODB as sign-off does (its cut resistances and the
# platform's OpenRCX rules) and writes ECO_EXTRACT_SPEF. It runs in a process
# of its own because extract_parasitics drops the router's patches from the
# database it reads: run 024a's first round extracted in its own session and
# then wrote a layout with 8,582 Metal2 minimum-area misses.
read_db $::env(ECO_EXTRACT_ODB)
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {![file exists $rules]} {
  error "eco_extract: extraction rules $rules are missing"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_EXTRACT_SPEF)
