021 Release 1.4: the STATUS error flag as a metal-only change
=============================================================

Release 1.3's base layers are taken as made. Release 1.4 adds STATUS bit 4,
ERROR (Interface description, Registers), from the spare cells of cluster 47,
on a copy of release 1.3's final database (run 020), changing only Metal1,
Via1, Metal2, Via2 and Metal3. The plan is the specification's section Status
error flag; it was reviewed twice (design review, E1 to E4 and H1 to H10).
``make metal-eco`` makes the change from committed files in about 10 minutes
on 8 threads: ``flow/metal_eco_plan.tcl`` finds every net by query and makes
the connections, ``flow/metal_eco_route.py`` routes the touched nets in a
scratch copy, ``flow/metal_eco_splice.py`` copies the routes back and mends
the fill, and the flow writes the final report and GDS of variant
``metal_eco``.

Synthesis of the patched RTL (``make metal-eco-synth``) gave 33,850 cells
against release 1.3's 33,733. Its new register ``u_sequencer.error_flag``
and the next state of ``u_apb_regs.response_data[4]`` are the changed cones.
Sign-off's equivalence matched ``spare_47_flop`` to ``error_flag`` and
proved the connected netlist against the patched RTL before any routing
(``--only equiv,rtl`` on the connected database: both PASS), and again on
the routed one.

Routing attempts
----------------

The other nets are held as special wiring in a scratch copy, so that the
router can neither move them nor use their tracks, and every touched net
keeps to Metal1 to Metal3. Four attempts led to the final way:

- Routing from the database itself crashed at the end of detailed routing,
  as the router wrote back pin access points (signal 11 in
  ``dbITerm::setAccessPoint``). The scratch copy is read from the DEF since.
- Routing every touched net anew left two metal spacing violations that the
  router could not mend, both at pin access points of existing nets
  (``net10980`` against ``head[37]``, ``fetch_index[0]`` against
  ``_08743_``), and a full reroute would also have removed the Metal4 wires
  of nets such as ``_23847_``.
- A net that only gains a pin now keeps its wires, and a stub joins the new
  pin. Joined to the net's nearest existing pin, the stubs crowded those pins
  and shorted three other nets. Joined instead to a tap, an I/O pin of the
  stub drawn over the net's own nearest Metal2 or Metal3 wire, they route
  cleanly.
- The first logic used the spare XOR2 on ``error_count[0]``'s D and Q. Its
  output pin lies under a Metal2 wire of ``_23814_``, which has Metal4 wires
  and so cannot be routed anew, and the router left a short there. The
  change now takes the counter's inverted event ``_23847_`` through the
  spare inverter (the plan in the specification), and the XOR2 stays a spare.

The router's last pass left 10 violations, each a stub's tap on its own net's
wire (9 overlaps, which are one net once spliced, and one gap of 0.175 um
between a stub and its net, which the splice closes with a patch). The route
stage fails on any other violation.

Nets and spares
---------------

The 21 nets that the change connects or breaks, from
``build/flow/metal_eco/splice.txt``:

- routed anew: the 8 new nets ``eco_error_event``, ``eco_flag_keep``,
  ``eco_flag_next``, ``eco_flag_clock``, ``eco_status_flag``,
  ``eco_status_select``, ``eco_counter_term_n``, ``eco_counter_term``; the
  counter term ``_24724_`` and the chain link ``survivor_tail[126]``, which
  each lose a pin; the tie net ``spare_47_tie_logic_low``, which keeps the
  XOR2's two inputs;
- stubs: ``_23847_``, ``_23884_``, ``_24461_``,
  ``clknet_2_2_0_u_sequencer.u_unit_gate.gated_clk``, ``fetch_index[0]``,
  ``net11028``, ``net11279``, ``tpl_addr[0]``;
- left without loads or wires: ``spare_47_tie_flop_low`` and
  ``spare_47_tie_gates_low``, whose tie cells stay in place.

===================  =====================  ======================  ==============================================
Spare                Cell                   Place (um, lower left)  Pins
===================  =====================  ======================  ==============================================
``spare_47_flop``    ``sg13g2_sdfrbpq_1``   876.48, 703.08          D ``eco_flag_next``, CLK ``eco_flag_clock``,
                                                                    RESET_B ``net11028``, SCE ``net11279``, SCD
                                                                    ``survivor_tail[126]``, Q ``eco_status_flag``
``spare_47_buf``     ``sg13g2_buf_2``       882.72, 699.30          A the unit clock branch, X ``eco_flag_clock``
``spare_47_inv_a``   ``sg13g2_inv_1``       883.20, 706.86          A ``_23847_``, Y ``eco_error_event``
``spare_47_nand2``   ``sg13g2_nand2_1``     881.28, 706.86          A ``_23884_``, B ``fetch_index[0]``
``spare_47_mux2``    ``sg13g2_mux2_1``      877.92, 699.30          A0 event, A1 keep, S flag, X next
``spare_47_nor2``    ``sg13g2_nor2_1``      879.36, 710.64          A ``tpl_addr[0]``, B ``_24461_``
``spare_47_inv_b``   ``sg13g2_inv_1``       881.76, 710.64          A ``_24724_``
``spare_47_a21oi``   ``sg13g2_a21oi_1``     874.08, 703.08          A1 select, A2 flag, B1 NOT counter term, Y
                                                                    to ``_60012_`` B1
===================  =====================  ======================  ==============================================

New wires: 559.44 um of Metal2 and 744.06 um of Metal3, with 35 Via1 and 78
Via2 cuts. The stub to ``fetch_index[0]`` runs about 240 um south to that
net's nearest wire, and the chain link about 180 um east and back.
``runs/021-eco-wires.png`` shows the cluster with the new Metal2 (red) and
Metal3 (blue) and the fill taken out (orange, teal); ``runs/021-eco-overview.png``
the whole change.

Layers and frozen figures
-------------------------

``make mask-diff`` compares the GDS of both releases layer by layer by XOR:

==================  ================  =======
Layer               XOR area (um2)    Shapes
==================  ================  =======
Metal1              0.055             6
Via1                0.505             14
Metal2              116.222           527
Metal2 fill         212.440           85
Via2                2.960             82
Metal3              151.947           155
Metal3 fill         169.975           77
==================  ================  =======

Every other of the 40 layers is unchanged, Activ to TopMetal1. Metal1
changes only by the Via1 landings on the spare pins. Sign-off's ``frozen``
check against release 1.3's final database passed 16 of 16 items:
base_layers, placement, ports, pins, pin_order, outline and clock_tree with 0
changes (the flag's buffer and flop under ``except``), and 0 changes on
Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2.
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
are 0 and ``nets_rerouted`` is 22 against a goal of at most 42. The fill
lost 85 Metal2 and 77 Metal3 rectangles near the new wires and gained 10 and
11 in the space left.

Sign-off lists the changed layers by leaving them out: ``[frozen]`` names
what must stay as it was, so its ``layers`` key lists the unchanged metal
layers. A first run that listed the changed layers there failed with 11 to
22 changes on each, as it should.

Timing, clock and power
-----------------------

=================================  ==================  ==================
Figure                             Release 1.3 (020)   Release 1.4 (021)
=================================  ==================  ==================
setup, slow corner, max RC         +0.217 ns           +0.217 ns
hold, every mode and corner        +0.094 ns           +0.093 ns
fill bound (``make fill-timing``)  +0.011 / +0.087 ns  +0.011 / +0.085 ns
register spread, slow              0.42 ns             0.420 ns
SRAM lead, slow                    0.689 to 0.793 ns   0.690 to 0.794 ns
``power_mw`` (workload)            24.92 mW            24.93 mW
IR drop                            0.124%              0.124%
=================================  ==================  ==================

The worst paths before and after, and the paths through the new logic, are
in ``runs/021-paths.rst``. The flag's scan link from
``u_survivor_store.g_survivor[1].tail[42]`` became the closest hold path
(+0.093 ns at the fast corner); every other worst path is release 1.3's.
The flag is clocked 2.756 ns after the clock port at the slow corner
(``make check-clock``), within the register spread, and 0.044 ns ahead of
its branch's leaf registers in the in-memory trial (specification, Clock).

Density after the change (``make check-density`` on the ECO's GDS): every
window on Activ and Metal1 to Metal5 between 25% and 75%; the lowest is
Metal2 at 28.69% (release 1.3: 28.71%).

Scan: chain 4 grows from 405 to 406 flops with the flag at position 158,
chains 0 to 4 hold 406 and 5 to 7 hold 405 (3,245 flops), and the shift
simulation passes through every chain (``make eco-checks``).

Sign-off
--------

The whole ``signoff run signoff/cck_demod_eco.toml --record`` with the
kit's extra DRC rules gave SIGNOFF PASS, 32 groups passed
(``runs/021-whole-signoff.txt``): DRC 1,593 s with no marker, LVS 488 s,
the 12 bench runs of the patched testbench on the patched RTL and on the
final netlist (gatesim), coverage 99.33% of lines and 98.53% of branches,
mutants 30 of 30 and 19 of 20, both faults caught (the run-enable fault on
the release 1.4 sources, and the flag's clear planted without
``!packet_end``, which fails ``test=status_flag,seed=10``), the committed
views rebuilt, and the figures recorded in ``runs/signoff.csv``.

Clean clone
-----------

A clean clone of 19f1b5e ran ``make signoff`` with 8 threads in about 190
minutes. It rebuilt release 1.3's final database byte for byte as run 020's
(same MD5) and gave SIGNOFF PASS with ``signoff/cck_demod.toml`` (31 passed,
the record compared). It then made release 1.4 on that database: the plan
matched ``eco/used_spares.tsv``, and the connected, routed and final
databases and the views equal run 021's. It gave SIGNOFF PASS with
``signoff/cck_demod_eco.toml`` (32 passed, DRC 1,531 s, LVS 273 s, the record
compared). Every own check passed on both releases but one: release 1.3's
``make spare-clock-trial`` stopped with "no cluster 0". The trial's default
cluster, 00, went through ``expr``, which reads it as the number 0; the
change that let the trial take a cluster (3edc475) brought the fault in, and
the checks were tried only with a cluster named. Commit 2e82720 sets the
default without ``expr``. Pulled into the same clone and run on its rebuilt
database, the trial gave run 020's figures again (``spare_00_flop`` 0.066 ns
ahead of its leaf), and ``make spare-clock-trial-unit`` passed. Because of
that check, the clean clone's ``make signoff`` ended with an error; it was
not run again from a clean clone after the fix. The release 1.4 part of the
clone also ran ``eco-checks``, ``eco-power`` (idle 10.21%), ``eco-paths``,
``status-flag-mutants`` (10 of 10 killed) and ``mask-diff`` (only Metal1 to
Metal3, Via1 and Via2 changed), all passing.

A second clean clone, of fd9d909, ran ``make signoff`` with 8 threads from
an empty build folder to the end in 173 minutes, with exit status 0
(``021-clean-clone.txt``). Its inputs are 19f1b5e's but for two scripts: the
route stage's check of the router's last violations, restructured in e98638e
so that it can run alone, and the spare-clock trial's fix of 2e82720. It
rebuilt release 1.3's final database with run 020's MD5 and gave SIGNOFF
PASS with ``signoff/cck_demod.toml`` (31 passed, DRC 1,400 s, LVS 400 s, the
committed views rebuilt equal, the record compared). It made release 1.4 on
it with run 021's MD5 for the final database and views equal to
``views/release_1.4``, and gave SIGNOFF PASS with
``signoff/cck_demod_eco.toml`` (32 passed, DRC 1,485 s, LVS 266 s, both
faults caught, the record compared). Every own check passed on both: on
release 1.3 the floorplan (32 passed), clock, X, scan shift, idle power
(10.22%), density, fill-timing (+0.011 ns) and both spare-clock trials
(``spare_00_flop`` 0.066 ns and ``spare_47_flop`` 0.044 ns ahead of their
leaves); on release 1.4 the floorplan (35 passed), scan shift (3,245 logic
flops with ``spare_47_flop``), clock, X, density, fill-timing (+0.011 ns),
``eco-power`` (idle 10.21%, clock 4.7259 mW busy), ``eco-paths``,
``status-flag-mutants`` (10 of 10 killed) and ``mask-diff`` (only Metal1 to
Metal3, Via1 and Via2 changed).

What failed or went unchecked
-----------------------------

- The first clean clone's ``make signoff`` (of 19f1b5e) failed on release
  1.3's spare-clock trial (above); the second, of fd9d909, passed in full.

- The attempts above; none of their databases was signed off.
- The spare-clock trial on the unit gate estimated wires; the routed flop's
  timing is sign-off's.
- The X check's harness has no error event, so it reads STATUS bit 4 only
  at 0; the flag's behaviour rests on the bench.
- After the change, 44 registers near cluster 47 lie over 100 um from an
  unused spare of some kind (worst: NOR2 at 141.9 um), because every gate of
  the cluster but its XOR2 is used. The floorplan check notes it.
- The mask comparison reads the GDS of both releases as built here; release
  1.3's masks as made are taken to equal this rebuild, which the clean-clone
  runs of releases 1.3 and 1.4 reproduce.
