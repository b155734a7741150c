read_db $::env(SPARE_CASE_IN)
set block [ord::get_db_block]

# CLUSTER REMOVED
# Cluster 11 covers registers that no other cluster reaches within 100 um.
# SPARE_CASE_CLUSTER names another.
set index [expr {[info exists ::env(SPARE_CASE_CLUSTER)] ? $::env(SPARE_CASE_CLUSTER) : "11"}]
set cells {}
set nets {}
foreach inst [$block getInsts] {
  if {[string match spare_${index}_* [$inst getName]]} {
    lappend cells $inst
    set tie [$inst findITerm L_LO]
    if {$tie ne "NULL" && [$tie getNet] ne "NULL"} {
      lappend nets [$tie getNet]
    }
  }
}
if {[llength $cells] == 0} {
  error "no cluster spare_$index in $::env(SPARE_CASE_IN)"
}

# odb refuses to disconnect a dont_touch cell or net, so the flags go first
foreach item [concat $cells $nets] {
  $item setDoNotTouch 0
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "case: cluster spare_$index removed, [llength $cells] cells and [llength $nets] tie nets"

write_db $::env(SPARE_CASE_OUT)
if {[info exists ::env(SPARE_CASE_NETLIST)]} {
  write_verilog $::env(SPARE_CASE_NETLIST)
}
