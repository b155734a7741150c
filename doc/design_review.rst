Design review
=============

The plan was reviewed twice against the requirements by reading alone. Each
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
