020 Release 1.3: spare cells and the block's own fill
=====================================================

Release 1.2 had no spare cells and no fill, and its LEF obstructed 95% of
Metal1 and 86% of Metal2 of the L, so the chip could only fill the block from
its GDS, and the kit's own filler left the east windows at 21.27% (Metal2)
and 24.62% (Metal3). Run 020 rebuilds the block from global placement with
spare clusters inserted before the tree, and fills Metal1 to TopMetal1 in the
database after the ECO round. The RTL, the outline, the pins, the SRAM
placement and the tree settings are those of release 1.2. The specification's
floorplan gained the sections Spare cells, Fill and Pin access cut-outs,
which were reviewed (design review, G1 to G9).

Run 020a was the same flow with two faults in ``flow/spares.tcl``: each tie
net had its tie cell's name, which made every written netlist illegal and
left sign-off's parasitics check without the 246 tie nets (a SPEF node of a
net named like an instance is read as a pin of that instance), and the flop's
tie cell was not dont_touch. Both were fixed and the run repeated from global
placement; run 020a's timing was identical to run 020's.

Spare cells
-----------

``flow/spares.tcl`` tried four lattice offsets on the globally placed
registers (82, 86, 86 and 85 clusters) and kept the first. Figures from
``make check-floorplan-final`` on the final database:

=============================  ====================================================
Figure                         Run 020
=============================  ====================================================
clusters                       82, each complete (``spares/clusters``)
spare cells                    984: 164 ``inv_1``, 82 each of ``nand2_1``,
                               ``nor2_1``, ``a21oi_1``, ``mux2_1``, ``xor2_1``,
                               ``buf_2`` and ``sdfrbpq_1``, 246 ``tielo``
spare area                     13,241.5 um2, 2.75% of the other standard cells
                               (481,082.7 um2); limit 3%
worst distance, register to    flop 94.5, inv 96.6, nand2 95.3, nor2 95.9, a21oi
each kind (um, Manhattan)      99.0, mux2 98.9, xor2 97.6, buf 98.8, tielo 91.7
                               over 3,271 registers; limit 100
tie nets                       246, at most 8 loads
spare flops                    D, SCD, SCE, CLK and RESET_B on a tie-low net, Q
                               open, on no scan chain, 0 after reset in the X
                               check of the final netlist (82 watched)
=============================  ====================================================

The closest figure is the AOI21's 99.0 um. ``make spare-clock-trial`` found
265 branch nets above leaf buffers, 261 of them with fewer than 8 loads, and
a branch net with room within 139.6 um of every cluster. It hung
``spare_00_flop`` from ``clknet_4_0__leaf_u_template_builder.tap_clk`` (5
loads with the buffer) by ``spare_00_buf``, in memory: at the slow corner
with estimated wires its clock arrived 2.721 ns against 2.788 ns for the
leaf's registers, with a 0.039 ns slew and no fanout violation.

``runs/020-layout.png`` shows the clusters framed in colours over the filled
layout.

Fill
----

The rules and passes are in the specification, section Fill. The fill step
took 3 min 39 s with its final report and GDS on 4 threads (``scripts/fill.py``
107 s). Every rectangle passed the script's own check of widths, spacing and
keep-outs.

=========  ==========  ==============================
Layer      Rectangles  Passes
=========  ==========  ==============================
Metal1     12,695      10,384 + 2,311
Metal2     72,986      4,640 + 16,861 + 27,365 + 8,247 + 15,873
Metal3     52,958      3,426 + 20,189 + 15,861 + 1,977 + 11,505
Metal4     33,763      8,215 + 25,548
Metal5     46,569      10,976 + 20,005 + 15,588
TopMetal1  3,842       3,313 + 529
=========  ==========  ==============================

Coverage over the L from ``make check-density`` (every 800 um window at a
25 um step, 408 windows), before fill on the ECO round's GDS and after on the
final one:

=========  ==============  ==============  ====================  ====================
Layer      Global before   Global after    Lowest window before  Lowest window after
=========  ==============  ==============  ====================  ====================
Activ      31.46%          31.46%          30.80%                30.80%
GatPoly    18.10%          18.10%          17.65%                17.65%
Metal1     26.63%          37.85%          25.87%                37.28%
Metal2     13.19%          35.55%          10.18%                28.71%
Metal3     18.11%          36.29%          13.77%                31.72%
Metal4     10.01%          35.93%          3.90%                 33.47%
Metal5     5.79%           36.12%          1.49%                 29.18%
TopMetal1  5.64%           32.44%          no window rule        no window rule
=========  ==============  ==============  ====================  ====================

``runs/020-fill-detail.png`` shows Metal2 (red, upright) and Metal3 (green,
across) with their fill in pale tints, in a 40 x 26 um window at (1295, 600)
um of the east arm, drawn from the final GDS by ``python3
scripts/layout_detail.py GDS --png FILE --window 1295 600 1335 626``: 5 um
squares where the routing leaves room, 1 um strips and squares between the
wires elsewhere.

No window is above 41% on any layer. Before fill the check failed on every
metal global minimum and on 408, 377, 405 and 408 windows of Metal2 to
Metal5. After fill it passes, with Activ's global minimum accepted for its
cause (the database has no Activ layer). ``make fill-trial`` on the filled
GDS added no shape on Metal3, one on Metal2, and raised the other layers by
at most 4.4 points (TopMetal1), so the chip's filler would find little room
in the block.

Fill and timing
---------------

Sign-off's extraction does not see the fill. OpenRCX extracts the nets'
wires only: the flow's SPEF of the filled database equals that of the ECO
round's byte for byte, and sign-off's typical SPEF equals an extraction of
the filled database with the same rules. ``make fill-timing`` therefore turns
every fill rectangle into a wire of one grounded net and extracts again. A
grounded shape couples each neighbouring wire straight to ground, where a
floating one puts two couplings in series, so the figures below bound the
fill's effect from above. Both columns are the project's OpenSTA session on
the same database and extraction rules, with sign-off's capacitance scale at
each corner:

=====  ======  =====  ========  ================  ======
Mode   Corner  Check  No fill   Grounded fill     Change
=====  ======  =====  ========  ================  ======
func   slow    setup  +0.217    +0.011            -0.206
func   slow    hold   +0.233    +0.189            -0.044
func   fast    setup  +2.668    +2.574            -0.094
func   fast    hold   +0.094    +0.087            -0.007
shift  slow    setup  +17.927   +17.678           -0.249
shift  slow    hold   +0.233    +0.189            -0.044
shift  fast    setup  +19.139   +19.053           -0.086
shift  fast    hold   +0.094    +0.087            -0.007
=====  ======  =====  ========  ================  ======

The no-fill column equals sign-off's worst slacks (+0.217 ns setup, +0.094 ns
hold). With the fill grounded, setup keeps +0.011 ns at the slow corner, so
timing keeps positive slack under the bound, though with little margin. The
binding path is the template builder's adder tree (``020-paths.rst``), whose
Metal2 and Metal3 wires have fill 0.42 um away on both sides.

Sign-off
--------

The whole ``signoff run signoff/cck_demod.toml --record`` with the kit's
extra DRC rules gave SIGNOFF PASS, 31 groups passed, in 25 min 10 s on 6
jobs. Figures against release 1.2:

=========================  ======================  ======================
Figure                     Release 1.2 (run 019)   Release 1.3 (run 020)
=========================  ======================  ======================
setup, slow corner         +0.237 ns               +0.217 ns
hold, all corners          +0.087 ns               +0.094 ns
register clock spread      0.373 ns slow           0.420 ns slow
SRAM clock lead, slow      0.681 to 0.683 ns       0.689 to 0.793 ns
tree cells, levels         1,215, 16               1,216, 16
``power_mw``               24.95 mW                24.92 mW
DRC (extra rules)          1,336 s, no marker      1,454 s, no marker
LVS                        281 s                   261 s
=========================  ======================  ======================

``make clock-power`` on run 020 read 4.72 mW busy in 1,216 clock cells (run
019: 4.74 mW in 1,215), with 824 ``buf_4``, 283 ``buf_2`` and 21 ``buf_8``
as before; ``make check-power`` read 18.39 mW busy and 1.88 mW idle
(10.22%, run 019: 10.24%). The spares take no clock power: their flops'
clocks are tied low (``make check-clock``: 82 spare flops unclocked, none
on a clock). The tree is the same design as release 1.2's; its register
spread at the slow corner grew from 0.373 to 0.420 ns, within the 0.5 ns
plan, and the SRAM lead moved from 0.68 to 0.69 to 0.79 ns, within 0.6 to
0.9 ns.

Clean clones
------------

A clean clone of 219112a, the commit of run 020's flow and sign-off inputs,
ran ``make signoff`` on 8 threads in 97 min 17 s. It rebuilt the block to
the same figures (setup +0.21676 ns, hold +0.094445 ns, ``power_mw``
24.917 mW, 984 spares, the views equal to the committed ones), and every
own check passed. Sign-off gave SIGNOFF FAIL on ``record`` alone (30
passed): the recorded figures at that commit were run 019's (cell area
4.82e+05 against 4.9455e+05 um2, 606 against 610 excepted endpoints), since
run 020's were recorded after it. A clean clone of fdaece0, which holds
them, ran ``make signoff`` in 96 min 14 s to the same figures: SIGNOFF PASS
(31 passed) and every own check passing. Release 1.3 is named by fdaece0.

What failed or went unchecked
-----------------------------

- The clean clone of 219112a failed sign-off's ``record`` against run 019's
  figures, as above.
- Run 020a failed sign-off's parasitics check (tie nets named like their
  cells), fixed in run 020.
- Sign-off's density rules stay off for the block, since they judge the box
  with its empty notch. The kit's full deck with density, run once on run
  019's GDS with this fill (outside the flow), gave only markers from
  windows over the notch and off-grid Metal1 pins inside the kit's SRAM.
- The fill's effect on timing is a bound from grounded fill, not an
  extraction of floating fill.
- The spare clock connection was tried in memory with estimated wires, not
  routed.
