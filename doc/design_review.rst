Design review
=============

The plan was reviewed against the requirements by reading alone, twice
before the RTL and twice more for the spare cells and fill of release 1.3. Each
finding below held for the plan as it then stood, and the specification now
carries the fix. The last column names the testbench run or flow run that
covers it.

First review
------------

====  ==========================================================  ========  ===========================================================  ==========================
#     Failing case                                                Severity  Fix                                                          Covered by
====  ==========================================================  ========  ===========================================================  ==========================
R1    A packet ends, ``run_en`` falls and firmware reads a        high      The clk_core side of every APB crossing is free-running,     bench ``test=apb``,
      counter. The clk_core half of the handshake was gated, so             and the template memory's gate opens for run enable or a     ``test=workload``
      no acknowledge returns and ``apb_ready`` stays low. A                 pending APB read.
      template read also needed the stopped SRAM clock.
R2    Taps 0 to 2 are taken, ``run_en`` falls, a held builder     high      A two-entry tap buffer on the free-running clock with        bench ``test=run_enable``
      keeps ``tap_ready`` high, and tap 3 is overwritten by tap             ``tap_ready`` meaning room, and ``dec_valid`` registered
      4. A held decision repeats ``dec_valid`` every held cycle.            from the decision strobe on enabled edges only.
R3    A header fails its CRC after the taps, no PSDU follows,     high      Abort acts in every state, and a tap transfer in BUILD,      bench ``test=errors``,
      the block waits in RUN, the next taps see ``tap_ready``               READY or RUN ends the packet as an error and starts a new    ``test=abort``
      low, and abort is only sampled at a packet start.                     one.
R4    Tap 0 = (-128, 0), shift 2, chip +1 gives -32 exactly,      medium    Saturate to [-32, 31], store tails unrotated and rotate at   model self-check, bench
      which symmetric clipping made -31, so the energy read 961             the subtraction, y in 7 bits, C in 17, 2Re in 18 and the     ``test=packets`` (12)
      for 1,024. Rotated by 180 degrees, -32 does not fit 6                 metric in 20.
      bits.
R5    The template shift changes from 3 to 5 while ``presetn``    medium    Only request and acknowledge bits are reset, data            bench ``test=resets``,
      asserts as the core samples it, and the core captures 001             registers load on the synchronised request, and defaults     ``test=reset_sweep``
      or 100.                                                               are sent again after a reset.
R6    The header leaves the phase at pi and PSDU symbol 0 is      medium    ``chip_first`` comes with ``chip_phase``, and survivor 0     model self-check, bench
      decoded against 0. The last Barker symbol's tail in                   starts at that phase with the Barker tail built from the     ``test=packets`` (8 to 11)
      symbol 0's window was never subtracted.                               taps.
R7    The taps end 286 cycles before the PSDU, chips fall in      medium    Chips are framed by ``chip_first``, the last tap must lead   bench ``test=packets``,
      BUILD and are dropped, and RUN frames seven chips off.                it by 1,200 enabled cycles, and an early ``chip_first`` is   ``test=errors``
                                                                            a counted error.
R8    At S = 1 the 52% outline has an arm of 688 x 459 um, and    medium    The channel height follows from the outline (at least 60     floorplan check in CI
      four SRAMs with fixed 120 um channels need 497 um.                    um), and the floorplan check fails when the column does
                                                                            not fit.
====  ==========================================================  ========  ===========================================================  ==========================

Second review
-------------

====  ==========================================================  ========  ===========================================================  ==========================
#     Failing case                                                Severity  Fix                                                          Covered by
====  ==========================================================  ========  ===========================================================  ==========================
S1    A timing-locked front end sends about 84 header chips in    high      Chips without ``chip_first`` are ignored outside RUN. An     bench ``test=packets``
      BUILD, and a chip 13 cycles after ``chip_last`` lands in              error counts only for ``chip_first`` outside READY or a
      FLUSH. Both were counted as errors and ended the packet.              framing failure in RUN.
S2    Survivor 0 is best after symbol k with a parent at phase    high      Each survivor keeps its parent's phase P, and phi1 is        model self-check, bench
      0, the sent path runs through survivor 1 with a parent at             decoded against it, so the decision follows the chosen       ``test=workload``
      phase 1, and the next search picks it. Decoding phi1                  path. For symbol 0, P is ``chip_phase``.
      against the previous decision gives the wrong bits.
S3    After an odd number of aborts a reset of one domain         medium    Abort is a four-phase level request that acts on the         bench ``test=resets``,
      clears the toggle on one side only and the other side                 rising edge of the synchronised request, and taps wait       ``test=abort``
      sees a false abort.                                                   until the crossings have settled after a core reset.
S4    An abort written with ``run_en`` low gives a one-cycle      medium    The abort stays pending on the free-running side until the   bench ``test=abort``,
      pulse that the held sequencer never sees, so the packet               sequencer takes it on an enabled edge, and is acknowledged   ``test=apb``
      resumes.                                                              only then.
====  ==========================================================  ========  ===========================================================  ==========================

Spare cells and fill plan review
--------------------------------

The plan for spare cells and the block's own fill was reviewed against its
budgets and limits, the released block's documents and run records, the kit's
fill rules and density deck, and the sign-off rules.

====  ==========================================================  ========  ===========================================================  ==========================
#     Failing case                                                Severity  Fix                                                          Covered by
====  ==========================================================  ========  ===========================================================  ==========================
F1    The filled block's LEF obstructs Metal3 over the whole L,   high      The LEF obstructs the L less an access cut-out around each   views check (fails on an
      and ``run_en``'s 1.0 x 0.3 um Metal3 pin at the west edge             signal pin on its own layer, open to the edge and 2.3 um     obstruction over a
      lies inside it, so the chip's router finds no access                  wide, and the fill keeps out of the same cut-out.            cut-out), run 020
      point on it (DRT-0073).
F2    A spare ``sg13g2_sdfrbpq_1`` with CLK and D tied low and    medium    Spare flops are held in reset with their clock tied low,     X check on the netlist
      RESET_B tied high stays X for the whole four-state run.               and each cluster carries a buffer that takes a spare flop    with spares, floorplan
      Hung later on a leaf net that already drives 8 sinks, it              onto a clock branch above the leaf clusters.                 check (spare ties)
      breaks the kit's fanout limit.
F3    A window passes at 25.0% at a 100 um step, and a chip       medium    Windows are measured at a 25 um step from the block's        ``make check-density``,
      window 50 um away swaps a 50 x 800 um strip whose                     south-west corner, so every chip window lies within          run 020
      coverage differs by over 40 points next to the SRAMs, so              12.5 um of a measured one.
      it can read about 24%.
F4    The kit's technology LEF has no Activ layer, so the         medium    Fill goes into the database on Metal1 to TopMetal1. Activ    density tables of the
      database cannot hold Activ fill, and filler cells occupy              stays as drawn, every Activ window passes, and the global    filled block, run 020
      the rows. The global Activ figure would reach about 33 to             figure is listed with its cause.
      34% against the 35% minimum.
====  ==========================================================  ========  ===========================================================  ==========================

Floorplan review, release 1.3
-----------------------------

The specification's floorplan with its new sections on spare cells, fill and
pin access cut-outs was reviewed against the requirements alone. Where a
finding did not hold for the block as built, the last column says so and
names the figure that shows it.

====  ==========================================================  ========  ===========================================================  ==========================
#     Failing case                                                Severity  Fix                                                          Covered by
====  ==========================================================  ========  ===========================================================  ==========================
G1    Counted over the area where registers can sit, the 88 um    high      The lattice keeps only points with a register in their       floorplan check
      lattice needs 86 to 101 clusters, 3.2% of the synthesised             diamond, so it follows the registers. The spare area is      ``spares/area``, run 020
      standard-cell area at 161.5 um2 a cluster.                            measured against the other standard cells on the final
                                                                            database and fails above 3%.
G2    The lower row's outer tie cell is 10 um from the point, so  medium    The distance of every register to each kind is measured on   floorplan check
      a register at a diamond's vertex has 2 um left for                    the final database, not assumed from the lattice.            ``spares/distance`` on the
      legalization drift.                                                                                                                final database, run 020
G3    A branch net with 8 leaf buffers and the spare buffer       medium    The change takes a branch net with fewer than 8 loads; the   ``make spare-clock-trial``,
      drives 9 loads, over the kit's fanout limit.                          trial finds one for every cluster and hangs one spare flop   run 020
                                                                            from it in memory.
G4    The first Metal2 pass covers 74% of open area, above the    high      Coverage is measured after fill, every window against        ``make check-density``,
      60% global maximum, and the strips reach 70% of narrow                both limits and each layer against its global maximum. The   run 020 (did not occur:
      gaps.                                                                 routed Metal2 leaves little open area.                       highest Metal2 window
                                                                                                                                         given there)
G5    The plan gives no Activ or GatPoly figure, and the chip     high      Activ and GatPoly are measured with the rest; every window   ``make check-density``,
      fills nothing below TopMetal2 inside the block.                       passes, GatPoly meets its global minimum, and the global     run 020
                                                                            Activ figure is listed with its cause (F4).
G6    The windows' anchor, step and denominator are not stated,   medium    The interface description gives them: 800 um windows at a    ``make check-density``
      and a window over the notch can never reach 25%.                      25 um step from the block's south-west corner, over their
                                                                            part inside the L. The chip fills the notch, and sign-off's
                                                                            density rules stay off for the block.
G7    Strips 0.42 um from the Metal2 and Metal3 wires of the      medium    The fill's coupling is bounded by extracting the fill as     ``make fill-timing``,
      search loop add coupling that the timing does not see.                grounded metal, at both corners in both modes.               run 020
G8    The spare flop is not dont_touch, so a pass that removes    medium    No step of the flow removes unloaded cells after the         floorplan check
      unloaded cells could delete it, and its D pin could count             floorplan, and every cluster is checked complete on the      ``spares/clusters``,
      as an unconstrained endpoint.                                         final database. Sign-off's constraint check passes with the  sign-off ``constrained``
                                                                            flop's pins on constants.
G9    Spare names repeat for the two inverters and the three tie  low       Not a fault: the kinds are ``inv_a``, ``inv_b`` and          floorplan check
      cells, and two digits stop at 99 clusters.                            ``tie_flop``, ``tie_gates``, ``tie_logic``, and the index    ``spares/clusters``
                                                                            widens past 99.
====  ==========================================================  ========  ===========================================================  ==========================

Status flag change
------------------

The plan for release 1.4's STATUS error flag was reviewed twice by reading
alone: once against the released block's interface, specification, RTL,
spare cells and sign-off configuration (E1 to E4), and once from the
requirements and the changed plan only (H1 to H10). The last column names
the run or check that covers each finding on the ECO's database (run 021).

====  ==========================================================  ========  ===========================================================  ==========================
#     Failing case                                                Severity  Fix                                                          Covered by
====  ==========================================================  ========  ===========================================================  ==========================
E1    ``chip_first`` in BUILD sets bit 4, and the released        high      The testbench patch in ``eco/`` narrows that check to bits   bench, all twelve runs of
      testbench's next STATUS read stops with "has bits above               31 to 5 and checks bit 4 in every read against an expected   the patched testbench on
      3 set".                                                               flag. The released testbench fails on the patched RTL, as    the patched RTL and the
                                                                            expected, and stays locked.                                  ECO's netlist (gatesim)
E2    Kept under its spare name, the used flop fails the          high      The used spares are listed in ``eco/used_spares.tsv``; the   floorplan, scan, clock and
      floorplan check (inputs tied), the scan trace (a spare on             checks read the list and check a listed spare as logic with  X checks on the ECO's
      a chain) and the clock check; renamed, it counts as                   the listed connections. Without a list they behave as in     database, each failing on
      removed and added.                                                    release 1.3.                                                 a listed spare left tied
E3    The released clock trial hung its flop below the            medium    The flag is clocked below ``u_sequencer.u_unit_gate``; the   ``make spare-clock-trial``
      template builder's tap gate, which misses ``chip_first``              trial was run again on that gate's branches only, and the    with ``TRIAL_GATE``,
      in IDLE and the flush's last edge.                                    reset and scan-enable nets were chosen with fewer than 8     sign-off equiv, bench
                                                                            loads as well.                                               ``test=status_flag``
E4    Swapping the flag's set and clear priority behaves          medium    The sign-off fault clears on the flush's last cycle without  sign-off ``faults``
      exactly like the design, since the clear needs                        ``!packet_end``, with the clear winning, so that
      ``!packet_end`` and every error is a packet end.                      ``chip_first`` in that cycle leaves bit 4 at 0.
H1    The gates clear on ``emit`` AND ``search_cycle[0]`` and     high      Not a fault of the design: ``emit`` comes only in cycles 74  sign-off ``equiv`` and
      let ``keep`` win when the flag is set, where the RTL                  and 75, in 75 only for the last symbol, and never with a     ``rtl`` (proved on the
      clears at cycle 75 of FLUSH and lets the error win. Two               packet error. Sign-off's equivalence proves the netlist      connected netlist before
      next states differ where those rules fail.                            against the patched RTL from matching start states.          routing, and on run 021)
H2    The flag's scan neighbours are clocked below the            medium    Shift-mode hold is timed by sign-off at every corner with    sign-off ``slack``
      survivor store's gate, the flag below the sequencer's; a              routed parasitics, and the scan shift simulation passes      (shift, fast), check-scan
      fast-corner skew could break hold on the new links.                   through chain 4.
H3    New loads on ``fetch_index[0]``, the chain link and the     medium    The run record gives the worst paths of each mode and        run 021 record
      clock branch are not timed.                                           corner before and after, and the new paths' slack.
H4    A long new wire on a spare gate's input can break the       medium    Sign-off's antenna check runs on the ECO's database; a       sign-off ``antenna``
      antenna rule, and no diode can be added.                              violation would need another route.
H5    The claim that only Metal1 to Metal3 change is not          medium    Sign-off's frozen check compares the ECO's database with     sign-off ``frozen``
      measured.                                                             release 1.3's: base layers, placement, ports, pins, pin
                                                                            order, outline, clock tree, and the changed layers.
H6    No test change is planned.                                  medium    The testbench patch ``eco/status_flag_tb.patch`` and the     bench, gatesim
                                                                            run ``test=status_flag`` (E1).
H7    The ``emit`` query could take the inverter's input, the     medium    The plan names the inverter's output. A wrong polarity       sign-off ``equiv``
      inverted enable.                                                      fails the equivalence.
H8    With cluster 47 used, registers near it are farther than    low       The floorplan check measures the distance to unused spares   floorplan check on the
      100 um from an unused spare of each kind.                             only and reports it.                                         ECO's database
H9    The plan counted 8 new nets where there are 9.              low       Recounted when the plan was revised: 8 new nets and 21 in    sign-off ``goals``
                                                                            all, so ``nets_rerouted`` is at most 42.
H10   The plan said all eight chains hold 406.                    low       Chains 0 to 4 hold 406 and 5 to 7 hold 405,                  check-scan
                                                                            3,245 in all.
====  ==========================================================  ========  ===========================================================  ==========================

Release 2.0 plan review
-----------------------

The plan for release 2.0 (release 1.4's flag folded into the RTL, the block
rebuilt on its floorplan with a fresh set of spares, and setup and hold
margin that holds with the block's fill extracted as grounded metal) was
reviewed by reading against the requirements, the released block's
documents, the run records of releases 1.2 to 1.4, both sign-off
configurations, the patches and the flow's SDC, fill and spare scripts (T1
to T5). The changed plan, as it stood after the first layout of release
2.0, was reviewed once more the same way (V1 to V9). The last column names
the run or check that covers each finding (run 022).

====  ==========================================================  ========  ===========================================================  ==========================
#     Failing case                                                Severity  Fix                                                          Covered by
====  ==========================================================  ========  ===========================================================  ==========================
T1    A flag that sets one enabled edge late returns a legal      high      The cycle rules are an own RTL harness bound to              ``make
      value in every STATUS read, since a read crosses to pclk              ``u_sequencer``, reaching the tap-and-abort cycle, with a    check-flag-cycles``,
      and may return the old or the new bit, and sign-off's                 sign-off fault that sets the flag one edge late;             sign-off ``faults``
      bench may not reach inside the design.                                equivalence carries the result to the netlist.               (``status_flag_late``)
T2    Run 020's worst path launches at 2.875 ns and captures at   high      The cause is named as the derate; the path is reported with  ``runs/022-paths.rst``,
      2.606 ns: 2.74 ns of insertion derated late and early,                the clock expanded and the reconvergence credit shown, and   run record 022, Margin
      not skew, so rebalancing the tree finds nothing.                      the margin comes from the builder's data path and the fill.
T3    The fill is made from the routed GDS, so a trial fill at    high      Placement and tree figures only rank ideas; each attempt is  run record 022, Margin
      placement or after the tree has nothing to couple to.                 accepted on its routed, ECO'd and filled database with       (``make fill-timing``
                                                                            ``make fill-timing``.                                        on each)
T4    An RTL change for margin in the builder passes sign-off's   medium    A second configuration compares release 2.0's final layout   ``make
      equivalence, which compares the layout only with the new              with release 1.4's synthesised netlist, and fails on a       release-1.4-equiv``,
      RTL.                                                                  planted one-bit change.                                      ``release-1.4-equiv-
                                                                                                                                         planted``,
                                                                                                                                         ``check-builder-equiv``
T5    The lock held release 1.3's testbench, so the first         medium    The lock holds the released testbench with the flag's        sign-off ``lock`` at
      commit that folds the testbench patch would fail its                  patch; the first commit (d107fc8) folds both patches.        d107fc8, CI
      lock check.
V1    The ``status_flag_late`` fault runs ``make                  high      The Makefile includes ``scripts/flag.mk``.                   sign-off ``faults``, 3 of
      check-flag-cycles``, which only ``scripts/flag.mk``                                                                                3
      defines, and nothing includes it.
V2    The comparison with release 1.4 cannot prove the changed    high      The builder is proved equal to release 1.4's in the RTL      ``make
      sums: they rest on random runs in sign-off's RTL check,               by an own check, and sign-off's RTL check of release 2.0     check-builder-equiv``,
      and a configuration run with ``--only`` is never a                    now proves the sums (2 points on random runs, none of        sign-off ``rtl``,
      release.                                                              them in the builder). The undecided comparison stands in     ``signoff/pending``
                                                                            ``signoff/pending`` as a ``tool:`` row.
V3    The fill's net keep-outs were grown by a further 0.21 um,   medium    ``scripts/fill_nets.py`` writes each keep-out smaller by     ``make check-density``
      so the real spacing exceeded the specification's by that,             half the fill spacing, so that the spacing is the            on run 022
      and Metal2 and Metal3 stood close to their 35% global                 specification's, and the first passes are denser.
      minimum.
V4    The ECO's 0.40 ns setup margin rests on fill costs that     medium    The run record lists the worst paths with and without the    ``runs/022-paths.rst``;
      no record gives, and the new bars of ``make fill-timing``             fill before and after, and the check fails on release        ``make fill-timing`` on
      were not seen failing.                                                1.4's database (+0.011 ns against +0.15).                    release 1.4
V5    The timed power run judges only the idle share, while a     medium    The timed run prints the busy power with delays beside the   ``make timed-power``
      timed busy window read 27% more standard-cell power in                zero-delay figures.
      run 019.
V6    The flag's ten mutants and the clear fault were dropped     medium    The clear fault is back in the configuration; the mutant     sign-off ``faults``;
      without a note.                                                       script's retirement and its reason are in the verification   verification plan
                                                                            plan.
V7    The new own checks are not run by ``make signoff`` and      medium    ``make signoff`` runs ``check-flag-cycles`` and              clean-clone ``make
      some have no bad input.                                               ``check-builder-equiv``; the X check raises an error; the    signoff``
                                                                            bad inputs are in ``tests/cases``.
V8    The clock figures are judged without the fill, which adds   low       The clock power is measured again on the grounded-fill       run record 022, Power
      9% to the clock nets' wire capacitance when grounded.                 extraction as a bound.
V9    The spare clock trial picks the easiest cluster and takes   low       The trial keeps the nearest leaf buffer of each branch and,  ``make spare-clock-
      the last leaf buffer met, not the nearest.                            below a gate whose branches are full, a leaf net. It         trial-unit``
                                                                            reports the flop's arrival against its leaf's registers.
====  ==========================================================  ========  ===========================================================  ==========================
