008 ECO round on the routed block
=================================

``make eco`` runs ``flow/eco.tcl`` on run 007's routed database with the
flow's extracted parasitics, then the flow's final report and GDS for the
variant ``eco``, which sign-off reads. A round takes 8 minutes on 8 threads.
Three rounds were made. Each starts from run 007's database, so the last one
alone stands, and the script holds every fix.

Edits
-----

- pclk tree delay. In mode shift both clocks come in phase from the tester,
  and pclk's registers clocked 2.19 ns before clk_core's mean, so every path
  from pclk into clk_core missed hold. Five delay cells at pclk's root
  (three ``sg13g2_dlygate4sd3_1``, two ``sg13g2_dlygate4sd1_1``) bring pclk
  to 0.08 ns after clk_core's mean. Mode func times the two clocks apart, and
  its APB budgets follow pclk's own mean.
- Port register clocks. ``assembly[9][0]``, the first flop of chain 0,
  clocked 1.0 ns after the mean behind the builder's eight-deep tree and two
  split buffers. Its clock pin moved up three buffers, one more register's up
  one.
- SRAM clock branch. On extracted wires the register tree is later than the
  tree stage estimated, so the branch stood 1.15 ns ahead; two more delay
  stages bring it to 0.77 ns at the slow corner (nominal RC).
- Clock repeaters. Five split buffers at the channel mouths drove registers
  380 to 820 um into the channels; a ``sg13g2_buf_8`` at their sinks' centre
  took the clock-pin slew under 150 ps at the typical corner.
- SRAM outputs. ``repair_design`` with 20% margin, and a ``sg13g2_buf_4`` at
  the pin of each of the 80 SRAM outputs whose net spans more than 120 um.
- Setup repair with 0.2 ns margin (10 cells sized up), hold repair with
  0.05 ns (139 buffers), the column split again (2 buffers), and 740 nets'
  wires taken off and routed again. Detailed routing ended with no violation.

Sign-off of the timing groups
-----------------------------

``signoff run --only slack,clocks,electrical`` after each round:

=====================================  ==========  ==========  ==========  ==========
Item                                   Run 007     Round 1     Round 2     Round 3
=====================================  ==========  ==========  ==========  ==========
setup, func, slow (max RC)             -0.156      -0.028      +0.015      +0.003
hold, shift, fast                      -0.900      -0.146      -0.071      +0.003
hold, shift, slow                      -1.893      -0.125      met         met
SRAM outputs over 64 fF                11          3           0           0
clock pins over 150 ps (typical)       7           5           0           0
port skew, clk_core, slow (<= 0.5)     1.001       1.012       1.006       0.800
=====================================  ==========  ==========  ==========  ==========

Round 1 removed the rebuffer chains again, which cost 0.4 ns on the best-S
loop, and was stopped; the chains from the repair at global route now stay.
A first version of the SRAM output rule counted the SRAM's own origin in the
net's span and buffered 228 outputs; it was mended before round 2.

The port skew of ``assembly[9][0]`` is still 0.80 ns at the slow corner and
0.506 ns at the typical one: the column split put a buffer back on the branch
that its clock pin moved onto. It stays open.

.. image:: 008-eco.png

Whole sign-off run
------------------

After the third round, with antenna repair added to the script (the first
whole run of that round found six nets over the antenna ratio, up to 1,162 on
``tap_q[1]``), ``signoff run signoff/cck_demod.toml --record`` judged the
eco variant: SIGNOFF FAIL with 27 groups passed and ``rtl`` and ``clocks``
failed, the two misses that the pending list now carries (RTL comparison of
renamed registers, and the port skew above). DRC took 25 minutes and passed,
as did LVS, routing, antennas, the grid, IR drop, electrical rules, slack in
both modes at all three corners, crossings, equivalence, the bench on RTL
and on the final netlist, coverage and mutants. Its figures are in
``runs/signoff.csv``. A second whole run with those two rows in
``signoff/pending`` gave SIGNOFF OPEN (27 passed, ``rtl`` and ``clocks``
open) and recorded the same figures.

=================================  ====================
Figure                             Value
=================================  ====================
placed cells                       34,059
cell area                          532,924 um2
setup slack (worst of all)         +0.003 ns
hold slack (worst of all)          +0.003 ns
clock latency, clk_core            2.70 ns
port skew                          0.80 ns
power, typical corner              35.7 mW
IR drop, worst rail                0.17% (2.0 mV)
wire length                        1,566,685 um
=================================  ====================

Sign-off's utilisation figure (44.3%) and core area (1,658,543 um2) count the
core's bounding box; over the L core the block stands at 59.8% after the
tree, repair and ECO (own clock report).
