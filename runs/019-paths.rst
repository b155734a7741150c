019 Worst paths at each mode and corner
=======================================

From the whole sign-off run of run 019 (its ``timing/MODE/CORNER`` reports,
five paths a path group), each corner timed alone on sign-off's own
extraction, the slow corner at the maximum RC and the fast one at the
minimum. The table lists the three worst paths of each check over all path
groups, as printed by ``python3 scripts/worst_paths.py
build/signoff/cck_demod/timing``. Slack is in ns. The clock columns give the
clock's arrival at the launching and the capturing pin, in ns; ``port``
marks a path that starts at an input port. Run 018's paths are in
``018-paths.rst``: the clock arrives about 0.5 ns later at the slow corner
with the new tree, on both ends of each path.

=====  ===============  =====  =======  ========  ==================================  ==================================================  ============  =============
Mode   Corner           Check  Slack    Group     From                                To                                                  Launch clock  Capture clock
=====  ===============  =====  =======  ========  ==================================  ==================================================  ============  =============
func   slow_1p08V_125C  setup  0.2367   clk_core  u_template_builder.chip_code[0][2]  u_template_builder.tree_re[11]                      2.830         2.562
func   slow_1p08V_125C  setup  0.2675   clk_core  u_template_builder.chip_code[0][2]  u_template_builder.tree_im[10]                      2.830         2.564
func   slow_1p08V_125C  setup  0.2749   clk_core  u_template_builder.chip_code[0][2]  u_template_builder.tree_re[10]                      2.830         2.561
func   slow_1p08V_125C  hold   0.2404   clk_core  u_decision_unit.pending[0]          u_survivor_store.survivor_codeword[8]               2.440         2.744
func   slow_1p08V_125C  hold   0.2474   clk_core  u_template_memory.write_word[3]     u_template_memory.g_sram[3].u_sram.u_macro          2.498         2.116
func   slow_1p08V_125C  hold   0.2485   clk_core  u_decision_unit.pending[3]          u_survivor_store.survivor_codeword[6]               2.435         2.744
func   typ_1p20V_25C    setup  2.0593   clk_core  tap_valid                           u_template_builder.tap_oldest[2]                    port          1.555
func   typ_1p20V_25C    setup  2.0603   clk_core  tap_valid                           u_template_builder.tap_oldest[4]                    port          1.555
func   typ_1p20V_25C    setup  2.0642   clk_core  tap_valid                           u_template_builder.tap_oldest[0]                    port          1.555
func   typ_1p20V_25C    hold   0.1479   clk_core  u_template_memory.write_word[3]     u_template_memory.g_sram[3].u_sram.u_macro          1.533         1.302
func   typ_1p20V_25C    hold   0.1526   clk_core  u_template_memory.write_word[11]    u_template_memory.g_sram[3].u_sram.u_macro          1.529         1.302
func   typ_1p20V_25C    hold   0.1555   clk_core  u_decision_unit.pending[0]          u_survivor_store.survivor_codeword[8]               1.509         1.675
func   fast_1p32V_m40C  setup  2.6960   clk_core  tap_valid                           u_template_builder.tap_oldest[2]                    port          1.045
func   fast_1p32V_m40C  setup  2.6971   clk_core  tap_valid                           u_template_builder.tap_oldest[4]                    port          1.044
func   fast_1p32V_m40C  setup  2.6987   clk_core  tap_valid                           u_template_builder.tap_oldest[0]                    port          1.044
func   fast_1p32V_m40C  hold   0.0874   clk_core  u_template_builder.assembly[1][9]   u_template_memory.write_word[171]                   1.005         1.145
func   fast_1p32V_m40C  hold   0.0879   clk_core  u_template_builder.assembly[0][0]   u_template_memory.write_word[175]                   1.007         1.146
func   fast_1p32V_m40C  hold   0.0886   clk_core  u_template_builder.assembly[5][11]  u_template_memory.write_word[135]                   1.008         1.146
shift  slow_1p08V_125C  setup  17.8737  pclk      scan_lockup_7                       u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  2.422         2.562
shift  slow_1p08V_125C  setup  18.8375  clk_core  u_metric_unit.out_metric[54]        scan_lockup_7                                       2.829         2.192
shift  slow_1p08V_125C  setup  24.9203  pclk      apb_addr[9]                         u_apb_regs.apb_rdata[8]                             port          2.569
shift  slow_1p08V_125C  hold   0.2404   clk_core  u_decision_unit.pending[0]          u_survivor_store.survivor_codeword[8]               2.440         2.744
shift  slow_1p08V_125C  hold   0.2474   clk_core  u_template_memory.write_word[3]     u_template_memory.g_sram[3].u_sram.u_macro          2.498         2.116
shift  slow_1p08V_125C  hold   0.2486   clk_core  u_decision_unit.pending[3]          u_survivor_store.survivor_codeword[6]               2.435         2.744
shift  typ_1p20V_25C    setup  18.6671  pclk      scan_lockup_7                       u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  1.479         1.599
shift  typ_1p20V_25C    setup  19.2125  clk_core  u_metric_unit.out_metric[54]        scan_lockup_7                                       1.722         1.338
shift  typ_1p20V_25C    setup  26.8406  pclk      apb_addr[9]                         u_apb_regs.apb_rdata[8]                             port          1.606
shift  typ_1p20V_25C    hold   0.1479   clk_core  u_template_memory.write_word[3]     u_template_memory.g_sram[3].u_sram.u_macro          1.533         1.302
shift  typ_1p20V_25C    hold   0.1526   clk_core  u_template_memory.write_word[11]    u_template_memory.g_sram[3].u_sram.u_macro          1.529         1.302
shift  typ_1p20V_25C    hold   0.1555   clk_core  u_decision_unit.pending[0]          u_survivor_store.survivor_codeword[8]               1.509         1.675
shift  fast_1p32V_m40C  setup  19.1185  pclk      scan_lockup_7                       u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  0.955         1.079
shift  fast_1p32V_m40C  setup  19.4193  clk_core  u_metric_unit.out_metric[54]        scan_lockup_7                                       1.110         0.864
shift  fast_1p32V_m40C  setup  27.9122  pclk      apb_addr[9]                         u_apb_regs.apb_rdata[8]                             port          1.086
shift  fast_1p32V_m40C  hold   0.0873   clk_core  u_template_builder.assembly[1][9]   u_template_memory.write_word[171]                   1.005         1.145
shift  fast_1p32V_m40C  hold   0.0879   clk_core  u_template_builder.assembly[0][0]   u_template_memory.write_word[175]                   1.007         1.146
shift  fast_1p32V_m40C  hold   0.0886   clk_core  u_template_builder.assembly[5][11]  u_template_memory.write_word[135]                   1.008         1.146
=====  ===============  =====  =======  ========  ==================================  ==================================================  ============  =============
