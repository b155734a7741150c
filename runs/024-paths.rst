024 Worst paths of release 2.2 (run 024b)
==========================================

From sign-off's whole run of run 024b, by ``python3 scripts/worst_paths.py build/signoff/cck_demod/timing``: the three worst setup and hold paths of each mode and corner, with the launch and capture clock arrivals (derated).

=====  ===============  =====  =======  ========  =============================================  ================================================================  ============  =============
Mode   Corner           Check  Slack    Group     From                                           To                                                                Launch clock  Capture clock
=====  ===============  =====  =======  ========  =============================================  ================================================================  ============  =============
func   slow_1p08V_125C  setup  0.4170   clk_core  u_metric_unit.out_rank[2]                      u_best_select.new_list[49]                                        2.830         2.448
func   slow_1p08V_125C  setup  0.4549   clk_core  u_sequencer.state_code[0]                      u_sequencer.error_count[15]                                       2.875         2.611
func   slow_1p08V_125C  setup  0.4614   clk_core  u_chip_window.g_survivor[0].g_chip[1].y_re[0]  u_correlator_array.g_row[0].g_column[1].u_cell.product_re_sum[9]  2.990         2.604
func   slow_1p08V_125C  hold   0.4078   clk_core  u_template_builder.tap_oldest[1]               u_template_builder.tap_y[0][1]                                    2.588         2.861
func   slow_1p08V_125C  hold   0.4231   clk_core  u_template_builder.tap_oldest[0]               u_template_builder.tap_minus_y[0][1]                              2.602         2.861
func   slow_1p08V_125C  hold   0.4280   clk_core  u_sequencer.search_cycle[5]                    u_template_builder.wr_addr[3]                                     2.601         2.827
func   typ_1p20V_25C    setup  1.8342   clk_core  run_en                                         u_run_enable.g_copy[0].run_copy                                   port          1.602
func   typ_1p20V_25C    setup  1.8525   clk_core  run_en                                         u_run_enable.g_copy[1].run_copy                                   port          1.618
func   typ_1p20V_25C    setup  1.8530   clk_core  run_en                                         u_run_enable.g_copy[2].run_copy                                   port          1.618
func   typ_1p20V_25C    hold   0.2536   clk_core  u_template_builder.tap_oldest[1]               u_template_builder.tap_y[0][1]                                    1.607         1.756
func   typ_1p20V_25C    hold   0.2547   pclk      apb_addr[7]                                    u_apb_regs.u_read_crossing.held_data[5]                           port          1.752
func   typ_1p20V_25C    hold   0.2659   clk_core  u_sequencer.search_cycle[5]                    u_template_builder.wr_addr[3]                                     1.615         1.735
func   fast_1p32V_m40C  setup  2.4127   clk_core  run_en                                         u_run_enable.g_copy[0].run_copy                                   port          1.075
func   fast_1p32V_m40C  setup  2.4231   clk_core  run_en                                         u_run_enable.g_copy[1].run_copy                                   port          1.084
func   fast_1p32V_m40C  setup  2.4236   clk_core  run_en                                         u_run_enable.g_copy[2].run_copy                                   port          1.084
func   fast_1p32V_m40C  hold   0.1344   pclk      apb_addr[7]                                    u_apb_regs.u_read_crossing.held_data[5]                           port          1.186
func   fast_1p32V_m40C  hold   0.1510   clk_core  u_correlator_array.head_energy[7]              u_chip_window.window[3][4]                                        1.022         1.104
func   fast_1p32V_m40C  hold   0.1561   clk_core  u_template_builder.assembly[8][6]              u_template_memory.write_word[78]                                  1.034         1.157
shift  slow_1p08V_125C  setup  17.5119  pclk      scan_lockup_7                                  u_apb_reset.meta                                                  2.518         2.601
shift  slow_1p08V_125C  setup  18.6494  clk_core  u_metric_unit.out_metric[34]                   scan_lockup_7                                                     2.830         2.278
shift  slow_1p08V_125C  setup  23.9959  pclk      apb_addr[10]                                   u_apb_regs.apb_rdata[22]                                          port          2.536
shift  slow_1p08V_125C  hold   0.4078   clk_core  u_template_builder.tap_oldest[1]               u_template_builder.tap_y[0][1]                                    2.588         2.861
shift  slow_1p08V_125C  hold   0.4232   clk_core  u_template_builder.tap_oldest[0]               u_template_builder.tap_minus_y[0][1]                              2.602         2.861
shift  slow_1p08V_125C  hold   0.4281   clk_core  u_sequencer.search_cycle[5]                    u_template_builder.wr_addr[3]                                     2.601         2.827
shift  typ_1p20V_25C    setup  18.4112  pclk      scan_lockup_7                                  u_apb_reset.meta                                                  1.539         1.623
shift  typ_1p20V_25C    setup  19.1036  clk_core  u_metric_unit.out_metric[34]                   scan_lockup_7                                                     1.727         1.393
shift  typ_1p20V_25C    setup  26.2801  pclk      apb_addr[10]                                   u_apb_regs.apb_rdata[22]                                          port          1.585
shift  typ_1p20V_25C    hold   0.2536   clk_core  u_template_builder.tap_oldest[1]               u_template_builder.tap_y[0][1]                                    1.607         1.756
shift  typ_1p20V_25C    hold   0.2547   pclk      apb_addr[7]                                    u_apb_regs.u_read_crossing.held_data[5]                           port          1.752
shift  typ_1p20V_25C    hold   0.2659   clk_core  u_sequencer.search_cycle[5]                    u_template_builder.wr_addr[3]                                     1.615         1.735
shift  fast_1p32V_m40C  setup  18.9107  pclk      scan_lockup_7                                  u_apb_reset.meta                                                  0.996         1.095
shift  fast_1p32V_m40C  setup  19.3557  clk_core  u_metric_unit.out_metric[34]                   scan_lockup_7                                                     1.119         0.901
shift  fast_1p32V_m40C  setup  27.5462  pclk      apb_addr[10]                                   u_apb_regs.apb_rdata[17]                                          port          1.073
shift  fast_1p32V_m40C  hold   0.1344   pclk      apb_addr[7]                                    u_apb_regs.u_read_crossing.held_data[5]                           port          1.186
shift  fast_1p32V_m40C  hold   0.1510   clk_core  u_correlator_array.head_energy[7]              u_chip_window.window[3][4]                                        1.022         1.104
shift  fast_1p32V_m40C  hold   0.1561   clk_core  u_template_builder.assembly[8][6]              u_template_memory.write_word[78]                                  1.034         1.157
=====  ===============  =====  =======  ========  =============================================  ================================================================  ============  =============

With the fill extracted as grounded metal (``make fill-timing``, then ``python3 scripts/fill_paths.py``):

=====  ======  =====  =======================================  =======  =======
Mode   Corner  Check  Endpoint                                 No fill  Fill
=====  ======  =====  =======================================  =======  =======
func   slow    setup  u_best_select.new_list[49]               +0.417   +0.357
func   slow    setup  u_sequencer.error_count[15]              +0.455   +0.396
func   slow    setup  u_template_builder.square_held[11]       +0.488   +0.403
func   slow    hold   u_correlator_array.head[21]              +0.441   +0.398
func   slow    hold   u_template_builder.tap_minus_y[0][1]     +0.423   +0.400
func   slow    hold   u_template_builder.tap_minus_x[0][5]     +0.433   +0.402
func   fast    setup  u_run_enable.g_copy[0].run_copy          +2.412   +2.334
func   fast    setup  u_run_enable.g_copy[1].run_copy          +2.423   +2.345
func   fast    setup  u_run_enable.g_copy[2].run_copy          +2.423   +2.346
func   fast    hold   u_apb_regs.u_read_crossing.held_data[5]  +0.134   +0.154
func   fast    hold   u_chip_window.window[3][4]               +0.151   +0.166
func   fast    hold   u_template_builder.wr_addr[3]            +0.174   +0.166
shift  slow    setup  u_apb_reset.meta                         +17.512  +17.406
shift  slow    setup  scan_lockup_7/D                          +18.649  +18.580
shift  slow    setup  u_apb_regs.apb_rdata[17]                 +23.997  +23.869
shift  slow    hold   u_correlator_array.head[21]              +0.441   +0.398
shift  slow    hold   u_template_builder.tap_minus_y[0][1]     +0.423   +0.400
shift  slow    hold   u_template_builder.tap_minus_x[0][5]     +0.434   +0.402
shift  fast    setup  u_apb_reset.meta                         +18.911  +18.880
shift  fast    setup  scan_lockup_7/D                          +19.356  +19.332
shift  fast    setup  u_apb_regs.apb_rdata[17]                 +27.546  +27.506
shift  fast    hold   u_apb_regs.u_read_crossing.held_data[5]  +0.134   +0.154
shift  fast    hold   u_chip_window.window[3][4]               +0.151   +0.166
shift  fast    hold   u_template_builder.wr_addr[3]            +0.174   +0.166
=====  ======  =====  =======================================  =======  =======
