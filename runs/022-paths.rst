022 Worst paths at each mode and corner
=======================================

Release 2.0's paths (run 022c) against release 1.4's (run 021), each from
the project's own reports and sign-off's.

Sign-off's worst paths
----------------------

From the whole sign-off run of run 022c (its ``timing/MODE/CORNER`` reports,
five paths a path group), each corner timed alone on sign-off's extraction,
the slow corner at the maximum RC and the fast one at the minimum, as
printed by ``python3 scripts/worst_paths.py build/signoff/cck_demod/timing``.
Slack is in ns; the clock columns give the clock's arrival at the launching
and the capturing pin. Sign-off's extraction does not see the fill. Release
1.4's table is ``021-paths.rst``.

=====  ===============  =====  =======  ========  ==========================================  ==================================================  ============  =============
Mode   Corner           Check  Slack    Group     From                                        To                                                  Launch clock  Capture clock
=====  ===============  =====  =======  ========  ==========================================  ==================================================  ============  =============
func   slow_1p08V_125C  setup  0.4125   clk_core  u_template_memory.g_sram[2].u_sram.u_macro  u_template_memory.capture_m2[2]                     2.097         2.538
func   slow_1p08V_125C  setup  0.4161   clk_core  u_metric_unit.out_rank[8]                   u_best_select.new_list[48]                          2.776         2.439
func   slow_1p08V_125C  setup  0.4362   clk_core  u_metric_unit.out_rank[8]                   u_best_select.new_list[47]                          2.776         2.439
func   slow_1p08V_125C  hold   0.4148   clk_core  u_chip_window.chip_sample[11]               u_chip_window.window[7][11]                         2.535         2.844
func   slow_1p08V_125C  hold   0.4306   clk_core  u_template_memory.write_word[176]           u_template_memory.g_sram[0].u_sram.u_macro          2.558         2.014
func   slow_1p08V_125C  hold   0.4339   clk_core  u_template_memory.write_word[174]           u_template_memory.g_sram[0].u_sram.u_macro          2.534         2.014
func   typ_1p20V_25C    setup  1.7429   clk_core  run_en                                      u_run_enable.g_copy[2].run_copy                     port          1.571
func   typ_1p20V_25C    setup  1.7430   clk_core  run_en                                      u_run_enable.g_copy[1].run_copy                     port          1.571
func   typ_1p20V_25C    setup  1.7520   clk_core  run_en                                      u_run_enable.g_copy[0].run_copy                     port          1.579
func   typ_1p20V_25C    hold   0.2530   clk_core  u_chip_window.chip_sample[11]               u_chip_window.window[7][11]                         1.574         1.738
func   typ_1p20V_25C    hold   0.2611   clk_core  u_template_memory.write_word[176]           u_template_memory.g_sram[0].u_sram.u_macro          1.567         1.233
func   typ_1p20V_25C    hold   0.2624   clk_core  u_template_memory.write_word[174]           u_template_memory.g_sram[0].u_sram.u_macro          1.554         1.233
func   fast_1p32V_m40C  setup  2.3622   clk_core  run_en                                      u_run_enable.g_copy[2].run_copy                     port          1.053
func   fast_1p32V_m40C  setup  2.3622   clk_core  run_en                                      u_run_enable.g_copy[1].run_copy                     port          1.053
func   fast_1p32V_m40C  setup  2.3670   clk_core  run_en                                      u_run_enable.g_copy[0].run_copy                     port          1.058
func   fast_1p32V_m40C  hold   0.1433   clk_core  chip_last                                   u_chip_window.chip_end                              port          1.157
func   fast_1p32V_m40C  hold   0.1456   clk_core  tap_i[2]                                    u_template_builder.tap_newest[10]                   port          1.152
func   fast_1p32V_m40C  hold   0.1566   clk_core  chip_valid                                  u_chip_window.chip_present                          port          1.159
shift  slow_1p08V_125C  setup  17.2736  pclk      scan_lockup_7                               u_apb_regs.u_read_crossing.u_acknowledge_sync.meta  2.471         2.534
shift  slow_1p08V_125C  setup  18.5855  clk_core  u_metric_unit.out_metric[52]                scan_lockup_7                                       2.781         2.236
shift  slow_1p08V_125C  setup  23.7663  pclk      apb_addr[11]                                u_apb_regs.apb_rdata[27]                            port          2.477
shift  slow_1p08V_125C  hold   0.4147   clk_core  u_chip_window.chip_sample[11]               u_chip_window.window[7][11]                         2.535         2.844
shift  slow_1p08V_125C  hold   0.4306   clk_core  u_template_memory.write_word[176]           u_template_memory.g_sram[0].u_sram.u_macro          2.558         2.014
shift  slow_1p08V_125C  hold   0.4339   clk_core  u_template_memory.write_word[174]           u_template_memory.g_sram[0].u_sram.u_macro          2.534         2.014
shift  typ_1p20V_25C    setup  18.2999  pclk      scan_lockup_7                               u_apb_regs.u_read_crossing.u_acknowledge_sync.meta  1.512         1.583
shift  typ_1p20V_25C    setup  19.0666  clk_core  u_metric_unit.out_metric[52]                scan_lockup_7                                       1.698         1.368
shift  typ_1p20V_25C    setup  26.1420  pclk      apb_addr[11]                                u_apb_regs.apb_rdata[27]                            port          1.550
shift  typ_1p20V_25C    hold   0.2530   clk_core  u_chip_window.chip_sample[11]               u_chip_window.window[7][11]                         1.574         1.738
shift  typ_1p20V_25C    hold   0.2610   clk_core  u_template_memory.write_word[176]           u_template_memory.g_sram[0].u_sram.u_macro          1.567         1.233
shift  typ_1p20V_25C    hold   0.2624   clk_core  u_template_memory.write_word[174]           u_template_memory.g_sram[0].u_sram.u_macro          1.554         1.233
shift  fast_1p32V_m40C  setup  18.8747  pclk      scan_lockup_7                               u_apb_regs.u_read_crossing.u_acknowledge_sync.meta  0.979         1.070
shift  fast_1p32V_m40C  setup  19.3359  clk_core  u_metric_unit.out_metric[52]                scan_lockup_7                                       1.099         0.886
shift  fast_1p32V_m40C  setup  27.4539  pclk      apb_addr[11]                                u_apb_regs.apb_rdata[27]                            port          1.051
shift  fast_1p32V_m40C  hold   0.1433   clk_core  chip_last                                   u_chip_window.chip_end                              port          1.157
shift  fast_1p32V_m40C  hold   0.1456   clk_core  tap_i[2]                                    u_template_builder.tap_newest[10]                   port          1.152
shift  fast_1p32V_m40C  hold   0.1566   clk_core  chip_valid                                  u_chip_window.chip_present                          port          1.159
=====  ===============  =====  =======  ========  ==========================================  ==================================================  ============  =============

With and without the fill
-------------------------

The three worst endpoints of each mode, corner and check with the fill
extracted as grounded metal, and the same endpoint's slack without it, from
``make fill-timing``'s logs by ``python3 scripts/fill_paths.py``. A blank
no-fill cell means that the endpoint was not among the worst reported
without the fill (three for release 1.4, twenty for release 2.0).

Release 1.4 (run 021's final database):

=====  ======  =====  ==================================================  =======  =======
Mode   Corner  Check  Endpoint                                            No fill  Fill
=====  ======  =====  ==================================================  =======  =======
func   slow    setup  u_template_builder.tree_re[10]                      +0.217   +0.011
func   slow    setup  u_template_builder.tree_re[11]                      +0.254   +0.050
func   slow    setup  u_template_builder.tree_im[10]                      +0.227   +0.117
func   slow    hold   u_correlator_array.head[52]                                  +0.192
func   slow    hold   u_correlator_array.head[48]                                  +0.194
func   slow    hold   u_template_builder.wr_addr[4]                       +0.235   +0.199
func   fast    setup  u_template_builder.tap_oldest[4]                    +2.668   +2.573
func   fast    setup  u_template_builder.tap_oldest[0]                    +2.668   +2.574
func   fast    setup  u_template_builder.tap_oldest[5]                    +2.671   +2.576
func   fast    hold   u_sequencer.error_count[8]                                   +0.085
func   fast    hold   u_chip_window.window[1][3]                          +0.094   +0.087
func   fast    hold   u_sequencer.error_count[7]                                   +0.087
shift  slow    setup  u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  +17.927  +17.678
shift  slow    setup  scan_lockup_7/D                                     +18.851  +18.814
shift  slow    setup  u_apb_regs.apb_rdata[8]                             +24.968  +24.818
shift  slow    hold   u_correlator_array.head[52]                                  +0.192
shift  slow    hold   u_correlator_array.head[48]                                  +0.194
shift  slow    hold   u_template_builder.wr_addr[4]                       +0.235   +0.199
shift  fast    setup  u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  +19.139  +19.053
shift  fast    setup  scan_lockup_7/D                                     +19.422  +19.409
shift  fast    setup  u_apb_regs.apb_rdata[8]                             +27.919  +27.870
shift  fast    hold   u_sequencer.error_count[8]                                   +0.085
shift  fast    hold   u_chip_window.window[1][3]                          +0.094   +0.087
shift  fast    hold   u_sequencer.error_count[7]                                   +0.087
=====  ======  =====  ==================================================  =======  =======

Release 2.0 (run 022c):

=====  ======  =====  ==================================================  =======  =======
Mode   Corner  Check  Endpoint                                            No fill  Fill
=====  ======  =====  ==================================================  =======  =======
func   slow    setup  u_best_select.new_list[48]                          +0.416   +0.366
func   slow    setup  u_best_select.new_list[32]                          +0.443   +0.371
func   slow    setup  u_best_select.new_list[47]                          +0.436   +0.375
func   slow    hold   u_chip_window.window[7][11]                         +0.415   +0.381
func   slow    hold   u_template_builder.barker_phase                     +0.450   +0.403
func   slow    hold   u_template_builder.tap_x[0][2]                      +0.455   +0.431
func   fast    setup  u_run_enable.g_copy[2].run_copy                     +2.361   +2.331
func   fast    setup  u_run_enable.g_copy[1].run_copy                     +2.361   +2.331
func   fast    setup  u_run_enable.g_copy[0].run_copy                     +2.366   +2.335
func   fast    hold   u_survivor_store.g_survivor[0].tail[2]              +0.163   +0.160
func   fast    hold   u_survivor_store.g_survivor[0].tail[66]             +0.163   +0.161
func   fast    hold   u_metric_unit.base[1][19]                                    +0.161
shift  slow    setup  u_apb_regs.u_read_crossing.u_acknowledge_sync.meta  +17.274  +17.076
shift  slow    setup  scan_lockup_7/D                                     +18.585  +18.524
shift  slow    setup  u_apb_regs.apb_rdata[27]                            +23.767  +23.629
shift  slow    hold   u_chip_window.window[7][11]                         +0.415   +0.381
shift  slow    hold   u_template_builder.barker_phase                     +0.450   +0.403
shift  slow    hold   u_template_builder.tap_x[0][2]                      +0.455   +0.431
shift  fast    setup  u_apb_regs.u_read_crossing.u_acknowledge_sync.meta  +18.875  +18.813
shift  fast    setup  scan_lockup_7/D                                     +19.336  +19.314
shift  fast    setup  u_apb_regs.apb_rdata[27]                            +27.454  +27.412
shift  fast    hold   u_survivor_store.g_survivor[0].tail[2]              +0.163   +0.160
shift  fast    hold   u_survivor_store.g_survivor[0].tail[66]             +0.163   +0.161
shift  fast    hold   u_metric_unit.base[1][19]                                    +0.161
=====  ======  =====  ==================================================  =======  =======

Release 1.4's worst path, clock expanded
----------------------------------------

The template builder's path to ``tree_re[10]`` in release 1.4, from the
project's session on the final database with the flow's extraction, which
gives sign-off's +0.217 ns. Both flops share the tree down to
``clkbuf_1_0_0_clock_regs_7`` at about 2.46 ns; the launch takes the late
derate of 5% and the capture the early one, and the reconvergence credit of
0.234 ns returns the difference on the common part. What remains of the gap
between launch (2.876 ns) and capture (2.606 ns before the credit) is the
derate on the two last levels and their own wires.

::

    Startpoint: u_template_builder.chip_code[0][2]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_template_builder.tree_re[10]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    Corner: slow
    
       Delay     Time   Description
    -----------------------------------------------------------
       0.000    0.000   clock clk_core (rise edge)
       0.000    0.000   clock source latency
       0.006    0.006 ^ clk_core (in)
       0.138    0.144 ^ clkbuf_0_clk_core/X (sg13g2_buf_4)
       0.170    0.314 ^ clkbuf_1_0__f_clk_core/X (sg13g2_buf_4)
       0.265    0.579 ^ u_template_builder.u_unit_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.227    0.806 ^ clkbuf_0_u_template_builder.u_build_gate.clk/X (sg13g2_buf_4)
       0.279    1.085 ^ clkbuf_1_0_0_u_template_builder.u_build_gate.clk/X (sg13g2_buf_4)
       0.219    1.303 ^ u_template_builder.u_build_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.159    1.462 ^ clkbuf_0_u_template_builder.build_clk/X (sg13g2_buf_4)
       0.259    1.721 ^ clkbuf_1_0_0_u_template_builder.build_clk/X (sg13g2_buf_4)
       0.193    1.914 ^ clock_regs_7_buf/X (sg13g2_buf_8)
       0.110    2.024 ^ clock_delay_28_cell/X (sg13g2_buf_1)
       0.111    2.135 ^ clock_delay_8_cell/X (sg13g2_buf_2)
       0.148    2.283 ^ clkbuf_0_clock_regs_7/X (sg13g2_buf_4)
       0.176    2.459 ^ clkbuf_1_0_0_clock_regs_7/X (sg13g2_buf_4)
       0.213    2.672 ^ clkbuf_2_0_0_clock_regs_7/X (sg13g2_buf_4)
       0.202    2.874 ^ clkbuf_4_2_0_clock_regs_7/X (sg13g2_buf_4)
       0.002    2.876 ^ u_template_builder.chip_code[0][2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.366    3.242 ^ u_template_builder.chip_code[0][2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.174    3.416 ^ place10621/X (sg13g2_buf_8)
       0.058    3.474 v _30348_/Y (sg13g2_inv_8)
       0.094    3.568 ^ _30349_/Y (sg13g2_nor2_2)
       0.108    3.676 v _30350_/Y (sg13g2_nand2_2)
       0.149    3.825 v rebuffer11889/X (sg13g2_buf_8)
       0.044    3.869 ^ _30352_/Y (sg13g2_inv_8)
       0.159    4.027 ^ place9937/X (sg13g2_buf_2)
       0.114    4.141 v _39331_/Y (sg13g2_nand2_1)
       0.106    4.247 ^ _39332_/Y (sg13g2_nand3_1)
       0.170    4.417 ^ place9887/X (sg13g2_buf_4)
       0.308    4.724 ^ _39339_/X (sg13g2_xor2_1)
       0.305    5.029 v _39340_/Y (sg13g2_nand2_2)
       0.127    5.156 ^ _39343_/Y (sg13g2_nand2_2)
       0.118    5.274 v _39356_/Y (sg13g2_nand2_2)
       0.082    5.356 ^ _39358_/Y (sg13g2_nand2_2)
       0.164    5.520 v _39372_/Y (sg13g2_nand2_2)
       0.085    5.605 ^ _39374_/Y (sg13g2_nand2_2)
       0.083    5.688 v _39384_/Y (sg13g2_nand2_2)
       0.131    5.819 v place9698/X (sg13g2_buf_4)
       0.136    5.954 ^ _39397_/Y (sg13g2_nand3_1)
       0.130    6.084 v _39399_/Y (sg13g2_nand2_2)
       0.078    6.162 ^ _39408_/Y (sg13g2_nand2_2)
       0.167    6.329 v _39420_/Y (sg13g2_nand3_1)
       0.199    6.527 v _39484_/X (sg13g2_and2_2)
       0.199    6.726 v _39486_/Y (sg13g2_xnor2_1)
       0.243    6.969 v _39487_/Y (sg13g2_xnor2_1)
       0.201    7.169 v _39488_/Y (sg13g2_xnor2_1)
       0.162    7.331 v place9518/X (sg13g2_buf_2)
       0.045    7.376 ^ _39489_/Y (sg13g2_inv_4)
       0.100    7.476 v _39494_/Y (sg13g2_nand2_2)
       0.125    7.601 ^ _39590_/Y (sg13g2_o21ai_1)
       0.328    7.930 ^ _39592_/X (sg13g2_xor2_1)
       0.276    8.205 ^ _39593_/Y (sg13g2_xnor2_1)
       0.298    8.503 ^ _39594_/X (sg13g2_xor2_1)
       0.185    8.688 ^ place9455/X (sg13g2_buf_2)
       0.213    8.901 ^ _40238_/X (sg13g2_xor2_1)
       0.183    9.084 ^ place9436/X (sg13g2_buf_8)
       0.004    9.089 ^ u_template_builder.tree_re[10]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                9.089   data arrival time
    
       6.993    6.993   clock clk_core (rise edge)
       0.000    6.993   clock source latency
       0.005    6.998 ^ clk_core (in)
       0.125    7.123 ^ clkbuf_0_clk_core/X (sg13g2_buf_4)
       0.154    7.278 ^ clkbuf_1_0__f_clk_core/X (sg13g2_buf_4)
       0.239    7.517 ^ u_template_builder.u_unit_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.205    7.722 ^ clkbuf_0_u_template_builder.u_build_gate.clk/X (sg13g2_buf_4)
       0.252    7.975 ^ clkbuf_1_0_0_u_template_builder.u_build_gate.clk/X (sg13g2_buf_4)
       0.198    8.172 ^ u_template_builder.u_build_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.144    8.316 ^ clkbuf_0_u_template_builder.build_clk/X (sg13g2_buf_4)
       0.235    8.550 ^ clkbuf_1_0_0_u_template_builder.build_clk/X (sg13g2_buf_4)
       0.175    8.725 ^ clock_regs_7_buf/X (sg13g2_buf_8)
       0.099    8.824 ^ clock_delay_28_cell/X (sg13g2_buf_1)
       0.101    8.925 ^ clock_delay_8_cell/X (sg13g2_buf_2)
       0.134    9.059 ^ clkbuf_0_clock_regs_7/X (sg13g2_buf_4)
       0.159    9.218 ^ clkbuf_1_0_0_clock_regs_7/X (sg13g2_buf_4)
       0.195    9.412 ^ clkbuf_2_1_0_clock_regs_7/X (sg13g2_buf_4)
       0.186    9.598 ^ clkbuf_4_6_0_clock_regs_7/X (sg13g2_buf_4)
       0.001    9.600 ^ u_template_builder.tree_re[10]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.210    9.390   clock uncertainty
       0.234    9.624   clock reconvergence pessimism
      -0.318    9.306   library setup time
                9.306   data required time
    -----------------------------------------------------------
                9.306   data required time
               -9.089   data arrival time
    -----------------------------------------------------------
                0.217   slack (MET)
    
    

Release 2.0's builder path, clock expanded
------------------------------------------

The same path family in release 2.0: the data path from the launching clock
pin to the D pin is 5.680 ns against 6.213 ns, and the slack +0.676 ns.

::

    Startpoint: u_template_builder.chip_code[7][1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_template_builder.tree_im[10]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    Corner: slow
    
       Delay     Time   Description
    -----------------------------------------------------------
       0.000    0.000   clock clk_core (rise edge)
       0.000    0.000   clock source latency
       0.006    0.006 ^ clk_core (in)
       0.138    0.144 ^ clkbuf_0_clk_core/X (sg13g2_buf_4)
       0.172    0.316 ^ clkbuf_1_0__f_clk_core/X (sg13g2_buf_4)
       0.259    0.575 ^ u_template_builder.u_unit_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.223    0.798 ^ clkbuf_0_u_template_builder.u_build_gate.clk/X (sg13g2_buf_4)
       0.284    1.082 ^ clkbuf_1_0_0_u_template_builder.u_build_gate.clk/X (sg13g2_buf_4)
       0.220    1.302 ^ u_template_builder.u_build_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.161    1.463 ^ clkbuf_0_u_template_builder.build_clk/X (sg13g2_buf_4)
       0.236    1.699 ^ clkbuf_1_0_0_u_template_builder.build_clk/X (sg13g2_buf_4)
       0.179    1.878 ^ clock_regs_7_buf/X (sg13g2_buf_8)
       0.117    1.995 ^ clock_delay_5_cell/X (sg13g2_buf_1)
       0.155    2.150 ^ clkbuf_0_clock_regs_7/X (sg13g2_buf_4)
       0.175    2.325 ^ clkbuf_1_0_0_clock_regs_7/X (sg13g2_buf_4)
       0.228    2.554 ^ clkbuf_2_0_0_clock_regs_7/X (sg13g2_buf_4)
       0.194    2.748 ^ clkbuf_4_2_0_clock_regs_7/X (sg13g2_buf_4)
       0.171    2.919 ^ clkbuf_5_4__f_clock_regs_7/X (sg13g2_buf_4)
       0.002    2.921 ^ u_template_builder.chip_code[7][1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       0.488    3.409 ^ u_template_builder.chip_code[7][1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       0.268    3.676 ^ place10441/X (sg13g2_buf_1)
       0.153    3.829 v _31422_/Y (sg13g2_nor2_2)
       0.272    4.101 v place9930/X (sg13g2_buf_1)
       0.191    4.292 ^ _41965_/Y (sg13g2_a22oi_1)
       0.104    4.397 v _41966_/Y (sg13g2_inv_1)
       0.509    4.905 ^ _41967_/Y (sg13g2_a221oi_1)
       0.401    5.307 ^ _41973_/X (sg13g2_xor2_1)
       0.269    5.576 ^ _41974_/Y (sg13g2_xnor2_1)
       0.296    5.872 ^ _41975_/X (sg13g2_xor2_1)
       0.285    6.158 ^ _41976_/X (sg13g2_xor2_1)
       0.287    6.444 ^ _41977_/X (sg13g2_xor2_1)
       0.279    6.724 ^ _41978_/X (sg13g2_xor2_1)
       0.274    6.998 ^ _41982_/X (sg13g2_xor2_1)
       0.235    7.233 ^ _41983_/Y (sg13g2_xnor2_1)
       0.219    7.452 ^ _41984_/Y (sg13g2_xnor2_1)
       0.217    7.669 v _41985_/Y (sg13g2_nand3_1)
       0.126    7.795 ^ _42046_/Y (sg13g2_nand3_1)
       0.163    7.958 v _42078_/Y (sg13g2_nand3_1)
       0.167    8.125 v place9570/X (sg13g2_buf_1)
       0.068    8.193 ^ _42122_/Y (sg13g2_nand2_1)
       0.214    8.407 ^ _42123_/Y (sg13g2_xnor2_1)
       0.193    8.600 ^ place9566/X (sg13g2_buf_8)
       0.001    8.601 ^ u_template_builder.tree_im[10]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                8.601   data arrival time
    
       6.993    6.993   clock clk_core (rise edge)
       0.000    6.993   clock source latency
       0.006    6.999 ^ clk_core (in)
       0.125    7.123 ^ clkbuf_0_clk_core/X (sg13g2_buf_4)
       0.155    7.279 ^ clkbuf_1_0__f_clk_core/X (sg13g2_buf_4)
       0.235    7.513 ^ u_template_builder.u_unit_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.202    7.715 ^ clkbuf_0_u_template_builder.u_build_gate.clk/X (sg13g2_buf_4)
       0.257    7.972 ^ clkbuf_1_0_0_u_template_builder.u_build_gate.clk/X (sg13g2_buf_4)
       0.199    8.171 ^ u_template_builder.u_build_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.146    8.317 ^ clkbuf_0_u_template_builder.build_clk/X (sg13g2_buf_4)
       0.214    8.531 ^ clkbuf_1_0_0_u_template_builder.build_clk/X (sg13g2_buf_4)
       0.162    8.692 ^ clock_regs_7_buf/X (sg13g2_buf_8)
       0.106    8.798 ^ clock_delay_5_cell/X (sg13g2_buf_1)
       0.140    8.938 ^ clkbuf_0_clock_regs_7/X (sg13g2_buf_4)
       0.159    9.097 ^ clkbuf_1_0_0_clock_regs_7/X (sg13g2_buf_4)
       0.183    9.280 ^ clkbuf_2_1_0_clock_regs_7/X (sg13g2_buf_4)
       0.159    9.440 ^ clkbuf_4_6_0_clock_regs_7/X (sg13g2_buf_4)
       0.143    9.583 ^ clkbuf_5_12__f_clock_regs_7/X (sg13g2_buf_4)
       0.001    9.584 ^ u_template_builder.tree_im[10]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.210    9.374   clock uncertainty
       0.221    9.595   clock reconvergence pessimism
      -0.318    9.277   library setup time
                9.277   data required time
    -----------------------------------------------------------
                9.277   data required time
               -8.601   data arrival time
    -----------------------------------------------------------
                0.676   slack (MET)
    
    

Release 2.0's worst path, clock expanded
----------------------------------------

An SRAM read into the capture register of channel B, with the SRAM clock's
early branch at launch; the reconvergence credit is 0.078 ns, since the two
clock paths part after the template memory's unit gate.

::

    Startpoint: u_template_memory.g_sram[2].u_sram.u_macro
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_template_memory.capture_m2[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    Corner: slow
    
       Delay     Time   Description
    -----------------------------------------------------------
       0.000    0.000   clock clk_core (rise edge)
       0.000    0.000   clock source latency
       0.006    0.006 ^ clk_core (in)
       0.138    0.144 ^ clkbuf_0_clk_core/X (sg13g2_buf_4)
       0.172    0.316 ^ clkbuf_1_0__f_clk_core/X (sg13g2_buf_4)
       0.208    0.524 ^ u_template_memory.u_unit_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.298    0.822 ^ clock_delay_17_cell/X (sg13g2_buf_1)
       0.250    1.072 ^ sram_clock_root/X (sg13g2_buf_8)
       0.158    1.231 ^ sram_clock_B_dly4/X (sg13g2_buf_2)
       0.207    1.438 ^ sram_clock_B_dly3/X (sg13g2_dlygate4sd1_1)
       0.217    1.655 ^ sram_clock_B_dly2/X (sg13g2_dlygate4sd1_1)
       0.244    1.900 ^ sram_clock_B_dly1/X (sg13g2_dlygate4sd1_1)
       0.176    2.075 ^ sram_clock_B_drv/X (sg13g2_buf_8)
       0.022    2.097 ^ u_template_memory.g_sram[2].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
       5.478    7.575 ^ u_template_memory.g_sram[2].u_sram.u_macro/A_DOUT[12] (RM_IHPSG13_1P_64x64_c2_bm_bist)
       0.162    7.737 ^ eco_sram_out_5511830/X (sg13g2_buf_4)
       0.236    7.972 ^ wire11405/X (sg13g2_buf_4)
       0.287    8.259 ^ wire11404/X (sg13g2_buf_4)
       0.252    8.511 ^ column_B_96_buf/X (sg13g2_buf_8)
       0.098    8.609 ^ u_template_memory.capture_m2[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                8.609   data arrival time
    
       6.993    6.993   clock clk_core (rise edge)
       0.000    6.993   clock source latency
       0.006    6.999 ^ clk_core (in)
       0.125    7.123 ^ clkbuf_0_clk_core/X (sg13g2_buf_4)
       0.155    7.279 ^ clkbuf_1_0__f_clk_core/X (sg13g2_buf_4)
       0.188    7.467 ^ u_template_memory.u_unit_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.270    7.737 ^ clock_delay_17_cell/X (sg13g2_buf_1)
       0.237    7.973 ^ clkbuf_0_u_template_memory.g_sram[0].u_sram.clk/X (sg13g2_buf_4)
       0.153    8.126 ^ clkbuf_1_1_0_u_template_memory.g_sram[0].u_sram.clk/X (sg13g2_buf_4)
       0.136    8.262 ^ u_template_memory.u_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.100    8.362 ^ clock_delay_36_cell/X (sg13g2_buf_2)
       0.142    8.504 ^ clkbuf_0_u_template_memory.capture_clk/X (sg13g2_buf_4)
       0.162    8.666 ^ clkbuf_1_1__f_u_template_memory.capture_clk/X (sg13g2_buf_4)
       0.131    8.797 ^ clock_A_2_buf/X (sg13g2_buf_8)
       0.109    8.907 ^ clock_delay_63_cell/X (sg13g2_buf_2)
       0.093    8.999 ^ clock_delay_37_cell/X (sg13g2_buf_2)
       0.129    9.129 ^ clkbuf_0_clock_A_2/X (sg13g2_buf_4)
       0.176    9.304 ^ clkbuf_1_0_0_clock_A_2/X (sg13g2_buf_4)
       0.222    9.527 ^ clkbuf_3_0_0_clock_A_2/X (sg13g2_buf_4)
       0.004    9.531 ^ u_template_memory.capture_m2[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.210    9.321   clock uncertainty
       0.078    9.399   clock reconvergence pessimism
      -0.378    9.021   library setup time
                9.021   data required time
    -----------------------------------------------------------
                9.021   data required time
               -8.609   data arrival time
    -----------------------------------------------------------
                0.413   slack (MET)
    
