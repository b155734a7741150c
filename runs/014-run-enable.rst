014 Run enable toggled through packets
======================================

Decisions must stay bit-exact to the model while ``run_en`` toggles at any
point of a packet. ``test=run_enable`` (seeds 1 and 2) already dropped
``run_en`` at every tap transfer, after every decision and at a rotating
symbol phase, and at random with a fixed chance per cycle. The random drops
gave single-cycle highs only where one drop happened to follow another, and
nothing counted where the drops fell. Both runs are in the bench's run list
in ``design.json``, which ``signoff``'s gatesim repeats on the synthesised and
on the final netlist.

Change
------

The random part now alternates high and low intervals. Each length is one
cycle with a chance of one in three, 2 to 8 cycles with one in three, and up
to a maximum otherwise: 6 low and 24 high for seed 1, 80 low and 300 high for
seed 2. The targeted drops stay. Each cycle is counted against the pipeline
cycle that it enables or delays: a build (the first 960 enabled cycles after
the eighth tap, which the build always fills), a search (cycles 1 to 74 after
a symbol's eighth chip) or a tail fetch (75 to 79). The run fails when any of
the three saw no single-cycle low or no single-cycle high.

Results
-------

``signoff run signoff/cck_demod.toml --only bench -j 3``: 14 of 14 items
passed, all ten runs BENCH PASS. Gatesim on the netlist exported from the ECO
database of run 011 (the new clock tree), ``--only gatesim -j 3``: 20 of 20
items passed, both run enable seeds from three random starts and from all
ones, on the synthesised and on the final netlist.

================================  ================  ================
Figure                            seed 1            seed 2
================================  ================  ================
decisions compared                84                84
cycles with run_en low            7,453             5,672
run length, clk_core cycles       26,479 (21,846)   24,724 (23,848)
high and low intervals            4,715             963
low in builds                     2,430             1,901
low in searches                   2,632             2,102
low in tail fetches               394               447
single-cycle lows (build,         287, 328, 51      31, 49, 52
search, tail fetch)
single-cycle highs (build,        259, 274, 32      37, 47, 13
search, tail fetch)
================================  ================  ================

Run lengths in parentheses are those before the change. Every netlist run
printed the same figures as the RTL run.

Probe
-----

The runs were also fed RTL in which the run-enable copy of
``metric_unit`` and ``best_select`` is tied high, so those two units never
hold. The workload and both run enable seeds still pass. Seeds 3 to 12 of
``test=run_enable`` catch it in three of ten runs (5, 9 and 11, each with a
wrong decision). The units then take the held array output again, so the
running set can hold one candidate twice and lose the true second survivor,
which shows only when a later decision comes from survivor 1. A copy one cycle
late passes every run too. We expect it to be equivalent, because the late
units skip the edge after the one that the others skip while their input is
held, and so take the same values, but this was not proved.

This weakness is not closed. A stronger test would drop ``run_en`` while the
best candidate of a search is in the metric stage, in packets whose
decisions come from survivor 1.

Not checked
-----------

- The build is counted from the bench's own bound of 960 enabled cycles, not
  from STATUS.
- ``test_mode`` and ``scan_en`` stay low throughout.
