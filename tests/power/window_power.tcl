foreach name {POWER_NETLIST POWER_SAIF POWER_SDC POWER_LIBERTY POWER_TREE} {
  if {![info exists ::env($name)]} {
    puts "POWER ERROR $name is not set"
    exit 1
  }
}

# LIBRARIES AND NETLIST
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(POWER_NETLIST)
link_design cck_demod

# CONSTRAINTS
set ::MODE func
set ::clock_tree_built $::env(POWER_TREE)
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER PARASITICS $::env(POWER_SPEF)"
} else {
  puts "POWER PARASITICS none"
}

# ACTIVITY
read_saif -scope power_top/bench/dut $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
