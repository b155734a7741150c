011 and 012 Clock tree to the plan
==================================

Run 008 left three misses with one cause, the clock tree. The unit clock
gates stood at their units, so the whole tree above them ran with run enable
low (idle power 15.69%, 3.56 mW of it clock). The builder's own latency
balancing had added 128 ``sg13g2_buf_16`` delay buffers, most of them on the
trunk ahead of the gates, and the column split after the tree put buffers on
clock branches, which left 2.0 ns of register clock spread at the slow corner
and ``assembly[9][0]`` 0.80 ns from the mean (sign-off's port skew).

Trials on run 008's placement
-----------------------------

We judged the tree on run 008's placed database (``3_place.odb``), with the
unit gates moved beside the clk_core pin, estimated parasitics and the slow
corner, before changing the flow. Always-on clock power is OpenSTA's
instance power, at the typical corner with the clock's full activity, of
every clock cell that no unit gate stands above.

=====================================  ===========  ==============  =============  ===================
Tree                                   Spread (ns)  Delay buffers   Always-on       Always-on cells
                                                                    clock (mW)
=====================================  ===========  ==============  =============  ===================
builder's balancing, buf_16 root       0.49         103 buf_16      2.13           50 buf_16, 63 buf_8
builder's balancing, buf_4 root        0.71         82 buf_4
no builder balancing                   2.02         0
no builder balancing, own balance      0.41         76 stages       1.41           21 buf_16, 64 buf_8,
(flow/clock_tree.tcl)                                                              9 delay stages
=====================================  ===========  ==============  =============  ===================

The builder's balancing puts chains of its root buffer on the root net,
ahead of the unit gates (``delaybuf_94`` to ``delaybuf_99`` before
``u_chip_window.u_unit_gate``, for example), where they run while run enable
is low. It also dropped one of two sinks that the legaliser had left on one
spot (CTS-0099 counted 8 of 10), which left the template memory's unit gate
unclocked until the gates were placed on free sites in their row's
orientation.

The tree now follows the plan (architecture, Scan and clock gating):

- ``flow/macro_place_post.tcl`` fixes the nine unit gates in two columns
  beside the clk_core pin before global placement.
- Before the tree (``flow/pre_cts.tcl``), the free-running registers go
  behind ``clock_free_root`` and the pclk registers behind
  ``clock_pclk_root``; every clock net with sinks in both channels gets a
  fixed buffer at each channel's mouth; registers that share a net with gates
  go behind a buffer of their own. The stage fails if a clock net still
  crosses the column.
- The builder runs with ``-no_insertion_delay`` and ``sg13g2_buf_4`` and
  ``sg13g2_buf_8`` as tree buffers.
- After the tree (``flow/post_cts.tcl``), delay stages after each gate,
  channel buffer and branch root bring every register group's mean to the
  latest group's, pclk's included, since both clocks come from the tester in
  phase in mode shift. The SRAM branch is tuned to the new mean. The ECO
  round repeats the balance on extracted wires.

Run 011
-------

Commit fd7e604, from synthesis. The tree stage balanced the groups to 0.78 ns
of spread, not the 0.41 of the trial: the SRAM branch's two mouth drivers hung
directly on the template memory's unit gate, a size-1 cell, and their wires
made that unit's whole tree 0.45 ns late, so the balance raised every other
group towards it. The whole sign-off run on the ECO database:

- ``clocks`` and ``rtl`` pass (no port skew miss; the rtl comparison passes
  with the flops named by their array entries).
- ``slack`` missed hold at 11 endpoints by up to 0.110 ns (func, slow). The
  launch and capture clocks ran through delay stages that stood beside their
  gates, so a ``sg13g2_buf_2`` stage drove 134 fF of wire at 0.43 ns slew. The
  ECO's hold repair saw those stage nets without extracted wires.
- Setup +0.178 ns, DRC and LVS pass, power 29.8 mW.
- Idle power, own check on sign-off's netlist and typical extraction:
  2.80 of 23.81 mW, 11.76% (clock 1.64 mW idle, 9.99 mW busy).

Clock figures of run 011 on sign-off's extraction (``make check-clock``):

======  =================  ==============  ==========  ===========  ======
Corner  clk_core mean      clk_core        pclk mean   Tree cells   Levels
        insertion (ns)     spread (ns)     (ns)
======  =================  ==============  ==========  ===========  ======
slow    3.151              0.741           3.005       1,286        22
typ     1.955              0.417           1.869       1,286        22
fast    1.290              0.240           1.242       1,286        22
======  =================  ==============  ==========  ===========  ======

Run 012
-------

Commit 1138bd1, from run 011's placement: the SRAM branch takes one
``sg13g2_buf_8`` beside its gate and is built before the balance. The tree
stage balanced to 0.42 ns, the ECO round to 0.45 ns in the flow's timing.
Sign-off's ``slack`` and ``clocks`` alone: setup +0.222 ns, clocks pass, and
hold missed at one endpoint in func (-0.042 ns, slow) and at ``scan_in[4]`` in
shift (-0.092 ns, fast). The second is the 0.2 ns inter-clock hold
uncertainty on the scan inputs, which shift times against pclk too and the
flow did not.

Fixes for the next run: delay stages stand at their loads, so the driver
drives the long wire; the flow times the test pins' hold against pclk as
well; the ECO repairs hold to 0.1 ns; timing-driven global placement is on
(run 010).

Runs 013 and 016
----------------

Run 013 (commit 1b71bb0, from synthesis, since the SDC changed) took all of
those fixes. The tree stage balanced to 0.34 ns and the ECO round added only
two stages on extracted wires. Its whole sign-off run passed ``slack`` (39 of
39), ``clocks``, ``rtl`` and every group it reached but ``electrical``: the
builder had left ``clkbuf_0_clock_pclk`` driving 16 buffers against the
kit's fanout limit of 8. Its DRC was stopped once the cause was known. Run 016
(commit 4c02dfb) is run 013's routed database with the ECO round rerun from
its start, which now splits such a root into groups of eight before it
balances. Its whole sign-off run gave SIGNOFF PASS.

Tree of run 016, on sign-off's extraction (``make check-clock``), with the
clock power of the project's idle power check at the typical corner:

======  ==============  ==============  ===============  ========  =====
Corner  clk_core mean   Spread, SRAM    Spread with the  pclk      Lead
        insertion (ns)  aside (ns)      SRAM branch      mean      SRAM
======  ==============  ==============  ===============  ========  =====
slow    2.309           0.366           0.900            2.335     0.752
typ     1.449           0.241           0.583            1.468     0.477
fast    0.964           0.167           0.401            0.992     0.325
======  ==============  ==============  ===============  ========  =====

- 1,197 cells drive clock nets, at most 15 from a clock port to a register
  (run 011: 1,286 and 22; run 008's tree had 128 ``buf_16`` delay buffers).
- Clock power 9.54 mW busy and 1.58 mW idle (run 011: 9.99 and 1.64; run
  008: 16.26 and 3.56).
- The gating check from the run-enable copies to the unit gates, which see
  their clock about 2 ns before the copies do, has +3.549 ns of slack at the
  slow corner on sign-off's extraction (template memory, the worst of nine;
  sequencer +3.866 ns).
- The SRAM branch has two delay stages a side; the balance added 61 stages
  at the tree stage and two in the ECO round, and the ECO round two fanout
  buffers on pclk's root. No other buffer went onto a clock branch after the
  tree.

Before and after, whole sign-off runs:

===================  ===========  ===========  ===========
Figure               Run 008      Run 011      Run 016
===================  ===========  ===========  ===========
Setup (ns)           +0.003       +0.178       +0.152
Hold (ns)            +0.003       -0.110       +0.074
Port skew            0.80 ns      pass         pass
rtl                  111 differ   pass         pass
Idle power           15.69%       11.76%       11.69%
Power, workload      35.7 mW      29.8 mW      29.3 mW
Cell area (um2)      532,924      506,740      502,543
Wire length (um)     1,566,685    1,498,200    1,467,950
Verdict              OPEN         FAIL         PASS
===================  ===========  ===========  ===========

Not checked: the spread with the SRAM branch is measured from each SRAM pin
to the latest register, not judged against a limit; the trials on run 008's
placement used the kit's Liberty, the later runs sign-off's views.
