# FILL AND TIMING
# Sign-off's extraction (OpenRCX) reads the nets' wires only, so the fill is
# not in its parasitics. Here the fill is made the shapes of one grounded net
# and the block is extracted with the same rules, which bounds the floating
# fill from above: grounded, every fill shape couples each neighbour wire to
# ground, where a floating shape puts two couplings in series.
# FILL_TIMING_STEP=extract writes nofill.spef and fill.spef to FILL_TIMING_OUT;
# FILL_TIMING_STEP=time times FILL_TIMING_SPEF in MODE at both corners.
set out $::env(FILL_TIMING_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "fill_timing: FAIL: $message"
  exit 1
}

if {$::env(FILL_TIMING_STEP) eq "extract"} {
  read_db $::env(FILL_TIMING_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # sign-off's cut resistances and rules
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  if {![file exists $rules]} {
    fail "extraction rules $rules are missing"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/nofill.spef

  set fills [$block getFills]
  if {[llength $fills] == 0} {
    fail "the database holds no fill"
  }
  set ground [odb::dbNet_create $block FILL_GROUND]
  $ground setSpecial
  $ground setSigType GROUND
  set wire [odb::dbSWire_create $ground ROUTED]
  set count 0
  foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    odb::dbFill_destroy $fill
    incr count
  }
  puts "fill_timing: $count fill shapes on the grounded net"
  extract_parasitics -ext_model_file $rules
  write_spef $out/fill.spef
  exit 0
}

# TIMING
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(FILL_TIMING_ODB)
source $::env(CCK_FLOW_DIR)/signoff_timing.tcl
read_signoff_spef $::env(FILL_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CCK_FLOW_DIR)/cck_demod.sdc
foreach corner {slow fast} {
  puts "fill_timing: corner $corner"
  puts [format "worst slack max %.3f" [worst_slack -max -corner $corner]]
  puts [format "worst slack min %.3f" [worst_slack -min -corner $corner]]
}
foreach corner {slow fast} {
  puts "fill_timing: paths $corner"
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
}
