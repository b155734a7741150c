017 Clean rebuild and release run
=================================

Run 017 rebuilds the block from a clean clone and signs off the release on
that database.

Clean rebuild
-------------

A clean clone of commit 8f4d3db, with an empty ``build/``, ran ``make signoff
NUM_CORES=8``: every flow stage, the ECO round, the hand-off views, the whole
sign-off run (``-j 6``) and the own checks. The flow's inputs at 8f4d3db are
those of run 016 (commit 4c02dfb); the commits between them changed
documents, run records and committed views only. The machine ran other work
beside it (the views and the glitch power run below).

========================================  ===========  =========
Step                                      Ended after  Took
========================================  ===========  =========
synthesis to the flow's GDS               45 min       45 min
ECO round and its GDS                     57 min       12 min
hand-off views                            60 min       3 min
whole sign-off run                        93 min       33 min
own checks (clock, X, power, scan)        113 min      20 min
========================================  ===========  =========

Times are the output files' dates against the start; ``/usr/bin/time`` gave
6,785 s for the whole command, which ended with status 0.

- The whole sign-off run gave SIGNOFF PASS, 30 groups passed, with lock,
  frozen, levels and faults not applicable (the clone has no lock folder
  beside it).
- ``record`` passed 23 of 23 items. Against ``runs/signoff.csv``, written by
  run 016's whole run, 16 of the 21 recorded figures are equal and the other
  five differ only by the file's rounding to six digits (die area
  1,716,034.1184 against 1,716,030 um2, for example).
- ``rebuilt`` passed 6 of 6: the LEF, the three Liberty files and the two
  integration SDCs built from the rebuilt database equal the ones committed
  from run 016 byte for byte. At a fixed thread count the flow repeats run
  016 exactly, so run 017's database is run 016's, and every figure from run
  016 in the README and the notes stands for run 017 too.
- Sign-off figures: setup +0.1525 ns (func, slow), hold +0.074 ns (func and
  shift, fast), IR drop 0.150% (1.80 mV), power 29.29 mW, cell area
  502,543 um2, wire 1,467,953 um, 0 router violations, 25,001 logic cells.
- Own checks: clock report PASS (slow clk_core insertion 2.309 ns mean,
  spread 0.366 ns; typ 1.449 and 0.241; fast 0.964 and 0.167; 1,197 clock
  cells, 15 levels), X check PASS on the RTL and the ECO netlist, idle power
  PASS at 11.69% (busy 23.2317 mW, idle 2.7157 mW, clock 9.5421 and 1.5756
  mW), scan shift PASS (8 chains of 405 and 406 flops).

After the clone was made, ``make views`` gained the pins' antenna areas
(commit 7c27ac9). ``make views`` from the main checkout on run 017's
database rebuilt the views, which differ from the committed ones only in the
LEF's 130 antenna lines, and ``make views-commit`` took them in.
``make check-floorplan-final`` on the same database passed 23 of 23 items
(``runs/own_checks.rst``).

Release run
-----------

``signoff run signoff/cck_demod.toml -j 8 --release --out build/signoff/release``
ran on run 017's database from the main checkout at commit 5c65db7, whose
sign-off inputs (RTL, bench, SDC, ``design.json`` and the views) are those of
the release commit. It took 10.5 minutes and gave **SIGNOFF PASS: 31 passed;
not applicable: frozen, levels, faults**, with ``signoff/pending`` empty and
the lock compared. Its printout is ``017-release-signoff.txt``. ``signoff``
refuses ``--record`` together with ``--release`` ("CI and releases compare
figures with the record; write it in a run of your own"), so the record in
``runs/signoff.csv`` is run 016's whole run, and the release run's ``record``
check passed 23 of 23 items against it.

The release run's notes say what sign-off left out or estimated:

- DRC: the kit's extra rules were not run (a release of over 10,000 cells),
  and density was not checked; DRC and LVS treat the SRAMs as the kit's
  black boxes;
- routing: the router's checker skips some LEF58_ENCLOSURE rules, and nets
  with a non-default rule were held to the LEF's spacing;
- crossings: mode shift was only shifted, not searched, and the crossings
  check judges structure only;
- equiv and rtl: compared with scan_en and test_mode at 0, the scan outputs
  not compared; in rtl 20 of 11,291 points rest on 20,000 random cycles
  rather than a proof;
- corners: the RC corners are the nominal extraction rules with capacitance
  scaled by 1.12 and 0.88;
- power: activity comes from a run without cell delays (bounded below);
- ir: static, with ideal supplies at 75 VDD and 83 VSS points;
- constrained: core_rst_n and presetn are timed by set_max_delay alone.

Glitch power on the released netlist
------------------------------------

``scripts/glitch_power.py`` (run 015 gives the method) on sign-off's netlist
and typical extraction of run 017, 312 clk_core cycles from cycle 208 after
``busy_start_ns``. The replay with delays matched the zero-delay run at all
2,244 output samples. The script took 22.5 minutes, most of it the
Verilator build.

Output pin toggles in the window:

==============  ==========  ===========  ======
Cells           Zero delay  With delays  Change
==============  ==========  ===========  ======
combinational   1,418,522   2,106,934    +48.5%
sequential      106,968     105,976      -0.9%
clock gates     8,778       8,778        0
SRAM outputs    11,993      11,912       -0.7%
==============  ==========  ===========  ======

Power at the typical corner, mW (internal, switching, total):

==============  =========================  =========================
Group           Zero delay                 With delays
==============  =========================  =========================
Sequential      9.9676, 1.1948, 11.1647    12.0853, 1.1833, 13.2709
Combinational   1.9622, 4.1241, 6.0897     3.5048, 6.5640, 10.0722
Clock           7.3581, 4.0048, 11.3641    7.3578, 4.0048, 11.3638
SRAMs           14.2788, 0, 14.2790        14.2715, 0, 14.2717
==============  =========================  =========================

Standard cells draw 28.62 mW without delays and 34.71 mW with them in this
window, 21.3% more: combinational power rises 65.4% and the flops' internal
power 21% from the glitches at their inputs. The script's figure
``glitch_cells_increase_pct`` (13.9%) counts only the combinational rise
against the standard cells' total. The idle window was not replayed with
delays; with run enable low the gated logic does not toggle, so its glitches
are expected to be small, but that is not measured.
