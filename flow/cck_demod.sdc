# MODE
# Sign-off names the mode and holds the test pins by case analysis. The flow
# names none and leaves scan_en and test_mode free, so shift paths get hold
# repair alongside the functional ones.
set mode func
set test_pins_held 0
if {[info exists ::MODE]} {
  set mode $::MODE
  set test_pins_held 1
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set test_pins_held 1
}
if {$mode ni {func shift}} {
  error "cck_demod.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 40.0
  set apb_period 40.0
} else {
  set core_period 6.993
  set apb_period 25.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PINS
if {$test_pins_held} {
  # Test pins are static in each mode: 0 in function, 1 while shifting.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
} else {
  # In the flow only, scan_en and test_mode keep their hold checks but no
  # setup check at the function clock. They never switch at speed: sign-off
  # holds them at 0 in func and times them at 40 ns in shift, while here their
  # fanout of about 3,000 pins would otherwise be repaired to 7 ns.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

set chip_ports [get_ports {chip_i* chip_q* chip_valid chip_first chip_phase* chip_last}]
set tap_inputs [get_ports {tap_i* tap_q* tap_valid}]
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

if {$mode eq "func"} {
  # chip and tap interface
  set_input_delay {*}$core_clock -min 0.0 $chip_ports
  set_input_delay {*}$core_clock -max 2.8 $chip_ports
  set_input_delay {*}$core_clock -min 0.0 $tap_inputs
  set_input_delay {*}$core_clock -max 3.1 $tap_inputs
  set_output_delay {*}$core_clock -min 0.0 [get_ports tap_ready]
  set_output_delay {*}$core_clock -max 3.1 [get_ports tap_ready]

  # run enable
  set_input_delay {*}$core_clock -min 0.0 [get_ports run_en]
  set_input_delay {*}$core_clock -max 3.5 [get_ports run_en]

  # decisions
  set_output_delay {*}$core_clock -min 0.0 [get_ports {dec_data* dec_valid}]
  set_output_delay {*}$core_clock -max 2.8 [get_ports {dec_data* dec_valid}]

  # APB
  set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
  set_input_delay {*}$apb_clock -max 12.5 $apb_inputs
  set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
  set_output_delay {*}$apb_clock -max 12.5 $apb_outputs

  # Test pins serve both clocks but are timed against clk_core, the faster.
  # Their paths into pclk registers are crossings, bounded below.
  set_input_delay {*}$core_clock -min 0.0 $test_inputs
  set_input_delay {*}$core_clock -max [expr {0.25 * $core_period}] $test_inputs
  set_output_delay {*}$core_clock -min 0.0 $test_outputs
  set_output_delay {*}$core_clock -max [expr {0.25 * $core_period}] $test_outputs
  if {!$test_pins_held} {
    # In the flow only, the test pins' hold is also timed against pclk, as in
    # shift, so that repair sees the inter-clock hold uncertainty on them.
    set_input_delay {*}$apb_clock -min 0.0 -add_delay $test_inputs
    set_output_delay {*}$apb_clock -min 0.0 -add_delay $test_outputs
  }
} else {
  # every port under the tester
  set tester_delay [expr {0.25 * $core_period}]
  set core_inputs [concat $chip_ports $tap_inputs [get_ports run_en]]
  set core_outputs [get_ports {tap_ready dec_data* dec_valid}]
  set_input_delay {*}$core_clock -min 0.0 $core_inputs
  set_input_delay {*}$core_clock -max $tester_delay $core_inputs
  set_output_delay {*}$core_clock -min 0.0 $core_outputs
  set_output_delay {*}$core_clock -max $tester_delay $core_outputs
  set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
  set_input_delay {*}$apb_clock -max $tester_delay $apb_inputs
  set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
  set_output_delay {*}$apb_clock -max $tester_delay $apb_outputs
  set_input_delay {*}$core_clock -min 0.0 $test_inputs
  set_input_delay {*}$core_clock -max $tester_delay $test_inputs
  set_input_delay {*}$apb_clock -min 0.0 -add_delay $test_inputs
  set_input_delay {*}$apb_clock -max $tester_delay -add_delay $test_inputs
  set_output_delay {*}$core_clock -min 0.0 $test_outputs
  set_output_delay {*}$core_clock -max $tester_delay $test_outputs
  set_output_delay {*}$apb_clock -min 0.0 -add_delay $test_outputs
  set_output_delay {*}$apb_clock -max $tester_delay -add_delay $test_outputs
}

# RESETS
# core_rst_n asserts asynchronously and is released through its synchronizer,
# or by the tester in test mode, so it needs only a bound of one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# presetn likewise, within one pclk period
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# Neither reset port is timed against a clock edge, so it has no hold relation.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# CLOCK CROSSINGS
if {$mode eq "shift" || !$test_pins_held} {
  # In shift both clocks come from the tester in phase and are timed as one
  # pair. The chip keeps their pins within 0.2 ns of each other (interface
  # description, Integration), which the crossing paths take as hold
  # uncertainty. The flow times them so too, so that its hold repair covers
  # them.
  set_clock_uncertainty -hold 0.2 -from [get_clocks clk_core] -to [get_clocks pclk]
  set_clock_uncertainty -hold 0.2 -from [get_clocks pclk] -to [get_clocks clk_core]
}
if {$mode eq "func"} {
  # clk_core and pclk are asynchronous in function, and every crossing ends in
  # a synchronizer or in data held under a handshake. Bound each path within
  # one clk_core period so that the data settles ahead of its request.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
  # the same bound from the APB side
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
  if {$test_pins_held} {
    # Asynchronous clocks have no hold relation, and the synchronizers absorb it.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
    # the same from the APB side
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
  }
}
