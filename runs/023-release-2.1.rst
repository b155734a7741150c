023 Release 2.1: three RTL faults mended, views at the signed-off RC corners
============================================================================

Release 2.1 is release 2.0 with three faults mended in the RTL and the block
laid out again from the new netlist on the same floorplan, flow and sign-off
configuration. The hand-off SPEF and timing models are now at the RC corners
that sign-off times, and the integration notes' scan table is generated from
the final netlist. The ECO round also gained a leaf balance for the register
clock spread, which release 2.0 missed by 13 ps.

Two layouts were made, with three ECO rounds on the second. Run 023a was
the first, from the three mends; its whole sign-off run failed the mutants
check alone, on a reset weakness that release 2.0 already had (below). Run
023b adds the mend of that weakness; its ECO round left a hold cell driving
a long input net, and the grounded fill took that path under the setup
target. Run 023c repeated the round with a setup bound on the hold repair,
which changed nothing, and run 023d gives such hold cells a driver. Run 023d
is release 2.1, from commit 7457eca.

Faults and mends
----------------

Each fault was first seen to fail, then mended at its cause.

- A template read that issued in the cycle of a builder write took the SRAM
  cycle, and the write was suppressed (``builder_write = wr_en &&
  !tpl_issue``). The builder's write is a one-cycle pulse with run enable
  high, so a codeword kept the old packet's word through a run-on. The read
  now waits one cycle when the builder writes with run enable high. With run
  enable low the held builder keeps its write pending, so the read still goes
  first and completes.
- A tap taken at the edge of ``build_start`` lost to the start in the issue
  control, while the same edge shifted the tap store and reloaded the shift,
  so the build wrote words of neither packet. ``flush || tap_load`` now ends
  issuing ahead of ``build_start``.
- ``u_apb_regs.u_core_up_sync`` was cleared asynchronously by the core reset,
  and ``core_up`` fed ``access_state``, the response registers, ``ctrl_value``
  and the handshakes' source side as data. A fall between pclk edges could
  split them (a CTRL write ending OKAY with the state machine in CTRL_WAIT).
  The synchroniser now samples the core's reset level and only the APB reset
  clears it, to 1, so the pclk side sees the assertion at pclk edge 2, like
  the release.

The locked testbench's runs ``test=packets`` and ``test=errors`` fail on
release 2.0's RTL and pass on release 2.1's (sign-off ``--only bench``):

.. code-block:: text

   release 2.0 RTL, locked testbench
   FAIL  bench        14 of 16 items passed, 91 s
     fail run/test=packets,seed=6: templates after a run-on met by 32 reads, round 0:
          template word 368 (codeword 46, word 0) reads d20e0000, model 08000000
     fail run/test=errors,seed=7: early tap point 1: codeword 0 word 6 reads 55fb0000,
          neither packet 12's 08000000 nor the old 107f0000
   release 2.1 RTL
   PASS  bench        16 of 16 items passed, 103 s

No zero-delay simulation can show the third fault, so ``make
check-reset-crossing`` checks the structure: in function mode no register of
one clock may be cleared by the other clock's reset, or read a register that
it clears, except a synchroniser's first stage with no logic in front. On
release 2.0's RTL (``make check-reset-crossing-fault`` plants the earlier
synchroniser) it fails with 15 violations, among them ``access_state``,
``apb_ready``, ``apb_slverr``, ``ctrl_value`` and ``ctrl_send_pending``
reading ``u_core_up_sync.q``; on release 2.1's it passes with 7 first stages
(verification plan, Reset crossings). Sign-off's crossing entry for
``u_core_reset.sync`` is now a synchroniser into
``u_apb_regs.u_core_up_sync.meta``.

``make check-builder-equiv`` failed once the tap priority was in: release
1.4's builder lets ``build_start`` win, so ``issuing``, ``barker_phase`` and
``sample`` differed. Release 1.4's builder now takes the same priority
(``tests/equiv/release_1.4_tap_priority.patch``) before the proof, which again
proves all 1,187 points and fails on the planted sum bit. Sign-off's
comparison with release 1.4's synthesised netlist belongs to release 2.0,
whose logic it matches, and runs at 5fc24e9.

Views
-----

``make views`` extracts once, writes the typical SPEF, and writes the slow
and fast SPEF with every ground and coupling capacitance and every net total
scaled by sign-off's 1.12 and 0.88 (``scripts/scale_spef.py``, which reads
the factors from ``flow/signoff_timing.tcl``). Each timing model is timed
from its own corner's SPEF in a session of its own. Before, every corner
used the nominal extraction. The views check compares the slow and fast SPEF
with the typical one, and ``make views-check-cases`` shows it failing on the
typical SPEF copied as the slow one.

On run 023d the views check read:

.. code-block:: text

   scale_spef: build/views/cck_demod_slow.spef written, 35084 nets, 188971 ground and
               536264 coupling capacitances and every net total times 1.12,
               153887 resistances as extracted
   check_views: PASS cck_demod_typ.spef: 35084 nets, *C_UNIT 1 PF, nominal
   check_views: PASS cck_demod_slow.spef: the typ SPEF at the slow RC corner, 35084 nets,
                *C_UNIT 1 PF as in the nominal SPEF, ground capacitance 1.120000 times
                the nominal, coupling capacitance 1.120000 times the nominal, ...
   check_views: PASS cck_demod_fast.spef: ... ground capacitance 0.880000 times the
                nominal, coupling capacitance 0.880000 times the nominal, ...

The slow model's ``clk_core`` clock tree path is now 2.86 ns against a mean
register arrival of 2.88 ns at the signed-off slow corner (release 2.0: 2.80
against 2.84 ns).


Layout
------

The flow ran from synthesis on 8 threads: 33,642 cells and 632,419 um2 with
the SRAMs after synthesis (release 2.0: 33,793 and 631,587 um2), about
36 minutes to the routed GDS, 15 for the ECO round and 6 for the fill. The
pins, the SRAM column, the channels and the grid are release 2.0's.

The ECO round read +0.448 ns of setup and +0.012 ns of hold on the routed
block with sign-off's RC corners. On extracted wires the register spread was
0.405 ns at the slow corner; the branch balance added no stage. The new leaf
balance (``flow/clock_tree.tcl``) gives a delay stage to every leaf whose
earliest register is more than 0.40 ns ahead of the latest register, the
smallest that closes the gap without passing it. One leaf qualified
(``clknet_4_7__leaf_u_template_builder.tap_clk``, one register at 2.548 ns),
and took a ``sg13g2_buf_1``; the spread was then 0.399 ns. The goal leaves
room for sign-off's own extraction, which read release 2.0's spread 0.044 ns
wider than the flow's.

The ECO round's spare mend added 3 clusters (registers 97.7 to 103.8 um
from a kind), 84 in all.

Run 023a and the reset weakness
-------------------------------

Run 023a's whole sign-off run passed 30 groups and failed one. The mutants
check, with no mutant on, found ``test=resets,seed=3`` (with Verilator's
random start values) failing on the RTL as Yosys reads it:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 486 s
     error run: with no mutant on, run test=resets,seed=3,verilator+rand+reset+2,verilator+seed+3
     of cck_demod_tb does not pass on the RTL as Yosys reads it:
     BENCH FAIL t=720.3ns unexpected decision 0xae at clk_core edge 103

Other seeds of the same run (``+verilator+seed+N``) showed that the mends
did not cause it:

==========================================  ============
Build, ``test=resets`` with random starts   Failing seeds
==========================================  ============
release 2.0 RTL as Yosys reads it           7 of 40
run 023a's RTL as Yosys reads it            3 of 8, 4 of 40
run 023a's RTL, sign-off's bench            4 of 40 (22, 23, 28, 39)
release 2.1 RTL, sign-off's bench           0 of 60
==========================================  ============

The testbench lowers ``core_rst_n`` 1 ns after start. When the core reset
synchroniser starts at 0, ``rst_n`` is low from the start and never falls,
so the asynchronous clear never acts. The free-running registers then take
their reset value at the first clock edge, but a unit gate whose run copy
started at 0 never passes an edge during the reset, and the sequencer behind
it kept a random state, from which it emitted a decision. Silicon clears its
registers on the reset level, but a four-state or random-start simulation
needs the edge. Every clock gate now passes the clock while ``rst_n`` is low
(``GATE = enable || !rst_n`` in ``clock_gate``), which costs nothing once
the reset ends.

Run 023a's other figures, for comparison: sign-off setup +0.331 ns and hold
+0.132 ns, with the grounded fill +0.230 and +0.144 ns (``make
fill-timing``), register spread 0.416 ns at the slow corner, SRAM lead 0.703
to 0.772 ns, idle share with delays 8.06% (``make timed-power``), scan,
floorplan, density, X, flag and spare trials passing.

Run 023b to 023d: hold cells on long nets
-----------------------------------------

Run 023b's base layout came from the RTL with the open gates. Its ECO round
found a spread of 0.484 ns on extracted wires and put ``sg13g2_buf_1``
stages in front of eight leaf drivers of ``u_chip_window.u_y_gate``, which
took it to 0.391 ns (0.354 ns after the round). Its fill timing then failed:

.. code-block:: text

   func   slow   setup      0.108     0.021   -0.087
   fill_timing: FAIL: worst setup slack with grounded fill 0.021 ns is under 0.150 ns

   tap_i[0] (in)                       261 fF  slew 0.832  0.602
   hold12988/X (sg13g2_dlygate4sd3_1)  171 fF  slew 1.085  1.631
   input3937/X (sg13g2_buf_1)           11 fF  slew 0.108  0.455
   ... u_template_builder.tap_oldest[8]/D, slack +0.108 (sign-off, func, slow)

The base layout had no such cell on ``tap_i[0]`` (+0.38 ns). The ECO round's
hold repair inserted it, and it saw no wire on the new net (EST-0027, wire
load models), so the delay cell looked cheap. Run 023c gave the hold repair
``-setup_margin 0.30``: the same 1,453 hold cells came out, and the path was
unchanged, since the repair never saw the wire. Run 023d keeps that bound
and adds a pass after the repair (``flow/eco.tcl``, Hold cells on long
nets): each delay cell of the hold repair whose loads lie over 100 um away
gets a ``sg13g2_buf_4`` beside it that drives them, and hold is repaired
once more. It gave 267 hold cells a driver; ``tap_i[0]`` to
``tap_oldest[8]`` is no longer among the worst paths.

Results
-------

Run 023d against release 2.0 (run 022c). Timing is sign-off's unless a row
names ``make fill-timing``; clock figures are ``make check-clock`` with
sign-off's parasitics.

===========================================  ===================  ===================
Figure                                       Release 2.0 (022c)   Release 2.1 (023d)
===========================================  ===================  ===================
setup, func, slow, sign-off                  +0.4125 ns           +0.1876 ns
hold, fast, sign-off                         +0.1433 ns           +0.1344 ns
setup with the grounded fill (fill-timing)   +0.366 ns            +0.135 ns (target
                                                                  +0.15)
hold with the grounded fill                  +0.160 ns            +0.154 ns
register spread, slow / typ / fast           0.513 / 0.306 /      0.355 / 0.212 /
                                             0.190 ns             0.158 ns
clk_core insertion, slow                     2.837 ns mean        2.882 ns mean
SRAM clocks ahead, slow                      0.722 to 0.805 ns    0.752 to 0.787 ns
standard cells with tree, repair and ECO     497,478 um2          503,244 um2
spare clusters, cells, share                 91, 1,092, 2.95%     85, 1,020, 2.73%
worst register distance to a spare kind      98.9 um              97.4 um
scan chains                                  5 x 406, 3 x 405     5 x 406, 3 x 405
lowest density window                        28.31% (Metal2)      28.17% (Metal2)
``power_mw``                                 25.24 mW             25.47 mW
idle share, zero delay / with delays         10.22% / 8.30%       10.75% / 8.70%
===========================================  ===================  ===================

The worst setup path is ``u_metric_unit.out_rank[6]`` to
``u_best_select.new_list[49]`` (+0.188 ns without the fill, +0.135 ns with
it); its capture clock arrives 0.4 ns ahead of its launch clock, and the
ECO round's setup repair, working on the flow's extraction, did not reach
it. The target of +0.15 ns with the grounded fill is missed by 15 ps. A
delay stage on the capture leaf, or a repair margin taken from the fill
timing, would be the next attempt; neither was tried.

Own checks on run 023d's final database: floorplan (33 of 33), scan (8
chains shifted), X on the RTL and the netlist, density, both spare clock
trials (a branch net, and a leaf below the sequencer's unit gate, 0.130 ns
after that net's registers), the flag harness, the builder's proof, the
reset crossing check and its fault, and ``make timed-power`` (busy 23.51 and idle 2.05 mW with delays, 8.70%; 18.92 and 2.03 mW without, 10.75%) passed;
``make fill-timing`` failed as above. ``make check-power`` stopped at its
hour's limit while building its gate-level workload beside run 023a's
sign-off, and was not run on 023d, so ``make clock-power`` has no figure
for release 2.1.

Sign-off
--------

The whole ``signoff run signoff/cck_demod.toml --record`` of run 023d, with
the kit's extra DRC rules, passed (``runs/023-whole-signoff.txt``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 1739 s
   PASS  lvs          10 of 10 items passed, 662 s
   figures: ... power_mw=25.472 period_ns=6.993 setup_slack_ns=0.1876 hold_slack_ns=0.13444 ...
   SIGNOFF PASS cck_demod: 31 passed; not applicable: frozen, levels, record

Every point of the RTL comparison is now proved (release 2.0 left 2 on random
cycles). Coverage is 99.33% of lines and 98.53% of branches. Mutants caught
30 of 30 and 17 of 20 in control. The new survivors 98 and 100 are the
clock gate's open-in-reset term stuck at 0 in ``u_metric_unit.u_metric_gate``:
the locked testbench's seeds give the core reset a falling edge at start-up,
so no run needs the term. Survivor 95 (``sample_search`` never reset)
remains.

``signoff run --release`` on run 023d, after the whole run had written its
record, gave SIGNOFF PASS with 32 groups passed and the record compared
(``runs/023-release-signoff.txt``); it leaves out the kit's extra DRC rules,
as it does for a release of over 10,000 cells.

Not run or not met: ``make check-power`` and ``make clock-power`` on run
023d (above), a clean-clone ``make signoff`` of 7457eca, and the +0.15 ns
setup target with the grounded fill.


