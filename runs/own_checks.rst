Own sign-off checks
===================

The project's own checks cover what ``signoff`` leaves to the project: an X
check in Icarus, idle power, the clock trees and a scan shift through every
chain. Each is a make target in ``scripts/checks.mk``. A flat timing
cross-check stood beside them until run 009 explained its difference from
sign-off's timing; sign-off judges timing, and the check was withdrawn.
We ran them on the databases that existed on the day they were written (the
flow had reached placement, with chains stitched) and fed each one a bad input
once to see it fail.

Checks
------

=============  ==================================  =======================================================
Target         Script                              Judges
=============  ==================================  =======================================================
check-xprop    ``scripts/check_xprop.sh``          no X or Z on tap_ready, dec_valid, apb_ready,
                                                   apb_slverr after reset, nor on dec_data after the first
                                                   dec_valid, on the RTL and on a given netlist
check-power    ``scripts/idle_power.py``           standard-cell power with run enable low is at most 15%
                                                   of that under the workload
check-clock    ``scripts/clock_report.tcl``        every clock figure is present, and each SRAM clock is
                                                   0.6 to 0.9 ns ahead of the clk_core register mean at the
                                                   slow corner
check-scan     ``scripts/scan_shift.sh``           eight chains from scan_in to scan_out, lengths within
                                                   one flop, every scan flop in a chain, and a random
                                                   pattern leaves each chain after exactly its length
=============  ==================================  =======================================================

The X check resets both domains for exactly 8 pclk cycles, reads CTRL, STATUS
and the template window, sends eight taps, holds run enable low for 40 cycles
during the build with a STATUS read, and then sends a one-symbol packet. The run
is 1,766 clk_core cycles rather than a few hundred, because the build and the
1,200-cycle lead before ``chip_first`` come before any decision, and dec_data
can only be judged after one. Netlists are simulated with a scratch copy of the
kit's cell models in which every flop output has 50 ps of delay, so that a flop
behind a clock gate or buffer does not take data launched on the same edge.

Idle power takes its windows from the workload's ``FIGURE busy_start_ns``,
``busy_end_ns``, ``idle_start_ns`` and ``idle_end_ns`` in a gate-level run
(Verilator, cells from Liberty, own clock-gate models), records a SAIF file
for each window in a run of its own, and reports power with OpenSTA at the
typical corner (1.20 V, 25 C), the corner of sign-off's own power figure.
Macros are left out. The idle window must have run enable low throughout.

The clock report times each corner in its own OpenROAD session. Insertion
delay is the late arrival at the registers' clock pins, with the SDC's
derates, and skew is the spread of those arrivals. Utilization counts
standard cells (no fill or decap) and macros over the area of the L core
polygon.

Results
-------

===========  =============================================  ==========================================================  ====
Check        Input                                          Printed                                                     Exit
===========  =============================================  ==========================================================  ====
check-xprop  RTL as first read                              XPROP PASS, 1 decision, dec_data 10010100                   0
check-xprop  RTL after the change to correlator_array       iverilog could not compile rtl, "sorry: Subroutine ports    1
                                                            with unpacked dimensions are not yet supported"
                                                            (correlator_array.sv line 131, function half_row)
check-xprop  1_2_yosys.v                                    dec_data is xxxxxxxx from the first decision on,            1
                                                            62 unknown samples
check-xprop  netlist written from 3_place.odb               the same, 62 unknown samples                                1
floorplan    3_place.odb with M2 turned to MX               5 failures: orientation, back-to-back, channel B 52.82 um,  1
check        (``scripts/check_floorplan.py``)               18 west pins off their band, check_placement DPL-0033
check-xprop  RTL at a0d465d (packed half-row operands)      XPROP PASS, 1 decision                                      0
check-xprop  1_2_yosys.v at a0d465d (builder energy reset)  XPROP PASS, 1 decision, dec_data 10010100                   0
check-scan   3_place.odb at 4f0caf6 (scan_out gated)        8 chains of 403 and 404 flops, one lockup latch, PASS       0
check-clock  4_cts.odb at 4f0caf6                           SRAM clocks 0.054 to 0.066 ns ahead at slow, FAIL           1
check-power  netlist from 3_place.odb, ideal clocks,        busy 12.4013 mW, idle 1.0463 mW, ratio 8.44%, PASS          0
             no parasitics
check-clock  default (4_cts.odb)                            4_cts.odb is missing; the clock tree is not built yet       1
check-scan   3_place.odb                                    8 chains of 401 to 402 flops, one lockup latch, PASS        0
flat-timing  default (6_final.v)                            6_final.v is missing; the design is not routed yet          1
check-clock  eco 6_final.odb, sign-off SPEF (run 007 base)  SRAM clocks 1.13 to 1.14 ns ahead at slow, FAIL             1
check-clock  eco 6_final.odb, sign-off SPEF (run 008)       SRAM clocks 0.721 to 0.733 ns ahead at slow, PASS           0
check-scan   sign-off final.v (run 008)                     8 chains of 405 to 406 flops, one lockup latch, PASS        0
check-xprop  RTL and eco 6_final.v (run 008)                XPROP PASS on both                                          0
flat-timing  sign-off final.v and SPEF (run 008)            func slow WNS -0.1978, shift fast hold -0.0254, FAIL        1
check-power  sign-off final.v, tree, typ SPEF (run 008)     busy 30.1983 mW, idle 4.7369 mW, ratio 15.69%, FAIL         1
===========  =============================================  ==========================================================  ====

The first netlist failures came from the builder's energy register, which
had no reset: its next state after synthesis is ``NOR(e, NOR(e, 0))``, which
is 0 in hardware but unknown in a four-state simulation, and the unknown
reached the SRAM words and the decisions. The register now has a reset. The
Icarus failure on the RTL came from an unpacked array as a function argument
in the half-row sums, now a packed vector.

Idle power in detail, from the workload's windows of 9,622 to 214,266 ns
(29,263 clk_core cycles, run enable high throughout) and 215,063 to
231,953 ns (2,416 cycles, run enable low throughout), with all 105,477 pins
annotated:

======  ===============  ==================  ==========  ===================
Window  Sequential (mW)  Combinational (mW)  Clock (mW)  Standard cells (mW)
======  ===============  ==================  ==========  ===================
busy    8.3937           3.3268              0.6809      12.4013
idle    0.9819           0.0447              0.0197      1.0463
======  ===============  ==================  ==========  ===================

The testbench requires scan_out to be low in function, as the interface
description says, but the stitched netlist drives each scan output from the
last flop of its chain. The first run on the placed netlist stopped with
``BENCH FAIL t=867.3ns scan_out is 08 in function``. The power bench now holds
the testbench's view of scan_out low, and the pins still toggle for power.

The placed netlist has no clock tree and no parasitics, so these are
estimates. The clock tree, which runs in the idle window as far as the unit
gates, will raise both figures, the idle one relatively more.

The X failure on the netlists is a four-state pessimism, not an unknown that
silicon would show. The template builder's ``energy`` register has no reset,
and after synthesis the next state of bit 13 on the packet's first sample is
``NOR(e, NOR(e, 0))``, which is 0 for either value of the old bit ``e`` but X
in simulation::

  _01555_ = x <- sg13g2_nor2_2 _59801_ A=x B=x
    _24493_ = x <- sg13g2_a21oi_2 _59798_ A1=1 A2=0 B1=x
      _23395_ = x <- sg13g2_nand2_1 _58532_ A=1 B=x
        u_template_builder.energy[13] = ? <- sg13g2_dfrbpq_1 ...
    _24495_ = x <- sg13g2_nor2_2 _59800_ A=x B=0

The X then reaches the head energy in SRAM M2, every metric and the decision.
The check stays failing on netlists until this is settled.

Bad inputs
----------

===========  ==================================================  =============================================================  ====
Check        Bad input                                           Printed                                                        Exit
===========  ==================================================  =============================================================  ====
check-xprop  RTL with the reset of the tap buffer count removed  XPROP FAIL t=349.7ns tap_ready is x, 3,180 unknown samples,     1
                                                                 no decision
check-power  idle window set to the busy window                  run_en is high for 204672.5 ns of the idle window              1
check-clock  3_place.odb, no clock tree                          SRAM clocks about 6.6 ns ahead at the slow corner, outside     1
                                                                 the plan of 0.6 to 0.9 ns
check-clock  1_synth.odb, no floorplan                           slow: figure utilization_pct is missing                        1
check-scan   1_2_yosys.v, no chains                              no chain found in .../1_2_yosys.v                              1
check-scan   placed netlist with one SCD tied low (chain cut)    after u_template_memory.write_word[45] the scan path reaches   1
                                                                 nothing, 1 scan flop in no chain
check-scan   placed netlist with one SCE tied low                SCAN FAIL chain 0: the pattern never leaves intact             1
flat-timing  placed netlist, SPEF cut short                      Error: 1670 truncated.spef line 85341, syntax error            1
flat-timing  placed netlist with estimated SPEF, no clock tree   table of four runs, WNS -9.8094 ns (func, slow), FAIL          1
===========  ==================================================  =============================================================  ====

Routed block
------------

From run 008 on, the checks read sign-off's own netlist and extraction of
the ECO round's database. In run 008 idle power was over its limit (15.69%,
3.56 of the 4.74 mW with run enable low in the clock tree), because the unit
clock gates stood at their units and every buffer above them kept switching.
With the tree of runs 011 to 016 the gates stand at the root.

===========  ==========================================  ===============================================================  ====
Check        Input (run 016, commit 4c02dfb)             Printed                                                          Exit
===========  ==========================================  ===============================================================  ====
check-power  sign-off final.v, tree, typ SPEF            busy 23.2317 mW, idle 2.7157 mW, ratio 11.69%, PASS              0
check-clock  eco 6_final.odb, sign-off SPEF              clk_core spread 0.366 ns slow, SRAM clocks 0.752 to 0.753 ns     0
                                                         ahead at slow, PASS
check-scan   sign-off final.v                            8 chains of 405 to 406 flops, one lockup latch, PASS             0
check-xprop  RTL and eco 6_final.v                       XPROP PASS on both, 1 decision, dec_data 10010100                0
===========  ==========================================  ===============================================================  ====

Idle power of run 016 by group (mW, typical corner):

======  ==========  =============  ======  ===============
Window  Sequential  Combinational  Clock   Standard cells
======  ==========  =============  ======  ===============
busy    9.0561      4.6336         9.5421  23.2317
idle    0.9834      0.1567         1.5756  2.7157
======  ==========  =============  ======  ===============

Bad inputs on the routed block
------------------------------

We fed each check its good input and then a bad one made from run 011: the
ECO round's database, and sign-off's netlist and extraction of it. Each bad
input is a copy with one edit. The checks ran from a clean checkout of
e3d2033, pointed at these files by their options, and the floorplan check
with ``--chains --logs`` as in ``make ci-layout``.

===============  ==================================================  ==============================================================  ====
Check            Input                                               Printed                                                         Exit
===============  ==================================================  ==============================================================  ====
check-xprop      eco 6_final.v                                       XPROP PASS, 1 decision, dec_data 10010100                       0
check-xprop      eco 6_final.v with RESET_B of u_apb_regs.apb_ready  XPROP FAIL t=253.7ns apb_ready is x, no APB read ends,          1
                 tied high                                           1,392 unknown samples
check-power      sign-off final.v, tree, typ SPEF                    busy 23.8091 mW, idle 2.7992 mW, ratio 11.76%, PASS             0
check-power      the same, idle window 100,000 to 116,890 ns         run_en is high for 16890.0 ns of the idle window                1
                 (inside the busy window)
check-power      final.v with GATE of the eight run-enabled unit     idle 5.7553 mW (clock 3.7999 mW), ratio 24.17%, FAIL            1
                 clock gates tied high
check-clock      eco 6_final.odb, sign-off SPEF                      SRAM clocks 0.793 to 0.801 ns ahead at slow, PASS               0
check-clock      copy with sram_clock_B_dly1 removed and             M2 and M3 1.022 ns ahead at slow, FAIL                          1
                 sram_clock_B_drv on its input
check-clock      copy with A_CLK of M3 moved onto                    M3 0.034 ns ahead at slow, FAIL                                 1
                 clknet_5_13__leaf_clock_free
check-scan       sign-off final.v                                    8 chains of 405 and 406 flops, one lockup latch, PASS           0
check-scan       final.v with SCD of                                 chain 3: after ...product_re_carry[6] the scan path reaches     1
                 u_chip_window.g_survivor[1].g_chip[6].y_im[0] tied  nothing, 205 scan flops in no chain
                 low
check-scan       final.v with SCE of the same flop tied low          SCAN FAIL chain 3: the pattern never leaves intact              1
check-floorplan  eco 6_final.odb                                     openroad could not read 6_final.odb, invalid command name       1
                                                                     "..._p_std__optionalT_odb__Rect_t"
check-floorplan  copy with dec_valid moved to the north edge         the same                                                        1
check-floorplan  eco 6_final.odb with its signal wires removed       28 passed, 0 failed                                             0
check-floorplan  the same with dec_valid moved to the north edge     pins/sides: 1 pins off their side ['dec_valid'], 27 passed,     1
                                                                     1 failed
===============  ==================================================  ==============================================================  ====

Every check failed on its bad input and named the fault, except the
floorplan check, which cannot read a routed database at all. Its dump asks
each net's wire for a bounding box, which this OpenROAD returns as
``std::optional<Rect>``, and the Tcl binding cannot use that. The check then
stops on the good database as on the bad one and names the reader, not the
fault. Placed databases have no wires, so this never showed before. We
judged the floorplan on copies with the signal wires removed, where
``notch/wires`` finds nothing by construction. The check also reads
``2_1_floorplan.odb`` from the database's folder, which the ECO folder does
not have, so each copy sat beside a link to the flow's own.

The clock report reads sign-off's extraction for any database named
``6_final.odb`` and does not check that the two belong together. The two bad
copies were timed with the extraction of the unchanged block, and OpenSTA
warned about the removed stage and the moved pin (STA-1648, STA-1650 and
STA-1651) while the report went on. Both still failed, because the fault was
in the cells, but an extraction left from an older sign-off run would be
read without notice. Both the clock report and the idle power check now fail
on those warnings (next section).

Bad inputs on the routed block of run 017
-----------------------------------------

The floorplan check now reads a routed database: it takes the signal wires
from a DEF that its OpenROAD session writes of the database, instead of the
wire bounding box that the Tcl binding cannot use, and it takes the
floorplan's database by ``--floorplan-odb``. The clock report and the idle
power check now fail on any warning of the SPEF reader, which names each
instance, pin or net of the parasitics that the database does not have. The
views check now asks every input pin that a cell reads for a gate area and
every output pin for a diffusion area. Each was fed run 017's ECO database
(``make check-floorplan-final``, the views of ``make views``, sign-off's
netlist and extraction) and then a copy with one edit, from commit 0f1f12a
and the commit after it. The idle power check's bad input was fed to its
power step alone, with the activity of the idle window that ``make signoff``
had recorded.

===============  ==================================================  ==============================================================  ====
Check            Input                                               Printed                                                         Exit
===============  ==================================================  ==============================================================  ====
check-floorplan  eco 6_final.odb (``make check-floorplan-final``)    23 passed, 0 failed; notch/wires: 0 nets in the notch,          0
                                                                     724,377 wire shapes read, of the supply nets and of 33,382
                                                                     routed signal nets
check-floorplan  copy with the wire of ``dec_data[0]`` replaced by   notch/wires: 1 nets in the notch ['dec_data[0]'], 22 passed,    1
                 a Metal2 segment from (100, 100) to (200, 100) um   1 failed
check_views      ``make views`` of eco 6_final.odb                   cck_demod.lef: 148 signal pins ... each with its antenna area   0
                                                                     (gate area up to 1.4508 um2) but 29 inputs that no cell reads;
                                                                     PASS
check_views      the same views, ``ANTENNAGATEAREA`` of              FAIL cck_demod.lef: 1 input pins without ANTENNAGATEAREA:       1
                 ``chip_i[0]`` removed                               chip_i[0]
check_views      the same views with the LEF of run 016, which has   FAIL cck_demod.lef: 67 input pins without ANTENNAGATEAREA ...;  1
                 no antenna areas                                    52 output pins without ANTENNADIFFAREA ...
check-clock      copy with ``clkbuf_4_13__f_u_template_builder.``    FAIL: slow: the parasitics do not match the database, 36        1
                 ``tail_clk`` removed and its loads on its input,    reader warnings, first: [WARNING STA-1650] ... net
                 sign-off's SPEF of the unchanged block              clknet_4_13__leaf_u_template_builder.tail_clk not found
check-power      the idle window's SAIF on sign-off's netlist with   standard cells 2.7157 mW                                        0
                 sign-off's typical SPEF (``cell_power`` of
                 ``scripts/idle_power.py``)
check-power      the same with the flow's SPEF of the block before   the parasitics do not match the netlist, 506 reader warnings,   1
                 the ECO round                                       first: Warning 1651: ... clock_delay_41_cell not connected to
                                                                     net clock_regs_1
===============  ==================================================  ==============================================================  ====

The floorplan check in ``make ci-layout`` (``--logs``) failed on a clean
clone of commit 4132c90: its ``flow/constraints`` item took the timer's 144
STA-1111 warnings in the placement log for constraint errors. They are not:
since commit fd7e604 the repair sessions read the platform's Liberty
revision as corner views over the kit's (``flow/signoff_timing.tcl``), and
the timer warns that six arcs, which the two revisions split differently
(a21o B1, mux2 S, mux4 S0 and S1), keep the kit's tables. The item now leaves
STA-1111 lines to a new item, ``flow/liberty_arcs``, which allows them only on
those six arcs:

================  ==================================================  ==============================================================  ====
Check             Input                                               Printed                                                         Exit
================  ==================================================  ==============================================================  ====
check-floorplan   CI's placed database and logs                       flow/constraints: 0 lines; flow/liberty_arcs: STA-1111 only on  0
``--logs``                                                            the arcs that flow/signoff_timing.tcl names (6 seen); 29
                                                                      passed, 0 failed
check-floorplan   the same logs with an STA-1111 line for             flow/liberty_arcs: ... 1 other lines ['3_5_place_dp.log:        1
``--logs``        sg13g2_nand2_1 B -> Y added                         [WARNING STA-1111] cell ... sg13g2_nand2_1 B -> Y ...'],
                                                                      28 passed, 1 failed
================  ==================================================  ==============================================================  ====

Run 018 added partial metal and cut areas to the LEF pins and their check
to the views check, and new scripts: the density measurement with its
minima option, the trial fill and the worst-path table. Each was fed a bad input once:

================  ==================================================  ==============================================================  ====
Check             Input                                               Printed                                                         Exit
================  ==================================================  ==============================================================  ====
views check,      a LEF of run 018's routed database (before the      148 pins with metal area below the pin's own shape; 148 pins    1
LEF item          ECO round) with every ANTENNAPARTIAL line removed   with no ANTENNAPARTIALMETALAREA
views check,      the same LEF with only the cut areas removed        119 pins with metal on several layers but no                    1
LEF item                                                              ANTENNAPARTIALCUTAREA
views check,      the same LEF with each metal area moved to a via    read back with 53 warnings or errors, first: [WARNING           1
LEF item          layer's name                                        ODB-0195] Invalid layer name Via5 in antenna info
check-density     run 018's GDS with a solid 780 x 780 um Metal3 box  Metal3 window 800.00,0.00 95.47 ... MFil.k 75.00 OVER;          1
                  added at (810, 10)                                  density: FAIL
check-density     no GDS (before the ECO round had written it)        density: error: ... 6_final.gds is missing                      2
worst_paths.py    the slack reports of run 018 before the ECO round   worst_paths: FAIL .../shift/fast_1p32V_m40C/hold.rpt is         1
                  with one hold report removed                        missing
worst_paths.py    the same report replaced by a line of text          worst_paths: FAIL .../hold.rpt: no paths                        1
density.py        run 018's unfilled GDS with ``--minima``            BELOW lines for every minimum not met; density: FAIL            1
``--minima``
fill-trial        a 20 um cell drawn solid on every layer the filler  fill-trial: error: the filler added no shapes on Activ, ...     2
                  fills
fill-trial        run 018's GDS with ``--distance 0.3``               fill-trial: error: a distance of 0.3 um is below the kit's      2
                                                                      0.42 um (Mnfil.b)
================  ==================================================  ==============================================================  ====

The views check's bad inputs ran in a folder that held only the LEF, so it
also reported the other views as missing and, with no netlist to read, the 29
unread inputs as lacking a gate area. On run 018's own views and database
every check passed (``make views``, then the own checks that ``make signoff``
runs: clock report, X, idle power, scan and the final floorplan check,
with the figures of run 016, and ``make check-density``).

Run 019 added the clock power table (``make clock-power``), the views
check's comparison of the LEF's pins with release 1.1's
(``tests/cases/release_1.1_pins.lef``) and the idle window of ``make
glitch-power``. Each was fed a bad input once, and every own check ran on run
019's database (commit 5d5dfd8, sign-off's netlist and extraction):

================  ==================================================  ==============================================================  ====
Check             Input                                               Printed                                                         Exit
================  ==================================================  ==============================================================  ====
clock-power       run 016's database, typ SPEF and the power          busy 1,523 clock cells 9.5425 mW, idle 1.5756 mW; each equal    0
                  check's window SAIF files                           to report_power's Clock group
clock-power       the same with no SAIF folder                        clock_power: FAIL: /nonexistent/busy.window.saif is missing     1
views check,      run 019's views against release 1.1's pins          cck_demod.lef pins: 150 pins as in                              0
pins item                                                             tests/cases/release_1.1_pins.lef
views check,      the same with ``apb_addr[0]`` moved 0.48 um in the  FAIL cck_demod.lef pins: 1 pins differ from                     1
pins item         reference                                           /tmp/bad_pins.lef, first ['apb_addr[0]']
glitch-power      run 016's netlist, the whole idle window            the replay's decisions leave the zero-delay run's from          1
                  (2,414 cycles)                                      160,901,002 ps (43 samples), so the figures above are an
                                                                      estimate
check-power       run 019                                             busy 18.4274 mW, idle 1.8862 mW, ratio 10.24%, PASS             0
clock-power       run 019                                             busy 4.7422 mW, idle 0.7316 mW, 1,215 clock cells               0
check-clock       run 019                                             clk_core spread 0.373 ns slow, SRAM clocks 0.681 to 0.683 ns    0
                                                                      ahead at slow, PASS
check-scan        run 019                                             8 chains of 405 to 406 flops, PASS                              0
check-xprop       RTL and run 019's eco 6_final.v                     XPROP PASS on both                                              0
check-floorplan   run 019's eco 6_final.odb                           23 passed, 0 failed                                             0
check-density     run 019's GDS                                       density: PASS                                                   0
================  ==================================================  ==============================================================  ====

The idle window's timed replay fails on every netlist tried, so far as a
measurement can: it drives the workload's recorded inputs open loop for
232 us, and with cell delays the APB handshake resolves its clock crossing
one pclk cycle away from the zero-delay run from 89.9 us on. A control
write then lands a cycle apart, and from 160.9 us 43 decision samples
differ. Its idle figures are printed as an estimate and listed as a miss.

Run 020 (release 1.3) added the spare cells and the fill, with their
checks: the floorplan check's spares items, the scan and X checks' spare
flops, the clock check's unclocked-register item, the fill script's own rule
check, the density check's minima at a 25 um step, the views check's
cut-out and full-obstruction items, ``make fill-timing`` and ``make
spare-clock-trial``. Each was fed a bad input once; the runs on run 019's
data were made while the checks were written, those marked 020 on run 020's
final database (flow inputs of commit 219112a, sign-off's netlist and
extraction):

================  ==================================================  ==============================================================  ====
Check             Input                                               Printed                                                         Exit
================  ==================================================  ==============================================================  ====
fill.py           run 020's ECO GDS and keep-outs with 13 planted     fill: FAIL, 13 rule problems, no output written (grid,          1
                  rectangles (``tests/cases/fill_planted.txt``)       MnFil.a1, a2, b, c, TM1Fil.b, c, outside the L, on an SRAM,
                                                                      in a logic cell)
fill.py           ``tests/cases/fill_keepouts_unknown_layer.txt``     unknown layer Metal9 for a pin                                  2
check-density     run 020's GDS before fill                           Metal1 M1.j: global 26.63% is below 35.00% and no cause is      1
                                                                      accepted; Metal2 to Metal5 windows below 25%
check-density     ``tests/cases/density_over_maximum.py`` (Metal1 at  M1.k: global 80.05% is above 60.00%; MFil.k: 408 of 408         1
                  80% of the L), run 019                              windows above 75.00%
views check       run 020's views with an obstruction over            FAIL cck_demod.lef: Metal3 obstructions over the pin or         2
                  ``run_en``'s cut-out                                access cut-out of run_en
                  (``tests/cases/lef_cutout_obstructed.py``)
views check       release 1.2's LEF                                   72 Metal2 and 47 Metal3 pins obstructed, supply pins covered,   2
                                                                      six layers open
fill-timing       run 019's database, which holds no fill             fill_timing: FAIL: the database holds no fill                   1
spare-clock-      run 019's database, which holds no spares           spare_clock_trial: FAIL: no spare cluster found                 1
trial
floorplan check   run 019's database (no spares)                      FAIL spares/clusters: no spare cluster in the database          1
floorplan, scan,  run 020's placement, each fault planted in a copy   spare flop on chain 7 (floorplan and scan), RESET_B tied high   1
X and clock       (``tests/cases/spares_cases.sh``): a spare flop on  (floorplan and X: spare_00_flop.Q is x), every kind beyond
checks            a chain, its RESET_B tied high, cluster 11          160 um of some register, a tie net of 9 loads, 1 logic
                  removed, a tie net of 9 loads, a register           register without a clock; every case caught in 54 s
                  unclocked
check-floorplan   run 020, final database                             32 passed, 0 failed; worst spare distance 99.0 um (a21oi),      0
                                                                      spares 2.75%
check-density     run 020, final GDS                                  density: PASS, lowest window 28.71% (Metal2)                    0
views check       run 020's views                                     PASS, 148 cut-outs none touched, Metal1 to TopMetal1            0
                                                                      obstructed over the L
fill-timing       run 020                                             worst slack with grounded fill +0.011 ns, PASS                  0
spare-clock-      run 020                                             82 clusters, a branch net with room within 139.6 um of each;    0
trial                                                                 spare_00_flop clocked 0.066 ns ahead of its leaf
check-clock       run 020                                             clk_core spread 0.420 ns slow, SRAM clocks 0.689 to 0.793 ns    0
                                                                      ahead at slow, 82 spare flops unclocked, PASS
check-xprop       RTL and run 020's final netlist                     XPROP PASS on both, 82 spare flops at 0                         0
check-power       run 020                                             busy 18.3889 mW, idle 1.8789 mW, ratio 10.22%, PASS             0
clock-power       run 020                                             busy 4.7182 mW, idle 0.7222 mW, 1,216 clock cells               0
check-scan        run 020                                             8 chains of 405 to 406 flops, 3244 logic flops, 82 spare        0
                                                                      flops on no chain, PASS
fill-trial        run 020's final GDS                                 the kit's filler added 0 shapes on Metal3, 1 on Metal2,         0
                                                                      density: PASS
================  ==================================================  ==============================================================  ====

Run 021 (release 1.4) added the list of used spares to the floorplan, scan,
clock and X checks (``eco/used_spares.tsv``; without it they print what they
printed for release 1.3, compared line by line on run 020's data), the
metal-only change's own checks (the plan's comparison of its connections
with the list, the route stage's check of the router's last violations, the
mask comparison, the flag's mutants) and the ECO targets of the power and
path reports. Each was fed a bad input once:

================  ==================================================  ==============================================================  ====
Check             Input                                               Printed                                                         Exit
================  ==================================================  ==============================================================  ====
floorplan, scan,  the list on release 1.3's final database, where     floorplan ``FAIL spares/used``, 26 faults, first                1
clock and X       cluster 47 is still tied                            ``spare_47_a21oi/A1 is tied by spare_47_tie_logic``; scan,
checks            (``tests/cases/used_spares_cases.sh``)              clock and X: "does not make the connections of
                                                                      eco/used_spares.tsv, 26 faults"
floorplan, scan,  ``tests/cases/used_spares_wrong_net.tsv`` on run    ``spare_47_nor2/A is on tpl_addr[0], listed on tpl_addr[1]``    1
clock and X       021's database                                      in each check
checks
metal_eco_plan    the list of the first plan against the revised      ``metal_eco: FAIL: the connections differ from                  1
                  plan's connections                                  eco/used_spares.tsv``, each differing pin printed
metal_eco_route   the router's report of the third routing attempt    ``router violation Short between net:_23814_                    1
                  (run record 021), with its stubs                    net:eco_error_event``
mask-diff         release 1.3's GDS against itself                    ``mask_diff: FAIL: the layouts are identical``                  1
mask-diff         run 021's GDS with a Metal4 box added               ``layers outside Metal1 Via1 Metal2 Via2 Metal3 changed:        1
                  (``tests/cases/mask_diff_cases.sh``)                Metal4 (50/0)``
status-flag-      ``tests/cases/status_flag_mutants_bad/`` (a         "1 mutants survived"                                            2
mutants           comment-only patch)
check-floorplan   run 021, with the list                              35 passed, 0 failed; ``spares/used`` 26 pins of 8 cells,        0
                                                                      ``spares/idle_ties`` two in cluster 47, the flag on chain 4
                                                                      at 158 of 406; 44 registers over 100 um from an unused spare
                                                                      (noted)
check-scan        run 021, with the list                              8 chains of 405 to 406 flops, 3245 logic flops with the         0
                                                                      listed spare_47_flop, 81 spare flops on no chain, PASS
check-clock       run 021, with the list                              clk_core spread 0.420 ns slow, the flag at 2.756 ns, SRAM       0
                                                                      clocks 0.690 to 0.794 ns ahead at slow, 81 spare flops
                                                                      unclocked
check-xprop       RTL and run 021's final netlist, with the list      XPROP PASS on both, 81 spare flops at 0, the flag 0 after       0
                                                                      reset and never unknown, STATUS known in 3 reads
check-density     run 021's GDS                                       density: PASS, lowest window 28.69% (Metal2)                    0
fill-timing       run 021                                             worst slack with grounded fill +0.011 ns, PASS                  0
eco-power         run 021                                             busy 18.4059 mW, idle 1.8796 mW, ratio 10.21%, PASS; clock      0
                                                                      4.7259 mW busy
eco-paths         run 021                                             every path of the change positive, closest setup 2.516 ns,      0
                                                                      closest hold 0.093 ns (``runs/021-paths.rst``)
status-flag-      release 1.4's RTL and testbench                     10 of 10 mutants killed, each in ``test=status_flag``           0
mutants
mask-diff         runs 020 and 021                                    only Metal1, Metal2, Metal3, Via1, Via2 changed                 0
spare-clock-      release 1.3's database, the sequencer's unit gate,  4 branch nets, all under 8 loads; ``clknet_2_2_0_`` at          0
trial-unit        cluster 47                                          64.3 um, the flop 0.044 ns ahead of its leaf
spare-clock-      release 1.3's database in the clean clone of        ``spare_clock_trial: FAIL: no cluster 0``: a fault of the       1
trial             19f1b5e, no cluster named                           check, whose default 00 ``expr`` read as 0; fixed in 2e82720,
                                                                      after which it gives run 020's figures
spare-clock-      release 1.3's database in the clean clone of        ``spare_00_buf`` on ``clknet_4_0__leaf_u_template_builder``     0
trial             fd9d909, no cluster named                           ``.tap_clk`` at 102.1 um, the flop 0.066 ns ahead of its leaf
                                                                      (``runs/021-clean-clone.txt``)
================  ==================================================  ==============================================================  ====

What was not run
----------------

- The bad inputs of the first table were fed at placement, those of the
  second on run 011's routed block. Run 016 differs from run 011 in its tree
  and ECO, not in the checks. On run 017 (run 016 rebuilt) only the checks
  that changed were fed bad inputs again: the floorplan check, the views
  check, the clock report and the idle power check's parasitics; the X,
  power and scan checks' faults of the second table were not repeated.
- The floorplan check's ``notch/wires`` item reads each routed segment by its
  centre line, so a wire whose centre lies on the notch's edge and whose
  half-width lies inside it is not found.
- Idle power leaves the SRAMs out, and its activity comes from a run
  without cell delays, so glitches are not counted. One busy window timed
  from the final netlist's delays bounds them (runs 015 and 017, ``make
  glitch-power``).

