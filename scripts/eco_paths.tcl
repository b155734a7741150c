# The paths through release 1.4's new logic, at one corner in one mode, from
# a sign-off run's layout and parasitics: into and out of the flag register,
# the STATUS read bit, and the flag's scan links. Run once per corner and
# mode (ECO_SIGNOFF, ECO_CORNER slow or fast, MODE func or shift).
set out $::env(ECO_SIGNOFF)
set corner $::env(ECO_CORNER)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $views $corner] cells sram spef_name
foreach path [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib \
                  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram.lib \
                  $out/layout/final.odb $out/parasitics/$spef_name.spef] {
  if {![file exists $path]} {
    puts "eco_paths: FAIL: $path is missing"
    exit 1
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram.lib
read_db $out/layout/final.odb
read_spef $out/parasitics/$spef_name.spef
set ::clock_tree_built 1
read_sdc $::env(CCK_FLOW_DIR)/cck_demod.sdc
# 5% on-chip variation, as the specification's timing targets count it
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc worst {label args} {
  foreach kind {max min} {
    set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "eco_paths: %-5s %-6s %-5s %-44s no path" $::env(MODE) $::env(ECO_CORNER) $kind $label]
      continue
    }
    set path [lindex $paths 0]
    puts [format "eco_paths: %-5s %-6s %-5s %-44s slack %7.3f ns at %s" $::env(MODE) $::env(ECO_CORNER) \
      [expr {$kind eq "max" ? "setup" : "hold"}] $label [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path pin]]]
  }
}

set flop spare_47_flop
worst "into the flag (D)" -to [get_pins $flop/D]
worst "into the flag (SCD)" -to [get_pins $flop/SCD]
worst "from the flag" -from [get_pins $flop/CLK]
worst "STATUS bit 4 (response_data[4])" -to [get_pins -of_objects [get_cells {u_apb_regs.response_data\[4\]$_DFFE_PP_}] -filter "direction == input"]
worst "flag's scan successor" -to [get_pins -of_objects [get_nets eco_status_flag] -filter "direction == input"]
puts [format "eco_paths: %-5s %-6s flag clock arrival %.3f ns" $::env(MODE) $::env(ECO_CORNER) \
  [get_property [get_pins $flop/CLK] arrival_max_rise]]
