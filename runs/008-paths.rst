008 Worst paths at each mode and corner
=======================================

From the whole sign-off run of run 008 (its ``timing/MODE/CORNER`` reports),
each corner timed alone on sign-off's own extraction, the slow corner at the
maximum RC and the fast one at the minimum. Slack in ns; a register is named
by its instance, an SRAM by its macro.

=====  ===============  =====  ========  ============================================  ============================================
Mode   Corner           Check  Slack     From                                          To
=====  ===============  =====  ========  ============================================  ============================================
func   slow_1p08V_125C  setup  0.0034    u_metric_unit.out_rank[15]                    u_best_select.new_list[44]
func   slow_1p08V_125C  hold   0.0869    u_template_memory.write_word[94]              u_template_memory.g_sram[2]
func   typ_1p20V_25C    setup  1.6715    tap_valid                                     u_template_builder.tap_newest[5]
func   typ_1p20V_25C    hold   0.0647    u_template_memory.write_word[94]              u_template_memory.g_sram[2]
func   fast_1p32V_m40C  setup  2.4457    tap_valid                                     u_template_builder.tap_newest[5]
func   fast_1p32V_m40C  hold   0.0348    u_template_memory.write_word[173]             u_template_memory.g_sram[0]
shift  slow_1p08V_125C  setup  17.9154   scan_lockup_7                                 u_apb_reset.meta
shift  slow_1p08V_125C  hold   0.0868    u_template_memory.write_word[94]              u_template_memory.g_sram[2]
shift  typ_1p20V_25C    setup  18.6304   scan_lockup_7                                 u_apb_reset.meta
shift  typ_1p20V_25C    hold   0.0648    u_template_memory.write_word[94]              u_template_memory.g_sram[2]
shift  fast_1p32V_m40C  setup  19.0726   scan_lockup_7                                 u_apb_reset.meta
shift  fast_1p32V_m40C  hold   0.0032    u_apb_regs.u_read_crossing.request            u_apb_regs.u_read_crossing.u_request_sync.meta
=====  ===============  =====  ========  ============================================  ============================================

The best-S loop (``out_rank`` to ``new_list``) binds setup at the slow
corner. Hold binds at the SRAM data inputs, which the early SRAM clock
branch makes the tightest hold in the block, and in mode shift on the read
crossing's synchroniser, which the delay at pclk's root brought from -0.90 to
+0.003 ns at the fast corner. In mode shift the setup figures are those of
the 40 ns tester clock.
