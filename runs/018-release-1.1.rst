018 Release 1.1
===============

Release 1.1 keeps run 016's layout and adds to its hand-off: the pins'
partial metal and cut areas in the LEF, the block's own density figures in
the integration notes, a bench run that catches a search unit which does not
hold through a low of ``run_en``, and the worst paths of each mode and corner
(``018-paths.rst``). The RTL, the outline and the flow are unchanged.

Rebuild
-------

The build folder was empty, so ``make eco NUM_CORES=8`` rebuilt every stage
from the committed files at commit eba0a30, whose flow inputs are run 016's.
It took 49 minutes (synthesis to the ECO round's GDS). ``make views`` then
took 2 minutes. The three Liberty views and both integration SDCs equal the
committed ones byte for byte, and the LEF differs only in its new antenna
lines, so the database is run 016's again. Because the layout did not change,
no clean-clone ``make signoff`` was run for this release. Run 017 is the
latest one (113 minutes from a clean clone of commit 8f4d3db).

Partial metal areas
-------------------

``make views`` now sums each signal pin's net from the routed database: the
pin's shape, the routed segments and the vias' enclosures merged on each
routing layer (``ANTENNAPARTIALMETALAREA``), and the via cuts on each cut
layer (``ANTENNAPARTIALCUTAREA``, since the kit's via layers have a ratio of
their own). The largest is 239.96 um2 of metal on one pin's net::

    PIN chip_i[0]
      DIRECTION INPUT ;
      USE SIGNAL ;
      ANTENNAGATEAREA 0.1807 ;
      ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
      ANTENNAPARTIALMETALAREA 0.6489 LAYER Metal2 ;
      ANTENNAPARTIALMETALAREA 2.6250 LAYER Metal3 ;
      ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
      ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;

The views check requires them on every signal pin and failed on a LEF
without them (``own_checks.rst``). ``[[rebuilt]]`` compares the committed LEF
with the new one and passed in both sign-off runs below.

Sign-off
--------

``signoff run signoff/cck_demod.toml --record -j 8`` at commit 5475e0f, on
the rebuilt database, took 1,428 s and gave **SIGNOFF PASS: 31 passed; not
applicable: frozen, levels, record** (``018-whole-signoff.txt``). The record
was rewritten with the same 21 figures, so ``runs/signoff.csv`` did not
change. The ``drc`` group ran the kit's main deck and its extra rules, the
maximum rule set in six parts side by side, with no marker in any part::

    Number of DRC errors for maximum rule set: 0

The group finished 1,374 s after the run's start, and its decks ran for 21
minutes. The configuration now sets ``extra_rules = true``, so every
whole run keeps the full deck. The whole runs of runs 016 and 017 ran the
extra rules too, with no marker, and in run 017, under the load of ``make
signoff``, the group took 66 minutes.

The ``faults`` group planted ``tests/faults/run_enable_search.patch``, which
ties the run enable of ``metric_unit`` and ``best_select`` high, and the new
``test=run_enable_stages`` failed on it::

    pass run_enable_search: caught by bench:run/test=run_enable_stages: BENCH FAIL
    ... packet 4 symbol 3: dec_data 0xd2, model 0x10

``signoff run signoff/cck_demod.toml --release -j 8`` at commit 9e6925c, whose
sign-off inputs are those of 5475e0f, took 575 s and gave **SIGNOFF PASS: 32
passed; not applicable: frozen, levels**, with ``signoff/pending`` empty, the
lock compared and the record check passing 23 of 23 items
(``018-release-signoff.txt``). As a release of over 10,000 cells it left out
the extra rules, even with ``extra_rules = true``.

The own checks ran on the same database and passed with run 016's figures:

==================  ===========================================================
Check               Run 018
==================  ===========================================================
clock report        slow: clk_core 3,173 registers, 2.309 ns mean, 0.366 ns
                    spread; SRAM clocks 0.752 to 0.753 ns ahead; 1,197 cells
X propagation       RTL and final netlist pass
idle power          11.69% of full load (2.7157 of 23.2317 mW)
scan shift          8 chains of 405 to 406 flops
floorplan, final    every item passes, 0 nets in the notch
density             no figure above a maximum (``doc/interface.rst``)
==================  ===========================================================

Figures
-------

==========================  ==============  ==============
Figure                      Run 016         Run 018
==========================  ==============  ==============
setup, slow corner          +0.1525 ns      +0.1525 ns
hold, every mode, corner    +0.0740 ns      +0.0740 ns
power, workload             29.287 mW       29.287 mW
standard-cell area          502,543 um2     502,543 um2
bench runs                  10              11
fault entries               0               1, caught
==========================  ==============  ==============

Not run
-------

- The kit's density deck, because the block carries no fill and would report
  every minimum. ``make check-density`` measures the block's own coverage
  against the maxima instead.
- A fill of the released block. The LEF's obstructions cover most of Metal1
  to TopMetal1 (the integration notes give each layer's share), so the notes
  ask for fill placed from the block's GDS. ``make fill-trial`` ran the kit's
  filler on a copy of the GDS: at its batch defaults six windows stay below
  the 25% window minimum on Metal2 to Metal4, and at its closest legal metal
  spacing (0.42 um) the two north-east windows still do on Metal2 (21.11%)
  and Metal3 (24.67%). Both runs fail the target, and the miss is listed.
- Gatesim of the new run on its own: it ran inside both sign-off runs
  (``gatesim`` 22 of 22 items), not separately.
