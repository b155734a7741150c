018 Worst paths at each mode and corner
=======================================

From the whole sign-off run of run 018 (its ``timing/MODE/CORNER`` reports,
five paths a path group), each corner timed alone on sign-off's own
extraction, the slow corner at the maximum RC and the fast one at the
minimum. The table lists the three worst paths of each check over all path
groups, as printed by ``python3 scripts/worst_paths.py
build/signoff/cck_demod/timing``. Slack is in ns. A register is named by its
instance and an SRAM by its macro. The clock columns give the clock's arrival
at the launching and the capturing pin, from the clock edge, in ns; ``port``
marks a path that starts at an input port, whose arrival is the port budget.

=====  ===============  =====  =======  ========  ==================================  ==================================================  ============  =============
Mode   Corner           Check  Slack    Group     From                                To                                                  Launch clock  Capture clock
=====  ===============  =====  =======  ========  ==================================  ==================================================  ============  =============
func   slow_1p08V_125C  setup  0.1525   clk_core  u_metric_unit.base[1][2]            u_metric_unit.out_metric[142]                       2.272         1.986
func   slow_1p08V_125C  setup  0.2481   clk_core  u_template_builder.chip_code[0][2]  u_template_builder.tree_im[10]                      2.310         2.096
func   slow_1p08V_125C  setup  0.2741   clk_core  u_metric_unit.base[1][2]            u_metric_unit.out_metric[102]                       2.272         2.002
func   slow_1p08V_125C  hold   0.1918   clk_core  u_template_memory.write_word[79]    u_template_memory.g_sram[2].u_sram.u_macro          2.066         1.536
func   slow_1p08V_125C  hold   0.2195   clk_core  u_template_memory.write_word[74]    u_template_memory.g_sram[2].u_sram.u_macro          2.047         1.536
func   slow_1p08V_125C  hold   0.2411   clk_core  u_template_memory.write_word[151]   u_template_memory.g_sram[0].u_sram.u_macro          2.054         1.537
func   typ_1p20V_25C    setup  1.9042   clk_core  tap_valid                           u_template_builder.tap_oldest[2]                    port          1.288
func   typ_1p20V_25C    setup  1.9043   clk_core  tap_valid                           u_template_builder.tap_oldest[5]                    port          1.288
func   typ_1p20V_25C    setup  1.9083   clk_core  tap_valid                           u_template_builder.tap_oldest[4]                    port          1.287
func   typ_1p20V_25C    hold   0.1217   clk_core  u_template_memory.write_word[79]    u_template_memory.g_sram[2].u_sram.u_macro          1.301         0.953
func   typ_1p20V_25C    hold   0.1400   clk_core  u_template_memory.write_word[74]    u_template_memory.g_sram[2].u_sram.u_macro          1.290         0.953
func   typ_1p20V_25C    hold   0.1468   clk_core  u_template_memory.write_word[151]   u_template_memory.g_sram[0].u_sram.u_macro          1.296         0.957
func   fast_1p32V_m40C  setup  2.5860   clk_core  tap_valid                           u_template_builder.tap_oldest[5]                    port          0.871
func   fast_1p32V_m40C  setup  2.5866   clk_core  tap_valid                           u_template_builder.tap_oldest[2]                    port          0.871
func   fast_1p32V_m40C  setup  2.5889   clk_core  tap_valid                           u_template_builder.tap_oldest[3]                    port          0.871
func   fast_1p32V_m40C  hold   0.0740   clk_core  u_template_memory.write_word[79]    u_template_memory.g_sram[2].u_sram.u_macro          0.870         0.624
func   fast_1p32V_m40C  hold   0.0859   clk_core  u_template_memory.write_word[151]   u_template_memory.g_sram[0].u_sram.u_macro          0.868         0.628
func   fast_1p32V_m40C  hold   0.0870   clk_core  u_template_memory.write_word[126]   u_template_builder.assembly[3][0]                   0.869         0.990
shift  slow_1p08V_125C  setup  17.6813  pclk      scan_lockup_7                       u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  2.107         2.093
shift  slow_1p08V_125C  setup  19.1915  clk_core  u_metric_unit.out_metric[54]        scan_lockup_7                                       2.203         1.907
shift  slow_1p08V_125C  setup  24.9610  pclk      apb_addr[11]                        u_apb_regs.apb_rdata[8]                             port          2.095
shift  slow_1p08V_125C  hold   0.1917   clk_core  u_template_memory.write_word[79]    u_template_memory.g_sram[2].u_sram.u_macro          2.066         1.536
shift  slow_1p08V_125C  hold   0.2195   clk_core  u_template_memory.write_word[74]    u_template_memory.g_sram[2].u_sram.u_macro          2.047         1.536
shift  slow_1p08V_125C  hold   0.2410   clk_core  u_template_memory.write_word[151]   u_template_memory.g_sram[0].u_sram.u_macro          2.054         1.537
shift  typ_1p20V_25C    setup  18.5249  pclk      scan_lockup_7                       u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  1.310         1.314
shift  typ_1p20V_25C    setup  19.4194  clk_core  u_metric_unit.out_metric[54]        scan_lockup_7                                       1.370         1.186
shift  typ_1p20V_25C    setup  26.8674  pclk      apb_addr[11]                        u_apb_regs.apb_rdata[8]                             port          1.316
shift  typ_1p20V_25C    hold   0.1217   clk_core  u_template_memory.write_word[79]    u_template_memory.g_sram[2].u_sram.u_macro          1.301         0.953
shift  typ_1p20V_25C    hold   0.1400   clk_core  u_template_memory.write_word[74]    u_template_memory.g_sram[2].u_sram.u_macro          1.290         0.953
shift  typ_1p20V_25C    hold   0.1469   clk_core  u_template_memory.write_word[151]   u_template_memory.g_sram[0].u_sram.u_macro          1.296         0.957
shift  fast_1p32V_m40C  setup  19.0022  pclk      scan_lockup_7                       u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  0.864         0.886
shift  fast_1p32V_m40C  setup  19.5475  clk_core  u_metric_unit.out_metric[54]        scan_lockup_7                                       0.902         0.782
shift  fast_1p32V_m40C  setup  27.9244  pclk      apb_addr[11]                        u_apb_regs.apb_rdata[8]                             port          0.888
shift  fast_1p32V_m40C  hold   0.0740   clk_core  u_template_memory.write_word[79]    u_template_memory.g_sram[2].u_sram.u_macro          0.870         0.624
shift  fast_1p32V_m40C  hold   0.0859   clk_core  u_template_memory.write_word[151]   u_template_memory.g_sram[0].u_sram.u_macro          0.868         0.628
shift  fast_1p32V_m40C  hold   0.0870   clk_core  u_template_memory.write_word[126]   u_template_builder.assembly[3][0]                   0.869         0.990
=====  ===============  =====  =======  ========  ==================================  ==================================================  ============  =============

Setup binds at the slow corner in the metric stage (``base`` to
``out_metric``), where the launching register's clock arrives 0.29 ns after
the capturing one, and in the builder's template sums. At the typical and fast
corners the worst setup paths are the tap inputs, which start at the port
budget. Hold binds at the SRAM data inputs in both modes, because the early
SRAM branch brings the SRAM clock 0.53 ns before the launching register's
clock on the worst path at the slow corner and 0.25 ns at the fast one. The shift-mode setup figures are those of
the 40 ns tester clock, and its hold figures equal the functional ones because
the SRAM paths are clk_core paths in both modes.

Run 018 rebuilt run 016's database (the views and every recorded figure
are the same), so these are run 016's paths too.
