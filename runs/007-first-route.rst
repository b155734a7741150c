007 First routed block and first whole sign-off run
===================================================

Commit 9260e40 (flow scripts up to 4696b33), with the channels held to 50%,
the builder's square sum registered and more of Metal3 and Metal5 at global
route. This is the first run through detailed routing.

Global route and detailed route
-------------------------------

The flow's global route needed no overflow rounds::

    Metal2   136996   61186   44.66%   0 / 0 / 0
    Metal3   248861  107475   43.19%   0 / 0 / 0
    Metal4   252339   24730    9.80%   0 / 0 / 0
    Metal5   302400   20521    6.79%   0 / 0 / 0

Repair at global route then took setup from -1.07 to -0.43 ns on the
global-route estimate (222 buffers, 151 cells resized), and antenna repair
placed 24 jumpers on 21 nets. Detailed routing converged in five rounds to
no violation, and the post-route antenna check found none. Global and
detailed routing took 17 minutes on 10 threads, against 13 minutes for a
failing global route alone in run 004. Wire length is 1,561,493 um (Metal2
454,803, Metal3 763,636, Metal4 194,563, Metal5 148,490).

The flow's final stage stopped at first (``ODB-1111``) when it deleted the
obstructions that odb makes for the L-shaped die. ``flow/final_report_pre.tcl``
keeps those and deletes the rest.

.. image:: 007-routed.png

Timing
------

On the flow's extracted parasitics, each corner in a session of its own:

=====================  ==============  ===========================================
Corner                 Worst           Path
=====================  ==============  ===========================================
slow, setup (func)     -0.03 ns        metric_unit.out_rank to best_select.new_list
                       TNS -0.07
fast, hold (func)      -0.05 ns        scan data into template_builder.assembly
=====================  ==============  ===========================================

Sign-off reads the slow corner at the maximum RC (capacitance times 1.12,
since the platform's extraction rules are nominal only) and so finds more.

Sign-off
--------

``signoff run signoff/cck_demod.toml`` in full (both modes, every group)
gave SIGNOFF FAIL with 23 groups passed. DRC (30 minutes), LVS, routing,
antenna, grid, IR drop, macros, placement, equivalence with the synthesised
netlist, the bench on RTL and on the final netlist, coverage and mutants
passed. The misses:

- ``slack``: setup in func at the slow corner -0.156 ns, 5 of 6,746
  endpoints, on the best-S loop (``out_rank`` to ``new_list``). Hold in shift
  -1.89 ns at 24 endpoints: both clocks come in phase from the tester there,
  and pclk's tree is 2.2 ns shorter than clk_core's, so every path from pclk
  into a clk_core synchroniser and the end of chain 7 (``scan_out[7]``)
  misses hold.
- ``electrical``: 11 SRAM data outputs over their 64 fF limit (worst M1
  ``A_DOUT[18]``, 95 fF at the slow corner), whose capture registers the
  50% channel limit spread away from the pins.
- ``clocks``: clock-pin slew of 170 ps at the typical corner on seven write
  registers behind one split buffer (limit 150 ps), and port skew of 1.0 ns
  at ``assembly[9][0]``, the first flop of chain 0, whose clock passes two
  split buffers at the channel mouths.
- ``rtl``: 111 registers' next states differ from the RTL, all among
  registers that synthesis renamed (unpacked arrays such as
  ``chip_window.window``, ``template_builder.chip_code`` and ``tap_x``); the
  same netlist is proved equal to the synthesised one (``equiv``) and passes
  every bench run as a gate netlist (``gatesim``). The cause is not found.
- ``structure`` and ``crossings``: the lockup latch, the unread write-data
  bits and the clock-domain crossings were not yet listed in the sign-off
  configuration. They are now, and both groups pass.
- ``record``: no row in ``runs/signoff.csv`` yet.

The ECO of run 008 takes the slack, electrical and clock-slew misses.
