009 Flow timing against sign-off
================================

The flow's repair and ECO steps decide on their own OpenSTA timing, so it has
to read what sign-off reads. Run 008's flat timing cross-check did not: on
sign-off's netlist and extraction it read func setup at the slow corner
-0.198 ns (TNS -0.77, all in ``u_best_select``) and shift hold at the fast
corner -0.025 ns, where sign-off read +0.003 ns for both. We expanded the
worst func setup path, ``u_metric_unit.out_rank[15]`` to
``u_best_select.new_list[44]`` through the best-S loop, on the ECO database of
run 008, once from sign-off's own timing report and once with the libraries,
corners and parasitics of ``flow/eco.tcl``.

Two paths
---------

Sign-off, slow corner at the maximum RC (capacitance in fF):

.. code-block:: text

     2   41.5984    0.0388    0.1347    0.1892 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
                    0.0332    0.0017    2.7307 ^ u_metric_unit.out_rank[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
     1   35.3762    0.5641    0.5099    8.8993 ^ _46093_/Y (sg13g2_o21ai_1)
                                        8.9064   data arrival time
     2   41.5984    0.0388    0.1219    7.1642 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
                    0.0445    0.0038    9.4919 ^ u_best_select.new_list[44]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.1196    9.4015   clock reconvergence pessimism
                             -0.4917    8.9098   library setup time
                                        0.0034   slack (MET)

The flow, slow corner on its nominal extraction (capacitance in pF):

.. code-block:: text

   0.0427    0.0391    0.1338    0.1866 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
             0.0331    0.0017    2.7493 ^ u_metric_unit.out_rank[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
   0.0321    0.5160    0.4669    8.8139 ^ _46093_/Y (sg13g2_o21ai_1)
                                 8.8204   data arrival time
   0.0381    0.0374    0.1179    7.1556 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
             0.0422    0.0034    9.4225 ^ u_best_select.new_list[44]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.1405    9.3530   clock reconvergence pessimism
                      -0.4843    8.8688   library setup time
                                 0.0483   slack (MET)

The same clock root net loads its driver with 42.7 fF on the launch side and
38.1 fF on the capture side in the flow, and with 41.6 fF on both in sign-off.

Cause
-----

The two runs differ in two ways, which pull in opposite directions:

- Liberty. Sign-off times the standard cells with the platform's Liberty
  (revision 0.1.3). The flow links the kit's revision 0.1.4. At the slow
  corner their delay tables differ by 2 ps at most and their setup and hold
  tables by 3 ps, but 0.1.4 gives every input pin a capacitance
  range of about 8% (``sg13g2_buf_16`` A rises at 14.95 to 17.28 fF around
  16.24 fF), where 0.1.3 gives one value. OpenSTA loads late paths with the
  top of the range and early paths with the bottom. Launch clock and data
  are slower, the capture clock is faster, and reconvergence pessimism
  removal takes back only the common part of the tree.
- RC corner. Sign-off extracts once and scales every capacitance by 1.12 at
  the slow corner and by 0.88 at the fast one (the SPEF's C_UNIT), with the
  resistance unscaled. Its typical SPEF is the flow's ``6_final.spef`` byte
  for byte. The flow reads that nominal extraction at both corners.

The derates (5% early and late, cells and nets) come from the SDC, which both
read. Both run on-chip variation with reconvergence pessimism removal in
same-pin mode, and both check recovery, removal and clock gating. The SRAM's
Liberty has the same tables in both (the platform's copy differs only in the
unit of one ``max_capacitance``, which sign-off mends). None of these is a
cause.

Setup slack of the path at the slow corner for each combination:

==========================  ===============  ================
Liberty                     nominal RC       sign-off's RC
==========================  ===============  ================
kit, revision 0.1.4         +0.0483 (flow)   -0.1978 (flat)
platform, revision 0.1.3    +0.2026          +0.0034
==========================  ===============  ================

The Liberty costs the path 0.20 ns and the RC corner another 0.20 ns. The
flow as it stood read 45 ps better than sign-off because the two nearly
cancel. The flat cross-check had sign-off's RC corners with the kit's
Liberty, so only the Liberty's 0.20 ns showed. The same Liberty effect gives
the flat check's shift hold of -0.0254 ns at the fast corner.

Fix
---

``flow/signoff_timing.tcl`` is sourced in the repair and ECO steps once the
libraries and the database are read. It reads the platform's standard-cell
Liberty as the corner view at slow and fast, so that the kit's cells stay the
ones the resizer chooses from. It also sets the platform's layer and wire RC
with the capacitance scaled at each corner for estimated parasitics, and
defines ``read_signoff_spef``, which reads a SPEF at each corner with its
C_UNIT scaled. In the ECO the parasitics are read before the SDC, because
the port budgets count from the mean clock arrival.

Before and after
----------------

The whole block on the ECO database with the SDC of run 008, each
endpoint's slack in mode func against sign-off's own timing of run 008
(setup at the slow corner, hold at the fast):

===========================================  ============  ============  ============
Figure                                       Sign-off      Flow before   Flow after
===========================================  ============  ============  ============
setup, worst (ns)                            +0.0034       +0.0483       +0.0034
setup endpoints within 10 ps (of 7,032)                    31.4%         98.9%
setup, largest difference (ps)                             206           23.7
hold, worst (ns)                             +0.0348       +0.0380       +0.0348
hold endpoints within 10 ps (of 7,016)                     43.6%         99.0%
hold, largest difference (ps)                              64.7          15.8
shift hold at the fast corner, worst (ns)    +0.0032       -0.0254 (1)   +0.0032
===========================================  ============  ============  ============

(1) Kit Liberty with sign-off's RC corners, as in the flat cross-check.

The path above agrees with sign-off at every stage to 0.1 ps.
With estimated parasitics on the same database the flow reads a worst setup
of -0.215 ns instead of -0.124 ns, and hold of +0.027 ns instead of
-0.020 ns.

Open
----

- The remaining differences of 23.7 ps (74 setup endpoints, slow corner)
  and 15.8 ps (70 hold endpoints, fast corner) are all on port paths. The
  flow times both corners in one run and picks the one reference register
  that is nearest the mean clock arrival at both, where sign-off picks it at
  each corner alone.
- The flow itself was not run again with the file. Its own final report and
  the repair after global routing still time with the kit's Liberty at
  nominal RC, so the final report's +0.048 ns setup is 45 ps better than
  sign-off.
- The arcs that the two Liberty revisions split differently (``a21o`` B1,
  ``mux2`` S, ``mux4`` S0 and S1) keep the kit's tables. Apart from the port
  paths above, no endpoint differs from sign-off by more than 10 ps.
- The typical corner, which sign-off also times, is not in the flow.
- The flat timing cross-check is withdrawn, as its difference is explained.
