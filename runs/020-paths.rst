020 Worst paths at each mode and corner
=======================================

From the whole sign-off run of run 020 (its ``timing/MODE/CORNER`` reports,
five paths a path group), each corner timed alone on sign-off's own
extraction, the slow corner at the maximum RC and the fast one at the
minimum. The table lists the three worst paths of each check over all path
groups, as printed by ``python3 scripts/worst_paths.py
build/signoff/cck_demod/timing``. Slack is in ns. The clock columns give the
clock's arrival at the launching and the capturing pin, in ns; ``port``
marks a path that starts at an input port. Sign-off's extraction does not
see the block's fill (run record 020, Fill and timing), so these are the
paths without the fill's coupling. Run 019's paths are in ``019-paths.rst``.

=====  ===============  =====  =======  ========  =======================================  ==================================================  ============  =============
Mode   Corner           Check  Slack    Group     From                                     To                                                  Launch clock  Capture clock
=====  ===============  =====  =======  ========  =======================================  ==================================================  ============  =============
func   slow_1p08V_125C  setup  0.2168   clk_core  u_template_builder.chip_code[0][2]       u_template_builder.tree_re[10]                      2.875         2.606
func   slow_1p08V_125C  setup  0.2273   clk_core  u_template_builder.chip_code[1][0]       u_template_builder.tree_im[10]                      2.885         2.613
func   slow_1p08V_125C  setup  0.2537   clk_core  u_template_builder.chip_code[1][0]       u_template_builder.tree_re[11]                      2.885         2.602
func   slow_1p08V_125C  hold   0.2331   clk_core  u_sequencer.search_cycle[4]              u_template_builder.wr_addr[4]                       2.497         2.906
func   slow_1p08V_125C  hold   0.2709   clk_core  u_template_memory.write_word[4]          u_template_memory.g_sram[3].u_sram.u_macro          2.490         2.110
func   slow_1p08V_125C  hold   0.2714   clk_core  u_template_memory.write_word[162]        u_template_builder.assembly[1][0]                   2.529         2.800
func   typ_1p20V_25C    setup  2.0068   clk_core  tap_valid                                u_template_builder.tap_oldest[4]                    port          1.538
func   typ_1p20V_25C    setup  2.0068   clk_core  tap_valid                                u_template_builder.tap_oldest[0]                    port          1.538
func   typ_1p20V_25C    setup  2.0135   clk_core  tap_valid                                u_template_builder.tap_oldest[5]                    port          1.550
func   typ_1p20V_25C    hold   0.1507   clk_core  u_sequencer.search_cycle[4]              u_template_builder.wr_addr[4]                       1.551         1.779
func   typ_1p20V_25C    hold   0.1588   clk_core  u_template_memory.write_word[4]          u_template_memory.g_sram[3].u_sram.u_macro          1.528         1.300
func   typ_1p20V_25C    hold   0.1623   clk_core  u_template_memory.write_word[162]        u_template_builder.assembly[1][0]                   1.558         1.717
func   fast_1p32V_m40C  setup  2.6671   clk_core  tap_valid                                u_template_builder.tap_oldest[4]                    port          1.034
func   fast_1p32V_m40C  setup  2.6672   clk_core  tap_valid                                u_template_builder.tap_oldest[0]                    port          1.034
func   fast_1p32V_m40C  setup  2.6706   clk_core  tap_valid                                u_template_builder.tap_oldest[5]                    port          1.042
func   fast_1p32V_m40C  hold   0.0945   clk_core  u_survivor_store.g_survivor[0].tail[58]  u_chip_window.window[1][3]                          0.960         1.078
func   fast_1p32V_m40C  hold   0.0954   clk_core  u_survivor_store.g_survivor[0].tail[48]  u_chip_window.window[2][0]                          0.961         1.073
func   fast_1p32V_m40C  hold   0.0958   clk_core  u_template_builder.square_held[9]        u_template_memory.capture_enable                    1.042         1.150
shift  slow_1p08V_125C  setup  17.9274  pclk      scan_lockup_7                            u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  2.390         2.520
shift  slow_1p08V_125C  setup  18.8506  clk_core  u_metric_unit.out_metric[54]             scan_lockup_7                                       2.791         2.162
shift  slow_1p08V_125C  setup  24.9678  pclk      apb_addr[10]                             u_apb_regs.apb_rdata[8]                             port          2.516
shift  slow_1p08V_125C  hold   0.2332   clk_core  u_sequencer.search_cycle[4]              u_template_builder.wr_addr[4]                       2.497         2.906
shift  slow_1p08V_125C  hold   0.2709   clk_core  u_template_memory.write_word[4]          u_template_memory.g_sram[3].u_sram.u_macro          2.490         2.110
shift  slow_1p08V_125C  hold   0.2715   clk_core  u_template_memory.write_word[162]        u_template_builder.assembly[1][0]                   2.529         2.800
shift  typ_1p20V_25C    setup  18.7041  pclk      scan_lockup_7                            u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  1.461         1.575
shift  typ_1p20V_25C    setup  19.2196  clk_core  u_metric_unit.out_metric[54]             scan_lockup_7                                       1.701         1.322
shift  typ_1p20V_25C    setup  26.8636  pclk      apb_addr[10]                             u_apb_regs.apb_rdata[8]                             port          1.572
shift  typ_1p20V_25C    hold   0.1507   clk_core  u_sequencer.search_cycle[4]              u_template_builder.wr_addr[4]                       1.551         1.779
shift  typ_1p20V_25C    hold   0.1588   clk_core  u_template_memory.write_word[4]          u_template_memory.g_sram[3].u_sram.u_macro          1.528         1.300
shift  typ_1p20V_25C    hold   0.1623   clk_core  u_template_memory.write_word[162]        u_template_builder.assembly[1][0]                   1.558         1.717
shift  fast_1p32V_m40C  setup  19.1386  pclk      scan_lockup_7                            u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  0.945         1.066
shift  fast_1p32V_m40C  setup  19.4222  clk_core  u_metric_unit.out_metric[54]             scan_lockup_7                                       1.098         0.855
shift  fast_1p32V_m40C  setup  27.9201  pclk      apb_addr[10]                             u_apb_regs.apb_rdata[8]                             port          1.062
shift  fast_1p32V_m40C  hold   0.0944   clk_core  u_survivor_store.g_survivor[0].tail[58]  u_chip_window.window[1][3]                          0.960         1.078
shift  fast_1p32V_m40C  hold   0.0954   clk_core  u_survivor_store.g_survivor[0].tail[48]  u_chip_window.window[2][0]                          0.961         1.073
shift  fast_1p32V_m40C  hold   0.0955   pclk      u_apb_regs.response_data[3]              u_apb_regs.apb_rdata[3]                             1.059         1.180
=====  ===============  =====  =======  ========  =======================================  ==================================================  ============  =============
