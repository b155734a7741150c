021 Worst paths at each mode and corner, and the change's own paths
=====================================================================

From the whole sign-off run of run 021 (release 1.4, its ``timing/MODE/CORNER``
reports), each corner timed alone on sign-off's own extraction, the slow
corner at the maximum RC and the fast one at the minimum. The first table
gives the worst path of each check before the change (release 1.3, run
020's whole run) and after it, by ``python3 scripts/worst_paths.py --count 1``
on each run's timing folder. Slack is in ns; the clock columns give the
clock's arrival at the launching and the capturing pin.

Before (run 020)
----------------

=====  ===============  =====  =======  ========  =======================================  ==================================================  ============  =============
Mode   Corner           Check  Slack    Group     From                                     To                                                  Launch clock  Capture clock
=====  ===============  =====  =======  ========  =======================================  ==================================================  ============  =============
func   slow_1p08V_125C  setup  0.2168   clk_core  u_template_builder.chip_code[0][2]       u_template_builder.tree_re[10]                      2.875         2.606
func   slow_1p08V_125C  hold   0.2331   clk_core  u_sequencer.search_cycle[4]              u_template_builder.wr_addr[4]                       2.497         2.906
func   typ_1p20V_25C    setup  2.0068   clk_core  tap_valid                                u_template_builder.tap_oldest[4]                    port          1.538
func   typ_1p20V_25C    hold   0.1507   clk_core  u_sequencer.search_cycle[4]              u_template_builder.wr_addr[4]                       1.551         1.779
func   fast_1p32V_m40C  setup  2.6671   clk_core  tap_valid                                u_template_builder.tap_oldest[4]                    port          1.034
func   fast_1p32V_m40C  hold   0.0945   clk_core  u_survivor_store.g_survivor[0].tail[58]  u_chip_window.window[1][3]                          0.960         1.078
shift  slow_1p08V_125C  setup  17.9274  pclk      scan_lockup_7                            u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  2.390         2.520
shift  slow_1p08V_125C  hold   0.2332   clk_core  u_sequencer.search_cycle[4]              u_template_builder.wr_addr[4]                       2.497         2.906
shift  typ_1p20V_25C    setup  18.7041  pclk      scan_lockup_7                            u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  1.461         1.575
shift  typ_1p20V_25C    hold   0.1507   clk_core  u_sequencer.search_cycle[4]              u_template_builder.wr_addr[4]                       1.551         1.779
shift  fast_1p32V_m40C  setup  19.1386  pclk      scan_lockup_7                            u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  0.945         1.066
shift  fast_1p32V_m40C  hold   0.0944   clk_core  u_survivor_store.g_survivor[0].tail[58]  u_chip_window.window[1][3]                          0.960         1.078
=====  ===============  =====  =======  ========  =======================================  ==================================================  ============  =============

After (run 021)
---------------

=====  ===============  =====  =======  ========  =======================================  ==================================================  ============  =============
Mode   Corner           Check  Slack    Group     From                                     To                                                  Launch clock  Capture clock
=====  ===============  =====  =======  ========  =======================================  ==================================================  ============  =============
func   slow_1p08V_125C  setup  0.2168   clk_core  u_template_builder.chip_code[0][2]       u_template_builder.tree_re[10]                      2.876         2.607
func   slow_1p08V_125C  hold   0.2349   clk_core  u_sequencer.search_cycle[4]              u_template_builder.wr_addr[4]                       2.499         2.906
func   typ_1p20V_25C    setup  2.0066   clk_core  tap_valid                                u_template_builder.tap_oldest[4]                    port          1.538
func   typ_1p20V_25C    hold   0.1518   clk_core  u_sequencer.search_cycle[4]              u_template_builder.wr_addr[4]                       1.553         1.780
func   fast_1p32V_m40C  setup  2.6670   clk_core  tap_valid                                u_template_builder.tap_oldest[4]                    port          1.034
func   fast_1p32V_m40C  hold   0.0933   clk_core  u_survivor_store.g_survivor[1].tail[42]  spare_47_flop                                       0.954         1.130
shift  slow_1p08V_125C  setup  17.9274  pclk      scan_lockup_7                            u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  2.390         2.520
shift  slow_1p08V_125C  hold   0.2349   clk_core  u_sequencer.search_cycle[4]              u_template_builder.wr_addr[4]                       2.499         2.906
shift  typ_1p20V_25C    setup  18.7041  pclk      scan_lockup_7                            u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  1.461         1.575
shift  typ_1p20V_25C    hold   0.1517   clk_core  u_sequencer.search_cycle[4]              u_template_builder.wr_addr[4]                       1.553         1.780
shift  fast_1p32V_m40C  setup  19.1386  pclk      scan_lockup_7                            u_apb_regs.u_ctrl_crossing.u_acknowledge_sync.meta  0.945         1.066
shift  fast_1p32V_m40C  hold   0.0933   clk_core  u_survivor_store.g_survivor[1].tail[42]  spare_47_flop                                       0.954         1.130
=====  ===============  =====  =======  ========  =======================================  ==================================================  ============  =============

Only the fast-corner hold changed its worst path: the flag's new scan link
from ``u_survivor_store.g_survivor[1].  tail[42]``  into       ``spare_47_flop/SCD``
is now the block's closest hold path, at +0.093 ns against +0.094 ns before,
because the flag's clock comes through ``spare_47_buf`` 0.176 ns after its
scan predecessor's. Every other worst path is release 1.3's, within 2 ps.

The change's own paths
----------------------

``make eco-paths`` times the paths into and out of the new logic at each
corner in each mode, on the same layout and parasitics, with 5% on-chip
variation (``scripts/eco_paths.tcl``). Slack in ns:

======================================  =========  =========  =========  =========  =========
Path                                    func s s   func s h   func f s   func f h   shift f h
======================================  =========  =========  =========  =========  =========
into the flag (D)                       3.155      0.940      5.382      0.333      0.333
into the flag (SCD)                     5.563      0.485      6.371      0.093      0.093
from the flag                           5.075      0.581      6.140      0.220      0.220
STATUS bit 4 (response_data[4])         2.516      0.565      5.230      0.192      0.192
flag's scan successor                   5.466      0.581      6.244      0.220      0.220
======================================  =========  =========  =========  =========  =========

Columns: mode, corner (s slow, f fast) and check (s setup, h hold). The
flag's clock arrives at 2.742 ns at the slow corner and 1.130 ns at the fast
one. Every path of the change has at least 2.5 ns of setup slack at the slow
corner; the closest is the worst path into ``response_data[4]`` (2.516 ns).

