foreach name {GLITCH_NETLIST GLITCH_SDC GLITCH_LIBERTY GLITCH_SPEF GLITCH_SDF} {
  if {![info exists ::env($name)]} {
    puts "GLITCH ERROR $name is not set"
    exit 1
  }
}

# LIBRARIES AND NETLIST
foreach liberty $::env(GLITCH_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(GLITCH_NETLIST)
link_design cck_demod

# CONSTRAINTS
# The SDC gives the input drivers and output loads. Its derates are taken
# off, so the SDF holds nominal typical delays.
set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(GLITCH_SDC)
unset_timing_derate
read_spef $::env(GLITCH_SPEF)

# DELAYS
report_parasitic_annotation
write_sdf -divider . -include_typ -digits 4 -no_timestamp -no_version $::env(GLITCH_SDF)
puts "GLITCH SDF WRITTEN $::env(GLITCH_SDF)"
