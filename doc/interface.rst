CCK demodulator interface
=========================

This note gives what is seen at the ports and registers of ``cck_demod``:
every port, every register, each reset, and the outcome wherever two requests
can meet on one address or resource. Cycle counts are clk_core edges unless
marked pclk.

Ports
-----

=================  =====  ===========  ========  ==========================================
Port               Dir    Width        Clock     Meaning
=================  =====  ===========  ========  ==========================================
``clk_core``       in     1                      143 MHz core clock
``core_rst_n``     in     1            async     core reset, low, asynchronous assert
``chip_i``         in     6            clk_core  chip, in-phase, signed
``chip_q``         in     6            clk_core  chip, quadrature, signed
``chip_valid``     in     1            clk_core  a chip is present
``chip_first``     in     1            clk_core  chip 0 of PSDU symbol 0
``chip_phase``     in     2            clk_core  header's last symbol phase, with chip_first
``chip_last``      in     1            clk_core  last chip of the packet
``tap_i``          in     8            clk_core  channel tap, in-phase, signed
``tap_q``          in     8            clk_core  channel tap, quadrature, signed
``tap_valid``      in     1            clk_core  a tap is offered
``tap_ready``      out    1            clk_core  the tap buffer has room
``run_en``         in     1            clk_core  run enable
``dec_data``       out    8            clk_core  decided bits, bit 0 first in time
``dec_valid``      out    1            clk_core  one-cycle pulse per decision
``pclk``           in     1                      40 MHz APB clock, asynchronous
``presetn``        in     1            async     APB reset, low, asynchronous assert
``apb_addr``       in     12           pclk      byte address
``apb_sel``        in     1            pclk      select
``apb_enable``     in     1            pclk      access phase
``apb_write``      in     1            pclk      write
``apb_wdata``      in     32           pclk      write data
``apb_rdata``      out    32           pclk      read data
``apb_ready``      out    1            pclk      transfer ends
``apb_slverr``     out    1            pclk      transfer ends in error
``test_mode``      in     1            static    test mode, 0 in function
``scan_en``        in     1            both      scan shift enable, 0 in function
``scan_in``        in     8            both      scan chain inputs
``scan_out``       out    8            both      scan chain outputs
=================  =====  ===========  ========  ==========================================

Inputs are sampled at the rising edge of their clock. Outputs change only
after a rising edge of their clock.

Chip input
~~~~~~~~~~

A chip is present when ``chip_valid`` is high at an edge. The front end sends
at most one chip in any 13 enabled cycles (edges where the registered run
enable is high), and none at an edge where ``run_en`` is low. A symbol
therefore always has 104 enabled cycles for its search.
``chip_first``, ``chip_phase`` and ``chip_last`` count only with
``chip_valid``. How each chip is taken in each packet state, and which chips
count as errors, is in the specification's section on packet states.

Channel taps
~~~~~~~~~~~~

A tap transfers at an edge where ``tap_valid`` and ``tap_ready`` are both
high. Taps come in order, tap 0 first, eight to a packet. ``tap_ready`` is high
when the two-entry tap buffer has room, the core is out of reset, the control
value has arrived since the core's reset ended, and no abort is pending. It
does not depend on ``tap_valid`` or on ``run_en``, so no transfer is lost while
the builder is held. ``tap_ready`` follows these conditions one cycle late.
The buffer is emptied by a core reset and by a taken abort.

Decisions
~~~~~~~~~

``dec_valid`` is high for exactly one cycle per decision, at the enabled edge
where ``dec_data`` takes the new value. ``dec_data`` holds its value until the
next decision. Held run enable never repeats ``dec_valid``. Decisions leave in
symbol order.

Run enable
~~~~~~~~~~

``run_en`` is registered at its port. A low at edge n holds every gated stage
at edge n+1, and a high at edge n releases them at edge n+1. It may change at
any edge, in any state, including during a tap transfer, a decision, the
build and the tail fetch, and decisions still come out unchanged.

APB
~~~

The slave follows the AMBA APB protocol with wait states and error response.
A transfer takes at least two pclk cycles, and every transfer ends within 16
pclk cycles of its access phase. ``apb_rdata`` is 0 except in the cycle where
a read ends without error.

Registers
---------

Byte addresses, 32-bit words. Bits not listed read 0 and ignore writes.

=========  ==========  ======  ===========  =====================================================
Address    Name        Access  Reset        Fields
=========  ==========  ======  ===========  =====================================================
0x000      CTRL        RW      0x00000003   [2:0] template shift, used from the next packet start
0x004      ABORT       RW      0            [0] write 1 to abort; reads 1 while an abort is pending
0x008      STATUS      RO                   [2:0] packet state, [3] run enable (registered copy)
0x00C      PACKETS     RO      0            [15:0] packets started, wraps
0x010      SYMBOLS     RO      0            [15:0] decisions output, wraps
0x014      ERRORS      RO      0            [15:0] error events (see packet states), wraps
0x800      TEMPLATE    RO                   template window, 64 codewords by 8 words
=========  ==========  ======  ===========  =====================================================

Packet state codes: IDLE 0, TAPS 1, BUILD 2, READY 3, RUN 4, FLUSH 5.

The template window word at ``0x800 + 32·c + 4·w`` is the lower (w even) or
upper (w odd) half of SRAM M(w/2) at address c. It is readable only in IDLE.

Error responses. A transfer ends with ``apb_slverr`` high and changes nothing
when it is

- a read of the template window outside IDLE;
- a write to STATUS, a counter or the template window;
- an access to an address not in the table;
- an access to STATUS, a counter or the template window while the core is in
  reset, or that the core's reset interrupts.

CTRL and ABORT live in the pclk domain. CTRL's value crosses to clk_core by a
request and acknowledge handshake whose data register loads on the
synchronised request alone. The packet samples it at its first tap. A CTRL
write while the previous value is still crossing waits, with ``apb_ready``
low, until that one has crossed.

An ABORT write with bit 0 high raises the abort request and ends at once. A
second one while the first is pending is merged with it. STATUS, the counters
and the template window are read through a request and acknowledge handshake
whose clk_core side is free-running, so they can be read with ``run_en`` low.

Where requests meet
-------------------

===============================================  =============================================================
Requests                                         Outcome
===============================================  =============================================================
template read and template build or search       cannot meet: reads outside IDLE end in error
template read and a tap transfer in IDLE         the read ends normally with the old contents; the tap waits in
                                                 the buffer and BUILD starts only after the eighth tap
template read after an error during BUILD        the build runs on in IDLE to its end (at most 1,100 cycles);
                                                 a read in that time returns old or new words per codeword
template read in IDLE and run enable low         the read completes; the memory's gate opens for it
tap transfer in BUILD, READY or RUN              ends the packet (error counted), the tap is tap 0 of a new one
tap transfer in FLUSH                            waits in the buffer until IDLE
abort and ``chip_last`` in the same cycle        abort wins if taken at that edge; no decision follows
abort in any state                               taken at the next enabled edge; IDLE, no further decision
abort pending and a tap offered                  ``tap_ready`` is low; taps taken before are discarded
abort while run enable is low                    pending until run enable rises, then taken
two CTRL writes                                  the second waits until the first has crossed; the last wins
CTRL write during a packet                       that packet keeps its sampled shift
counter read and a counted event                 either the old or the new count
``chip_first`` outside READY                     error counted, the packet ends
``chip_last`` not on an eighth chip              error counted, the packet ends with no further decision
===============================================  =============================================================

Resets
------

Both resets assert asynchronously and release through a two-stage synchroniser
in their own clock domain. In test mode the raw port drives each reset.

Each reset must stay low for at least 8 pclk cycles (200 ns, 28 clk_core
cycles). That covers the synchroniser of the other domain, which must see the
reset to end or restart a crossing.

``core_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

- The packet state goes to IDLE, the counters to 0, the tap buffer is emptied,
  the pipeline and survivors are cleared, and a pending abort is dropped.
- ``tap_ready`` and ``dec_valid`` are low from the assertion until the
  control value has crossed again after the release. The pclk side sends it
  again when it sees the core come out of reset.
- The pclk side keeps running. A pending or new access to STATUS, a counter
  or the template window ends with ``apb_slverr``, also until the release has
  reached the pclk side, about 2 clk_core and 2 pclk cycles after
  ``core_rst_n`` rises. CTRL and ABORT accesses end
  normally. An abort request that was not yet acknowledged is acted on after
  the release, in IDLE, where it only empties the tap buffer.
- The template memory keeps its contents.

``presetn`` alone
~~~~~~~~~~~~~~~~~

- CTRL returns to 3 and ABORT to 0. ``apb_ready``, ``apb_slverr`` and
  ``apb_rdata`` are 0 while it is low.
- The clk_core side keeps running, and a packet in progress continues with its
  sampled shift. An abort that was not yet seen by clk_core is dropped, and
  never raises a false abort.
- After the release the default CTRL value crosses again. A CTRL write in the
  first cycle after the release waits for that and then crosses itself.

Both together
~~~~~~~~~~~~~

Both domains start as from power-up. The first tap is accepted after the
control value has crossed.

Test ports
----------

In function ``test_mode`` and ``scan_en`` are 0 and ``scan_out`` is driven low.
Scan chains are added after synthesis: eight chains of equal length within one
flop, with lockup latches where a chain passes from one clock to the other,
shifted at 25 MHz with both clocks from the tester. Every clock gate passes the
clock while ``scan_en`` is high.

Integration
-----------

The block's supply pins are its TopMetal1 stripes, 2.2 um wide, VSS at
x = 23.68 um and VDD at x = 61.48 um and every 75.6 um after, 21 of each. In
the north arm's west half they run from the notch's top (538.4 um) to the
north core edge, and east of the notch over the whole height. We assume that
the chip's TopMetal2 straps cross the block east to west every 100 um,
alternating, VDD at y = 100, 300, 500, 700 and 900 um and VSS at y = 200, 400,
600, 800 and 1000 um, and join each stripe of their net where they cross it.
Sign-off's static IR drop feeds the grid at exactly those 75 VDD and 83 VSS
points (``[power]`` in the sign-off configuration, written by
``scripts/power_sources.py``). Straps at a wider pitch raise the drop.

TopMetal2 belongs to the chip. Signals route on Metal2 to Metal5 only, and the
notch holds nothing of the block.

Hand-off views
--------------

The block goes to chip integration as the views below. ``make views`` writes
them into ``build/views`` from the final routed database (``6_final.odb``) and
ends by running ``scripts/check_views.py`` on them.

=========================  ==========================================  ==============================================
File                       Contents                                    Made by
=========================  ==========================================  ==============================================
``cck_demod.gds``          layout, SRAMs merged                        the flow's final GDS, copied
``cck_demod.lef``          abstract: outline, pins, obstructions       ``write_abstract_lef``, obstructions clipped
``cck_demod_slow.lib``     timing model, 1.08 V, 125 C                 ``write_timing_model``, slow Liberty alone
``cck_demod_fast.lib``     timing model, 1.32 V, -40 C                 ``write_timing_model``, fast Liberty alone
``cck_demod.v``            gate netlist, no supply ports               ``write_verilog``, physical-only cells removed
``cck_demod_slow.spef``    parasitics for the slow model               ``extract_parasitics``
``cck_demod_fast.spef``    parasitics for the fast model               ``extract_parasitics``
``cck_demod.sdc``          constraints, mode func                      ``write_sdc``
``cck_demod_shift.sdc``    constraints, mode shift                     ``write_sdc``
=========================  ==========================================  ==============================================

Outline and pins
~~~~~~~~~~~~~~~~

The die is an L, a 1604.16 x 1069.74 um box with its south-west 802.08 x
536.76 um cut away, and the notch holds nothing. The abstract's SIZE is the
box, and two OBS rectangles on the OVERLAP layer give the L, so that the
integrator's tools treat the notch as free. The technology LEF, in the kit and
in the platform alike, declares OVERLAP as a layer of type OVERLAP.

The database holds obstructions over the notch on every layer. The
floorplan's own are removed in the session that writes the abstract, and odb
refuses to delete the ones it creates for a polygonal die, so every
obstruction rectangle of the abstract is clipped to the L afterwards. No
obstruction covers the notch. The obstructions are the block's own shapes,
merged, rather than whole layers, because ``-bloat_occupied_layers`` would
also obstruct TopMetal2 over the whole box. The top must therefore time the
coupling of any wire that it routes over the block.

Signal pins are on Metal2 and Metal3 at the die's edge. VDD and VSS are pins
on their TopMetal1 stripes, where the top joins them from TopMetal2.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session of its own, with only its
corner's Liberty loaded (cells and SRAM), because a model written with several
corners loaded gets the wrong clock-to-output. The session reads the routed
parasitics of its corner and the project's SDC in mode func with the clock
tree built, so clocks are propagated, and sets the source latency to 0. The
SDC's ``set_driving_cell`` commands are skipped while it is read, because
``write_timing_model`` would count the clock port's driving cell into every
arc. The SDC itself is unchanged, and the constraint files keep the drivers.

In mode func ``scan_en`` and ``test_mode`` are held at 0, so the models give
them no arcs and give ``scan_out`` no clock-to-output arc. The models also
list VDD and VSS as input pins without arcs.

Note that the clock-to-output arcs were seen to leave out the wire inside the
block between the output driver and the port. On the database after clock
tree synthesis, ``dec_valid`` read 3.06 ns in the slow model at 1 fF, which is
the flip-flop's arrival plus the unloaded buffer, against 3.81 ns at the port
in flat timing, where its output buffer stands 750 um from the port. Output budgets
at the top must therefore be checked against flat timing until the output
buffers stand next to their ports.

Parasitics
~~~~~~~~~~

The platform's OpenRCX rules hold a single model and no separate maximum and
minimum corners. Both SPEF files are extracted with that model and carry the
same values, and the two timing models differ only in their cells' corner.

Netlist and constraints
~~~~~~~~~~~~~~~~~~~~~~~

The netlist leaves out physical-only cells (fill, decap and antenna diodes),
as the flow's own final netlist does, and has no supply ports. The constraint
files are OpenSTA's ``write_sdc`` after the project's SDC is read on the final
database in each mode, with both corners and their parasitics loaded as in the
flow. Each port budget names, by ``-reference_pin``, the register whose clock
arrival is nearest the mean.

Check
~~~~~

The check fails unless every file is present and not empty, and

- the OVERLAP rectangles cover exactly the die polygon read from the database,
  once each, and no obstruction or pin shape lies in the notch;
- the abstract's signal pins equal the netlist's ports, and its supply pins
  give POWER and GROUND on TopMetal1;
- each timing model's pins equal the netlist's ports (VDD and VSS aside), at
  its corner's voltage and temperature, with clock-to-output arcs and setup
  checks;
- each SPEF names the design and holds nets, and each constraint file creates
  both clocks and holds ``scan_en`` and ``test_mode`` at its mode's value.

For development, ``VIEWS_ODB`` and ``VIEWS_OUT`` select another database and
folder. ``VIEWS_UNROUTED = 1`` accepts an unrouted database, estimates its
parasitics from placement and allows a missing GDS, and the check then reports
the views as unfit for hand-off. Without it, the target fails on a database
that has unrouted nets or no GDS beside it.

The target has run on the final database of run 008 (the ECO round's), with
extraction and the GDS, and its check passed for every file.
