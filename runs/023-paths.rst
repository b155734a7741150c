023 Worst paths of release 2.1 (run 023d)
==========================================

From sign-off's whole run of run 023d, by ``python3 scripts/worst_paths.py build/signoff/cck_demod/timing``: the three worst setup and hold paths of each mode and corner, with the launch and capture clock arrivals (derated).

=====  ===============  =====  =======  ========  =================================  =======================================  ============  =============
Mode   Corner           Check  Slack    Group     From                               To                                       Launch clock  Capture clock
=====  ===============  =====  =======  ========  =================================  =======================================  ============  =============
func   slow_1p08V_125C  setup  0.1876   clk_core  u_metric_unit.out_rank[6]          u_best_select.new_list[49]               2.852         2.447
func   slow_1p08V_125C  setup  0.4085   clk_core  u_metric_unit.out_rank[6]          u_best_select.new_list[42]               2.852         2.440
func   slow_1p08V_125C  setup  0.4206   clk_core  u_metric_unit.out_rank[6]          u_best_select.new_list[43]               2.852         2.440
func   slow_1p08V_125C  hold   0.4079   clk_core  u_template_builder.tap_oldest[1]   u_template_builder.tap_y[0][1]           2.588         2.860
func   slow_1p08V_125C  hold   0.4234   clk_core  u_template_builder.tap_oldest[0]   u_template_builder.tap_minus_y[0][1]     2.602         2.860
func   slow_1p08V_125C  hold   0.4283   clk_core  u_sequencer.search_cycle[5]        u_template_builder.wr_addr[3]            2.601         2.827
func   typ_1p20V_25C    setup  1.8335   clk_core  run_en                             u_run_enable.g_copy[0].run_copy          port          1.602
func   typ_1p20V_25C    setup  1.8518   clk_core  run_en                             u_run_enable.g_copy[1].run_copy          port          1.618
func   typ_1p20V_25C    setup  1.8524   clk_core  run_en                             u_run_enable.g_copy[2].run_copy          port          1.618
func   typ_1p20V_25C    hold   0.2536   clk_core  u_template_builder.tap_oldest[1]   u_template_builder.tap_y[0][1]           1.607         1.755
func   typ_1p20V_25C    hold   0.2547   pclk      apb_addr[7]                        u_apb_regs.u_read_crossing.held_data[5]  port          1.752
func   typ_1p20V_25C    hold   0.2660   clk_core  u_sequencer.search_cycle[5]        u_template_builder.wr_addr[3]            1.615         1.735
func   fast_1p32V_m40C  setup  2.4123   clk_core  run_en                             u_run_enable.g_copy[0].run_copy          port          1.075
func   fast_1p32V_m40C  setup  2.4228   clk_core  run_en                             u_run_enable.g_copy[1].run_copy          port          1.084
func   fast_1p32V_m40C  setup  2.4233   clk_core  run_en                             u_run_enable.g_copy[2].run_copy          port          1.084
func   fast_1p32V_m40C  hold   0.1344   pclk      apb_addr[7]                        u_apb_regs.u_read_crossing.held_data[5]  port          1.186
func   fast_1p32V_m40C  hold   0.1510   clk_core  u_correlator_array.head_energy[7]  u_chip_window.window[3][4]               1.022         1.104
func   fast_1p32V_m40C  hold   0.1561   clk_core  u_template_builder.assembly[8][6]  u_template_memory.write_word[78]         1.033         1.157
shift  slow_1p08V_125C  setup  17.4974  pclk      scan_lockup_7                      u_apb_reset.meta                         2.532         2.601
shift  slow_1p08V_125C  setup  18.6472  clk_core  u_metric_unit.out_metric[34]       scan_lockup_7                            2.851         2.291
shift  slow_1p08V_125C  setup  23.9959  pclk      apb_addr[10]                       u_apb_regs.apb_rdata[22]                 port          2.536
shift  slow_1p08V_125C  hold   0.4079   clk_core  u_template_builder.tap_oldest[1]   u_template_builder.tap_y[0][1]           2.588         2.860
shift  slow_1p08V_125C  hold   0.4235   clk_core  u_template_builder.tap_oldest[0]   u_template_builder.tap_minus_y[0][1]     2.602         2.860
shift  slow_1p08V_125C  hold   0.4284   clk_core  u_sequencer.search_cycle[5]        u_template_builder.wr_addr[3]            2.601         2.827
shift  typ_1p20V_25C    setup  18.4035  pclk      scan_lockup_7                      u_apb_reset.meta                         1.547         1.623
shift  typ_1p20V_25C    setup  19.1017  clk_core  u_metric_unit.out_metric[34]       scan_lockup_7                            1.739         1.400
shift  typ_1p20V_25C    setup  26.2801  pclk      apb_addr[10]                       u_apb_regs.apb_rdata[22]                 port          1.585
shift  typ_1p20V_25C    hold   0.2536   clk_core  u_template_builder.tap_oldest[1]   u_template_builder.tap_y[0][1]           1.607         1.755
shift  typ_1p20V_25C    hold   0.2547   pclk      apb_addr[7]                        u_apb_regs.u_read_crossing.held_data[5]  port          1.752
shift  typ_1p20V_25C    hold   0.2660   clk_core  u_sequencer.search_cycle[5]        u_template_builder.wr_addr[3]            1.615         1.735
shift  fast_1p32V_m40C  setup  18.9066  pclk      scan_lockup_7                      u_apb_reset.meta                         1.000         1.095
shift  fast_1p32V_m40C  setup  19.3546  clk_core  u_metric_unit.out_metric[34]       scan_lockup_7                            1.125         0.905
shift  fast_1p32V_m40C  setup  27.5462  pclk      apb_addr[10]                       u_apb_regs.apb_rdata[17]                 port          1.073
shift  fast_1p32V_m40C  hold   0.1344   pclk      apb_addr[7]                        u_apb_regs.u_read_crossing.held_data[5]  port          1.186
shift  fast_1p32V_m40C  hold   0.1510   clk_core  u_correlator_array.head_energy[7]  u_chip_window.window[3][4]               1.022         1.104
shift  fast_1p32V_m40C  hold   0.1561   clk_core  u_template_builder.assembly[8][6]  u_template_memory.write_word[78]         1.033         1.157
=====  ===============  =====  =======  ========  =================================  =======================================  ============  =============

With the fill extracted as grounded metal (``make fill-timing``, then ``python3 scripts/fill_paths.py``):

=====  ======  =====  =======================================  =======  =======
Mode   Corner  Check  Endpoint                                 No fill  Fill
=====  ======  =====  =======================================  =======  =======
func   slow    setup  u_best_select.new_list[49]               +0.188   +0.135
func   slow    setup  u_best_select.new_list[42]               +0.409   +0.380
func   slow    setup  u_sequencer.error_count[15]              +0.455   +0.396
func   slow    hold   u_correlator_array.head[21]              +0.441   +0.396
func   slow    hold   u_template_builder.tap_minus_y[0][1]     +0.423   +0.400
func   slow    hold   u_template_builder.tap_minus_x[0][5]     +0.434   +0.402
func   fast    setup  u_run_enable.g_copy[0].run_copy          +2.412   +2.333
func   fast    setup  u_run_enable.g_copy[1].run_copy          +2.423   +2.344
func   fast    setup  u_run_enable.g_copy[2].run_copy          +2.423   +2.345
func   fast    hold   u_apb_regs.u_read_crossing.held_data[5]  +0.134   +0.154
func   fast    hold   u_template_builder.wr_addr[3]            +0.174   +0.165
func   fast    hold   u_chip_window.window[3][4]               +0.151   +0.165
shift  slow    setup  u_apb_reset.meta                         +17.497  +17.398
shift  slow    setup  scan_lockup_7/D                          +18.647  +18.574
shift  slow    setup  u_apb_regs.apb_rdata[17]                 +23.997  +23.869
shift  slow    hold   u_correlator_array.head[21]              +0.441   +0.396
shift  slow    hold   u_template_builder.tap_minus_y[0][1]     +0.424   +0.400
shift  slow    hold   u_template_builder.tap_minus_x[0][5]     +0.434   +0.402
shift  fast    setup  u_apb_reset.meta                         +18.907  +18.877
shift  fast    setup  scan_lockup_7/D                          +19.355  +19.330
shift  fast    setup  u_apb_regs.apb_rdata[17]                 +27.546  +27.506
shift  fast    hold   u_apb_regs.u_read_crossing.held_data[5]  +0.134   +0.154
shift  fast    hold   u_template_builder.wr_addr[3]            +0.174   +0.165
shift  fast    hold   u_chip_window.window[3][4]               +0.151   +0.165
=====  ======  =====  =======================================  =======  =======
