024 Release 2.2: setup repaired on the routed wires
===================================================

Release 2.2 is release 2.1's layout with a longer ECO round. Release 2.1
(run 023d) missed one target of release 2.0: with the block's fill extracted
as grounded metal, setup at the slow corner was +0.135 ns against +0.15 ns.
The ECO round now extracts the routed block as sign-off does, repairs setup
once more on those parasitics and routes again the nets that the repair
changes. RTL, floorplan, flow settings, tree, spares and fill are release
2.1's; the base layout (synthesis to the routed GDS) is run 023d's, which a
clean clone rebuilt from scratch (below).

Two ECO rounds were run on run 023d's base layout. Run 024a extracted the
block inside the ECO session, which dropped the router's patches; its whole
sign-off run failed on them. Run 024b extracts in a process of its own and
is release 2.2, from commit 3fca7d4.

The path that missed
--------------------

Run 023d's worst setup path ran from ``u_metric_unit.out_rank[6]`` to
``u_best_select.new_list[49]`` (``runs/023-paths.rst``). On the flow's own
routed layout, before the ECO round, the same endpoint had +0.455 ns (flow
SPEF at sign-off's RC corners); after the round it had +0.188 ns at sign-off
and +0.135 ns with the grounded fill. The round's setup repair (to 0.40 ns)
had seen +0.417 ns on that endpoint; what followed it took the rest:

.. code-block:: text

   run 023d, sign-off, func, slow, the two last stages of the path
                          before the ECO round          after it
   _45726_/Y  nand4_1     34 fF  0.645 ns slew 0.584    46 fF  0.851 ns slew 0.778
   place9687/X  buf_4      3 fF  0.056 ns slew 0.315     4 fF  0.065 ns slew 0.350
   u_best_select.new_list[49]/D                 +0.455                     +0.188

The nand4_1 at (1399.7, 219.2) drives a single ``sg13g2_buf_4`` 244 um away,
beside the register. Legalisation around the round's 1,453 hold cells moved
that buffer by 3.7 um, so the net lost its wires, and the router laid it
again with 46 fF where the flow's route had 34 fF. The kit has no nand4 of
drive 2. The round's repairs judge the nets that they make or move by
estimate, so nothing in the round saw the new route.

The ECO round's second repair
-----------------------------

``flow/eco.tcl`` now routes the round's changes, extracts the routed block
with sign-off's cut resistances and OpenRCX rules (``flow/eco_extract.tcl``),
reads the SPEF back at both RC corners (capacitance times 1.12 and 0.88),
repairs setup to 0.40 ns and hold to 0.12 ns on it, and routes the nets whose
pins changed once more. A second extraction reports the result. On run 024b:

.. code-block:: text

   first route: wires taken off 5209 nets for rerouting
   routed: worst setup 0.188 ns (slow), worst hold 0.134 ns (fast)
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   final |  0 | 17 | 2 | 0 | 7 | +0.0% | 0.401 | ... | u_best_select.new_list\[49\]$_DFF_P_/D
   [INFO RSZ-0033] No hold violations found.
   second route: wires taken off 21 nets for rerouting
   [INFO DRT-0199]   Number of violations = 0.
   routed again: worst setup 0.417 ns (slow), worst hold 0.134 ns (fast)

The in-round extraction read the same +0.188 / +0.134 ns as sign-off had on
run 023d. The repair sized up 17 cells, added 2 buffers and swapped the pins
of 7, and 21 nets were routed again. No endpoint lay under the hold margin
of 0.12 ns (the worst read +0.134 ns), so the hold cells stay as the first
repair made them. The whole round took 16 minutes on 8 threads.

Run 024a: the router's patches
------------------------------

Run 024a ran the same repair, but extracted inside the ECO session.
``extract_parasitics`` drops the detailed router's patches from the database
it reads, and the round then wrote a layout without them. Its timing was as
above (sign-off setup +0.41702 ns, hold +0.13444 ns, fill timing +0.356 ns),
but its whole sign-off run failed two checks:

.. code-block:: text

   FAIL  routing      5 of 9 items passed, 423 s
     fail rules/Metal_Spacing/Metal2: 6 ...
     fail rules/Min_Area/Metal2: 8582 ...
     fail rules/Min_Area/Metal3: 834 ...
     fail rules/Min_Area/Metal4: 200 ...
     note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          3 of 7 items passed, 1632 s
     fail rule/M2.b: 3 ...   fail rule/M2.d: 24816 ...   fail rule/M3.d: 2226 ...   fail rule/M4.d: 499 ...

Run 024b writes the database and extracts it in a separate OpenROAD
process, whose SPEF the round reads back; the round's own database keeps its
patches. ``signoff run --only routing`` on run 024b passed 6 of 6 before its
whole run.

Results
-------

Run 024b against release 2.1 (run 023d). Timing is sign-off's unless a row
names ``make fill-timing``; clock figures are ``make check-clock`` with
sign-off's parasitics.

===========================================  ===================  ===================
Figure                                       Release 2.1 (023d)   Release 2.2 (024b)
===========================================  ===================  ===================
setup, func, slow, sign-off                  +0.1876 ns           +0.4170 ns
hold, fast, sign-off                         +0.1344 ns           +0.1344 ns
setup with the grounded fill (fill-timing)   +0.135 ns            +0.357 ns
hold with the grounded fill                  +0.154 ns            +0.154 ns
register spread, slow / typ / fast           0.355 / 0.212 /      0.361 / 0.223 /
                                             0.158 ns             0.162 ns
clk_core insertion, slow                     2.882 ns mean        2.881 ns mean
SRAM clocks ahead, slow                      0.752 to 0.787 ns    0.750 to 0.785 ns
clock network power, busy, typical           not measured         4.8142 mW
standard cells with tree, repair and ECO     503,244 um2          503,309 um2
spare clusters, cells, share                 85, 1,020, 2.73%     85, 1,020, 2.73%
worst register distance to a spare kind      97.4 um              97.4 um
scan chains                                  5 x 406, 3 x 405     5 x 406, 3 x 405
lowest density window                        28.17% (Metal2)      28.27% (Metal2)
``power_mw``                                 25.47 mW             25.47 mW
idle share, zero delay / with delays         10.75% / 8.70%       10.75% / 8.71%
===========================================  ===================  ===================

The clock network's power is ``make clock-power`` from ``make check-power``'s
busy window: 1,228 clock cells, 4.8142 mW against the cap of 4.96 mW
(release 2.0: 4.7362 mW, 1,217 cells). ``make check-power`` now compiles its
gate-level workload at -O1, as ``make timed-power`` compiles the same model:
at Verilator's default -Os the one 36 MB evaluation file ran into the
script's hour on run 023a and was still compiling after 28 minutes on run
023d. At -O1 the whole check took 4 minutes.

Worst paths
-----------

The worst setup path still ends at ``u_best_select.new_list[49]``, now from
``u_metric_unit.out_rank[2]``, at +0.4170 ns (``runs/024-paths.rst``). Its
last two stages are unchanged: the ``nand4_1`` drives 46.7 fF at a 0.865 ns
slew (0.78 ns), then the ``buf_4`` beside the register. The repair took its
time from the cone ahead of them, whose cells it sized up. With the grounded
fill the endpoint has +0.357 ns; the next ones are
``u_sequencer.error_count[15]`` (+0.396 ns) and
``u_template_builder.square_held[11]`` (+0.403 ns). Hold is unchanged:
``apb_addr[7]`` into ``u_apb_regs.u_read_crossing.held_data[5]`` at +0.1344 ns
at the fast corner, +0.154 ns with the fill.

Own checks
----------

On run 024b's final database (``runs/own_checks.rst``): floorplan (33 of
33), density (lowest window 28.20%, Metal2), fill timing (+0.357 / +0.154 ns),
clock (spread 0.361 ns, SRAM lead 0.750 to 0.785 ns), X on the RTL and the
netlist, scan (8 chains shifted), the scan table (unchanged), both spare
clock trials (a branch net 0.038 ns ahead of its leaf, and a leaf below the
sequencer's unit gate 0.130 ns after its registers), ``make check-power``
(busy 18.92 and idle 2.03 mW, 10.75%), ``make clock-power`` (4.8142 mW busy,
0.8118 mW idle) and ``make timed-power`` (busy 23.48 and idle 2.05 mW with
delays, 8.71%; BENCH PASS on the timed netlist) passed. The flag harness,
the builder's proof and the reset crossing check read the RTL, which this
release does not change; they ran in the clean clone (below).

Sign-off
--------

The whole ``signoff run signoff/cck_demod.toml --record`` of run 024b, with
the kit's extra DRC rules, passed (``runs/024-whole-signoff.txt``):

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 451 s
   PASS  mutants      2 of 2 items passed, 962 s
   PASS  drc          3 of 3 items passed, 1837 s
   figures: ... power_mw=25.472 period_ns=6.993 setup_slack_ns=0.41702 hold_slack_ns=0.13444 ...
   SIGNOFF PASS cck_demod: 31 passed; not applicable: frozen, levels, record

Coverage is 99.33% of lines and 98.53% of branches, mutants 30 of 30 and 17
of 20 in control, with survivors 95, 98 and 100 as in release 2.1
(verification plan, Surviving mutants). IR drop is 0.117% (1.41 mV).

``signoff run --release`` on run 024b, after the whole run had written its
record, gave SIGNOFF PASS with 32 groups passed and the record compared
(``runs/024-release-signoff.txt``); it leaves out the kit's extra DRC rules,
as it does for a release of over 10,000 cells.

Clean clone
-----------

A clean clone of c62974d, the commit of release 2.2's flow and sign-off
inputs, ran ``make signoff`` on 8 threads from an empty build folder in 2 h
38 min, beside run 024b's sign-off runs (``runs/024-clean-clone.txt``). It
rebuilt run 024b's databases byte for byte: the synthesised netlist, the
flow's routed block, the ECO round's and the filled final database, and the
final netlist. The GDS files differ in their MD5 only, and the built views
equal the committed ones. Its whole sign-off run passed 30 groups and failed
the record check alone: at c62974d ``runs/signoff.csv`` still held release
2.1's figures, and run 024b's setup of +0.41702 ns lies more than the
allowed 0.14 ns from the recorded +0.1876 ns. Every own check in it passed
with run 024b's figures, among them the flag harness (991,986 enabled
edges), the builder's proof, the reset crossing check and ``make
timed-power`` (8.71%). Its lock check had nothing to judge, since no lock
lies beside the clone.

A second clean clone, of 75936fb, which holds run 024b's record, ran ``make
signoff`` the same way. It rebuilt the same databases byte for byte, and its
whole sign-off run gave SIGNOFF PASS with 31 groups passed and the record
compared, 1 h 48 min after the clone started. Its own checks, which follow
the sign-off run in ``make signoff``, had not ended when this record was
committed; they ran in the first clone on the same databases.

Not run or not met
------------------

Every target of release 2.0 is met on run 024b. Not run: the own checks of
the second clean clone (above). The reset crossing check's planted fault ran
in CI (``.ci/run`` on a clean clone of 75936fb, 9 min 51 s), not in ``make
signoff``. The worst path's last stage, the ``nand4_1`` on its 244 um net,
was left as it is; the round's second repair judges the nets that it changes
by estimate, and its last extraction only reports them.
