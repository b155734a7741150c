019 Clock power
===============

Release 1.1 spent 9.54 of its 23.23 mW of busy standard-cell power in the
clock network (typical corner, the workload's busy window, run 016). Run 019
rebuilds the block from run 016's placement with a tree whose buffers are
sized to their loads. The RTL, the outline, the pins, the SRAM placement and
the clock plan of the specification (gate positions, branches and the
balance after the tree) are unchanged, so the plan needed no new design
review.

Where the clock power went
--------------------------

``make clock-power`` (``scripts/clock_power.py`` and ``clock_power.tcl``)
puts every cell of OpenSTA's Clock group on a branch and splits its power by
kind: the cell's internal power, and its output net's switching power shared
over the wire and the pins it drives in proportion to their capacitance. The
activity is the power check's own (the busy and idle windows of the
workload), carried down each branch from its gate output or clock pin. The
branches sum to report_power's Clock group within 0.5%, or the check fails.
Run 016, sign-off's typical extraction, busy window, in mW:

=======================  =====  ========  =====  =====  =========  ========  =====
Branch                   Cells  Internal  Dummy  Wire   Buffer     Register  Total
                                                        inputs     and gate
                                                                   clocks
=======================  =====  ========  =====  =====  =========  ========  =====
trunk                    4      0.062     0.000  0.003  0.010      0.011     0.087
gate correlator_array    546    2.115     0.215  0.498  0.488      0.298     3.614
free-running             64     0.942     0.002  0.163  0.172      0.081     1.360
gate metric_unit         92     0.661     0.003  0.177  0.125      0.076     1.042
gate template_memory     173    0.551     0.017  0.174  0.107      0.076     0.925
gate sequencer           26     0.414     0.000  0.079  0.074      0.042     0.609
gate template_builder    255    0.352     0.004  0.117  0.064      0.050     0.587
gate best_select         59     0.328     0.011  0.114  0.061      0.035     0.549
gate chip_window         159    0.174     0.011  0.045  0.033      0.009     0.272
gate decision_unit       10     0.123     0.000  0.020  0.021      0.011     0.174
gate survivor_store      95     0.068     0.001  0.036  0.012      0.005     0.121
pclk                     33     0.067     0.001  0.015  0.013      0.013     0.108
SRAM branch              7      0.046     0.000  0.040  0.005      0.003     0.095
all                      1,523  5.903     0.266  1.481  1.184      0.708     9.543
=======================  =====  ========  =====  =====  =========  ========  =====

By cell type, internal power and output-net switching together:

=====================  =====  =========  =====================================
Cell                   Count  Power, mW  Load and internal energy
=====================  =====  =========  =====================================
``sg13g2_buf_16``      386    4.533      mean 39.9 fF; 145 fJ a cycle inside
``sg13g2_buf_8``       786    4.564      mean 40.2 fF; 74 fJ a cycle inside
dummy loads            324    0.266      no output (160 ``inv_1``, 68
(``clkload*``)                           ``buf_8``, 50 ``inv_2``, 46 ``inv_4``)
delay stages           30     0.145
clock gates            26     0.169
=====================  =====  =========  =====================================

Cells by level from the clock pin: 2, 3, 12, 12, 16, 24, 25, 46, 49, 56, 89,
166, 283, 475, 259 and 6 (levels 1 to 16). Levels 12 to 15 held 1,183 cells,
of which 319 ``buf_16`` and 624 ``buf_8``. The idle window (run enable low)
read 1.58 mW, 1.36 mW of it in the free-running branch, whose 33 ``buf_16``
and 23 ``buf_8`` never stop.

What the table says:

- Internal power was 62% of the clock power, and 96% of the tree's power sat
  in ``buf_16`` and ``buf_8`` cells driving about 40 fF each. For that load a
  ``buf_16`` used 2.5 times, and a ``buf_8`` 1.3 times, the energy of the
  load's own switching (57.6 fJ a cycle at 1.2 V) inside itself. An
  ``sg13g2_buf_4`` drives 94 fF with a 0.11 ns transition at the typical
  corner and takes 40 fJ a cycle; a ``buf_2`` suits the leaf clusters.
- The 386 ``buf_16`` were the builder's root buffer, which it also places at
  every branch point of each net's tree (the ``clkbuf_*__f_*`` cells), not
  only at the root.
- The builder's 324 dummy loads, which balance leaf capacitance, drove
  nothing and cost 0.27 mW.
- Wire (1.48 mW) and the register clock pins (0.67 mW) do not depend on the
  buffer sizes. The trunk, the unit gates and the SRAM branch are under
  0.4 mW together, so moving the gates would not pay.

Trials at the tree stage
------------------------

Each trial ran the flow's tree stage (``pre_cts.tcl``, the builder,
``post_cts.tcl`` with the balance and repair) on run 016's placed database,
4 threads, and was judged on estimated parasitics, as run 011 judged its
tree: clock power with the busy window's activity, the clk_core register
arrivals and the SRAM lead at the slow corner (``make check-clock`` with the
trial's database). Every trial kept ``-sink_clustering_size 8``,
``-sink_clustering_max_diameter 40``, ``-distance_between_buffers 100`` and
``-no_insertion_delay``.

=====================================  ======  =========  =======  ======  =======  =====  ======
Tree                                   Clock   Cells      Mean     Spread  SRAM     Setup  Hold
                                       power,  (delay     insert.  (ns)    lead     (ns)   (ns)
                                       busy    stages)    (ns)             (ns)
                                       (mW)
=====================================  ======  =========  =======  ======  =======  =====  ======
run 016 (root ``buf_16``, tree         9.60    1,519      2.323    0.354   0.725    0.00   +0.05
``buf_4``/``buf_8``, dummy loads)              (30)
A: root, branch points and leaves      4.94    1,211      2.826    0.404   0.607    -0.01  +0.05
``buf_4``, no dummy loads                      (51)
B: as A, leaf clusters ``buf_2``       4.76    1,212      2.812    0.401   0.593    -0.01  +0.05
                                               (51)
C: as B, root and branch points        5.76    1,209      2.629    0.379   0.702    -0.01  +0.05
``buf_8``                                      (40)
=====================================  ======  =========  =======  ======  =======  =====  ======

- Trial A halved the clock power. The 1,083 ``buf_4`` cells took 4.28 mW
  with their nets, against 9.10 mW for the ``buf_8`` and ``buf_16`` cells
  they replaced. The tree is 0.50 ns later, since the weaker buffers are
  slower, so the balance added 21 more delay stages.
- Trial B let the builder use ``buf_2`` for the leaf clusters where it
  served (279 cells) and saved another 0.17 mW. The worst register clock pin
  transition at the typical corner was 108 ps (limit 150 ps), at
  ``u_correlator_array.head_index[3]``.
- Trial C asked whether a stronger root shortens the tree enough to be worth
  it. Because the builder uses the root buffer at every branch point, it
  took 405 ``buf_8`` cells and 1.0 mW more for 0.18 ns less insertion.
  Setup at the tree stage was the same in all three.
- In every trial the builder left ``clknet_0_clock_pclk`` with 16 loads,
  which the ECO round used to split. The tree stage now splits it.
- In trial B one ``dlygate4sd1`` stage took the SRAM lead from 0.85 to
  0.59 ns. The branch's tuning now makes such a stage a ``buf_2``, and on
  extracted wires makes stages buffers, the last one first, while the lead
  is under the window (run 019's ECO round: side B from 0.581 to 0.693 ns).

Run 019 takes trial B.

Run 019
-------

Commit 5d5dfd8. The flow reran from run 016's placed database (stages up to
placement are unchanged, and rebuild identically at 8 threads) through the
tree, routing and the ECO round, 8 threads: 28 minutes, then 12 minutes for
the ECO round again once the SRAM branch could make a stage a buffer. The
tree stage balanced the register groups to 0.44 ns (74 delay stages, two
fanout buffers on pclk's root). On extracted wires the ECO round added one
delay stage and made ``sram_clock_B_dly5`` a buffer (lead 0.581 to
0.693 ns). Global routing ended without overflow and detailed routing with
no violation. The ECO round inserted 238 hold buffers (run 016: the same
round ended at +0.074 ns), against hold that stood at -0.121 ns before it.

The tree before and after, on sign-off's extraction (``make check-clock``,
``make clock-power`` and ``make check-power``), clock power at the typical
corner:

==============================  ===============================  ===============================
Figure                          Run 016 (release 1.1)            Run 019
==============================  ===============================  ===============================
Tree cells (``buf_16``,         1,197 (386, 716, 0, 0),          1,215 (0, 21, 824, 283),
``buf_8``, ``buf_4``,           30 delay stages, 324 dummy       49 delay stages, no dummy
``buf_2``)                      loads                            loads
Levels, clock pin to register   15                               16
clk_core insertion, slow,       2.309, 1.449, 0.964              2.816, 1.729, 1.124
typ, fast (ns)
Register clock spread, slow,    0.366, 0.241, 0.167              0.373, 0.229, 0.160
typ, fast (ns)
pclk insertion, slow (ns)       2.335                            2.846
SRAM lead, slow (ns)            0.752 to 0.753                   0.681 to 0.683
Clock power, busy (mW)          9.54                             4.74
Clock power, idle (mW)          1.58                             0.73
Standard cells, busy (mW)       23.23                            18.43
Standard cells, idle (mW)       2.72 (11.69%)                    1.89 (10.24%)
Sign-off ``power_mw``           29.29                            24.95
Setup, slow, typ, fast (ns)     +0.152, +1.904, +2.586           +0.237, +2.059, +2.696
Hold, slow, typ, fast (ns)      +0.192, +0.122, +0.074           +0.240, +0.148, +0.087
Standard-cell area (um2)        502,543                          481,997
==============================  ===============================  ===============================

Setup and hold are sign-off's, worst over both modes. The insertion grew by
0.51 ns at the slow corner. Since launch and capture both moved, setup
gained (the worst path is now in the template builder, +0.237 ns, see
``019-paths.rst``). Per level, the cells from level 1 to 16 are 2, 3, 11,
12, 16, 21, 21, 30, 57, 63, 83, 103, 214, 395, 152 and 32. The 1,215 clock
cells at the busy window, in mW:

=======================  =====  ========  =====  =========  ========  =====
Branch                   Cells  Internal  Wire   Buffer     Register  Total
                                                 inputs     and gate
                                                            clocks
=======================  =====  ========  =====  =========  ========  =====
trunk                    3      0.016     0.004  0.004      0.011     0.034
gate correlator_array    388    0.722     0.490  0.120      0.298     1.630
free-running             59     0.314     0.162  0.047      0.081     0.604
gate template_memory     153    0.237     0.171  0.038      0.076     0.521
gate metric_unit         76     0.225     0.184  0.035      0.076     0.519
gate template_builder    210    0.139     0.119  0.020      0.050     0.328
gate best_select         52     0.143     0.110  0.020      0.035     0.309
gate sequencer           26     0.133     0.077  0.019      0.042     0.271
gate chip_window         119    0.078     0.048  0.011      0.009     0.146
SRAM branch              13     0.066     0.055  0.008      0.003     0.132
gate survivor_store      81     0.039     0.042  0.004      0.005     0.090
gate decision_unit       10     0.049     0.019  0.006      0.011     0.084
pclk                     25     0.041     0.015  0.006      0.013     0.075
all                      1,215  2.202     1.496  0.336      0.708     4.742
=======================  =====  ========  =====  =========  ========  =====

The tree is drawn in ``019-clock-tree.png``, beside run 016's in
``016-clock-tree.png`` (lines from each clock cell to its driver, by branch;
the correlator array's gate in green, the free-running branch in teal, the
template memory's in light green, the SRAM branch in dark blue, pclk in
magenta). The layout is ``019-eco.png``.

Power measured both ways
------------------------

``make check-power`` takes its activity from the zero-delay gate-level run
of the workload (busy window 9,622 to 214,266 ns, idle window 215,063 to
231,953 ns). ``make glitch-power`` replays the recorded inputs on the
final netlist in Icarus with the typical SDF, and compares the outputs with
the zero-delay run. It times a busy window of 312 cycles (11,080 to
13,262 ns) and now the whole idle window as well. Standard-cell power at the
typical corner, in mW:

=======================  ==============  ==============  ==============  ==============
Window                   Run 016,        Run 016,        Run 019,        Run 019,
                         zero delay      with delays     zero delay      with delays
=======================  ==============  ==============  ==============  ==============
busy, whole window       23.23                           18.43
busy, 312 cycles         28.62 (run      34.71 (run      22.76           28.96
                         017)            017)
idle, whole window       2.716           2.724 (an       1.886           1.895 (an
                                         estimate)                       estimate)
=======================  ==============  ==============  ==============  ==============

In run 019's busy replay the 2,244 output samples matched the zero-delay
run. Standard cells drew 27.2% more with delays (run 017: 21.3%, on a
larger clock share). Combinational power rose by 65.9% (6.11 to 10.14 mW)
and sequential by 2.2 mW, since glitches reach the flops' data pins; the
clock network did not change (5.55 mW in that window, 11.36 in run 017's). In the idle window glitches add almost
nothing, as little logic switches with run enable low.

The idle window's replay does not follow the zero-delay run, on run 016's
netlist as on run 019's. It drives the recorded inputs open loop for
232 us. With cell delays the APB handshake resolves its clock crossing one
pclk cycle away from the zero-delay run from 89.9 us on, and from 160.9 us
43 decision samples differ (``make glitch-power`` fails). The state at the
idle window is then not exactly the zero-delay run's, so the idle figures
with delays are estimates, and this stays listed.

Sign-off
--------

- ``signoff run signoff/cck_demod.toml --record -j 6`` on run 019's
  database: **SIGNOFF PASS: 31 passed; not applicable: frozen, levels,
  record**, 1,387 s while the clean clone's flow ran beside it
  (``019-whole-signoff.txt``). The ``drc`` group ran the main deck and the
  extra rules with no marker, the run-enable fault was caught, and the new
  ``power_mw`` goal (at most 26.5 mW) passed at 24.95 mW. The record was
  rewritten: setup 0.152 to 0.237 ns, hold 0.074 to 0.087 ns, power 29.29
  to 24.95 mW, cell area 502,543 to 481,997 um2, wire length 1,467,950 to
  1,463,310 um.
- ``signoff run --release -j 4``: **SIGNOFF PASS: 32 passed; not
  applicable: frozen, levels**, 705 s (``019-release-signoff.txt``).
- Sign-off's own figures: clock slew 86 ps at the typical corner (limit
  150 ps), port skew 0.116 ns, IR drop 0.142%, clock power 4.29 mW of its
  own workload window.
- Every own check passed on run 019 (``own_checks.rst``).

Clean clone
-----------

A clean clone of commit 5d5dfd8, with an empty ``build/``, ran ``make
signoff NUM_CORES=8`` beside the whole run above and rebuilt the same
database: every sign-off figure equalled run 019's. Its sign-off failed one
check, ``record`` (cell area and power outside their margins), because the
figures of run 019 were recorded only after that commit. It was stopped in
its own checks.

A clean clone of commit 67266e5, which records them, then ran ``make
signoff NUM_CORES=8`` from an empty ``build/`` in 102 minutes (6,112 s): the
flow to the ECO round's GDS in 36 minutes, the views, the whole sign-off run
(**SIGNOFF PASS: 31 passed; not applicable: lock, frozen, levels**, the
clone has no lock folder; ``drc`` with the extra rules took 1,831 s) and the
own checks (clock report, X check on the RTL and the netlist, idle power at 10.24%, clock power at 4.74 and 0.73 mW, scan, the final floorplan check and density, each PASS); it ended with status 0. Its figures equal run 019's.

What was not run or not met
---------------------------

- The idle window's timed replay (above).
- The tree has 16 levels from the clock pin, one more than run 016's. The
  table put the power in the sizes of the cells at the leaf-side levels, not
  in the number of levels, so no trial aimed at fewer levels.
- The tree was judged by three trials at the tree stage, not by three
  routed trees: the targets were met by the first routed one, so no other
  tree was routed.
- The density and fill tables of the integration notes are of release 1.1's
  layout (run 018). Run 019's own coverage passed ``make
  check-density``. ``make fill-trial FILL_TRIAL_DISTANCE=0.42`` on run
  019's GDS misses as before: the two north-east windows stay at 21.27% on
  Metal2 and 24.62% on Metal3 (run 018: 21.11% and 24.67%).
