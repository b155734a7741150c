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
the builder is held. ``tap_ready`` is low from the edge at which the buffer
fills, and follows the other conditions one cycle late.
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
0x000      CTRL        RW      0x00000003   [2:0] template shift, sampled at each packet start
0x004      ABORT       RW      0            [0] write 1 to abort; reads 1 while an abort is pending
0x008      STATUS      RO                   [2:0] packet state, [3] run enable (registered copy),
                                             [4] ERROR (from release 1.4), reset 0 by ``core_rst_n``
0x00C      PACKETS     RO      0            [15:0] packets started, wraps
0x010      SYMBOLS     RO      0            [15:0] decisions output, wraps
0x014      ERRORS      RO      0            [15:0] error events (see packet states), wraps
0x800      TEMPLATE    RO                   template window, 64 codewords by 8 words
=========  ==========  ======  ===========  =====================================================

Packet state codes: IDLE 0, TAPS 1, BUILD 2, READY 3, RUN 4, FLUSH 5.

STATUS bit 4, ERROR, is set by every event that ERRORS counts and cleared by
the normal end of a packet: the enabled edge at which the packet's last
decision leaves after its flush. It holds otherwise, also through an abort,
with run enable low and through a reset of ``presetn`` alone. A reset of
``core_rst_n`` clears it. Firmware can so tell from one STATUS read whether an
error has happened since the last packet that ended normally, without
comparing two reads of ERRORS. Releases before 1.4 read 0 in bit 4.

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
synchronised request alone. A packet samples it at the enabled edge at which
the core takes the packet's first tap from the buffer. A CTRL write is sent at
the pclk edge at which it ends and reaches the core at clk_core edge 3 after
it, so a packet whose first tap is taken from edge 4 on uses it. A CTRL write
while the previous value is still crossing waits, with ``apb_ready`` low,
until that one has crossed.

An ABORT write with bit 0 high raises the abort request and ends at once. A
second one set up before the pclk edge at which ABORT drops to 0 is merged
with it, and a later one raises a new request. The request is sent at the pclk
edge at which the write ends, but not before pclk edge 3 after that drop, and
is pending from clk_core edge 3 after it, and the abort is taken at the next
enabled edge. ABORT drops to 0 at pclk edge 3 after the clk_core edge that
takes it. STATUS, the counters
and the template window are read through a request and acknowledge handshake
whose clk_core side is free-running, so they can be read with ``run_en`` low.

Where requests meet
-------------------

===============================================  =============================================================
Requests                                         Outcome
===============================================  =============================================================
template read and template build or search       cannot meet: reads outside IDLE end in error
template read and a tap transfer in IDLE         the read ends normally with the old contents if it reaches the
                                                 core before the tap starts the packet, otherwise with
                                                 ``apb_slverr``; BUILD starts only after the eighth tap
template read after an error during BUILD        after a chip error the build runs on in IDLE to its end (at
                                                 most 1,100 cycles) unless an abort, a core reset or the next
                                                 packet's first tap stops it; a tap error stops it at once;
                                                 each codeword then reads its old or its new word. A read in
                                                 the run-on waits one cycle for a template write, so a run-on
                                                 that ends has written every codeword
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
an error condition in the flush's last cycle     the error wins over the normal end: counted, no last
                                                 decision, ERROR is 1
a tap in BUILD, READY or RUN                     an error, and a new packet starts: ERROR is 1
an abort and an error condition                  the abort wins: nothing counted, ERROR unchanged
an abort in the flush's last cycle               the abort wins: no last decision, ERROR unchanged
a STATUS read and a change of ERROR              the read returns the old or the new value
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

- The packet state goes to IDLE, the counters, STATUS ERROR and ``dec_data``
  to 0, the tap buffer is emptied, the pipeline and survivors are cleared, and a pending
  abort is dropped.
- ``tap_ready`` and ``dec_valid`` are low from the assertion until the
  control value has crossed again after the release. The pclk side sends it
  again when it sees the core come out of reset.
- The pclk side keeps running. It sees the core's reset through a pclk
  synchroniser, from pclk edge 2 after ``core_rst_n`` falls until pclk edge 2
  after the core is out of reset (see Release latency below). A read whose
  answer has reached the pclk side's synchroniser when the core reset asserts
  ends normally. Any other pending read, and a new access to STATUS, a counter
  or the template window, ends with ``apb_slverr``. CTRL and ABORT accesses end
  normally. An abort request that was not yet acknowledged is acted on after
  the release, in IDLE, where it only empties the tap buffer.
- The template memory keeps its contents.

``presetn`` alone
~~~~~~~~~~~~~~~~~

- CTRL returns to 3 and ABORT to 0. ``apb_ready``, ``apb_slverr`` and
  ``apb_rdata`` are 0 while it is low.
- The clk_core side keeps running, and a packet in progress continues with its
  sampled shift. The counters and STATUS ERROR keep their values. An abort that was not yet seen by clk_core is dropped, and
  never raises a false abort.
- After the release the default CTRL value crosses again. A CTRL write in the
  first cycle after the release waits for that and then crosses itself.

Both together
~~~~~~~~~~~~~

Both domains start as from power-up. The first tap is accepted after the
control value has crossed.

Release latency
~~~~~~~~~~~~~~~

Edges here are rising edges, numbered from 1 at the first edge of the named
clock after the named event. The counts are exact while no edge of one clock
coincides with an edge of the other. In silicon a synchroniser whose input
changes at its sampling edge may resolve one edge later.

========================================  ==============================================
Step                                      Edge
========================================  ==============================================
pclk side sees the core in reset          pclk edge 2 after ``core_rst_n`` falls
core out of reset                         clk_core edge 2 after ``core_rst_n`` rises
pclk side sees the core                   pclk edge 2 after the core is out of reset
control value sent again                  the next pclk edge, and not before pclk edge 4
                                          after ``presetn`` rises
``tap_ready`` rises                       clk_core edge 5 after the pclk edge that sends
                                          the control value
first APB transfer end after ``presetn``  pclk edge 4 after ``presetn`` rises
========================================  ==============================================

With ``core_rst_n`` alone, ``tap_ready`` therefore rises 14 to 17 clk_core
edges after ``core_rst_n``, depending on the phase of pclk. It keeps to these
edges only with no abort pending, because a pending abort also holds it low.

``apb_ready`` is low at pclk edges 1 to 3 after ``presetn`` rises. A CTRL read
or an ABORT access whose setup phase is sampled at edge 1 ends at edge 4. A
CTRL write set up at edge 1 waits longer, for the default value to cross, and
STATUS, counter and template reads wait for their own crossing.

As an example, the testbench releases ``presetn`` at a falling pclk edge and
``core_rst_n`` at the next falling clk_core edge, 4.0 ns later. The core is
out of reset before the pclk side's own reset ends, so the pclk side sees the
core from its first edge, sends the control value at edge 4, and ``tap_ready``
rises at clk_core edge 17 after ``core_rst_n`` rises. The pclk side's core
synchroniser starts at 1 after ``presetn`` and samples the core's reset from
pclk edge 3 after ``presetn`` rises, so ``presetn`` alone never makes the core
look down, and the control value is sent at pclk edge 4. A core reset still
asserted at pclk edge 3 is seen at edge 4. The value is then sent again once
the pclk side sees the core, but the core may take the first one as it leaves
reset, so ``tap_ready`` can rise before the edges of the table.

Test ports
----------

In function ``test_mode`` and ``scan_en`` are 0 and ``scan_out`` is driven low.
Scan chains are added after synthesis: eight chains of equal length within one
flop, with lockup latches where a chain passes from one clock to the other,
shifted at 25 MHz with both clocks from the tester. Every clock gate passes the
clock while ``scan_en`` is high.

Integration
-----------

The block is placed on the chip as a hard macro. The LEF, the timing models
at the slow, typical and fast corners and the integration constraints are
kept in ``views/``. The GDS, the gate netlist and the parasitics are built by
``make views`` (Hand-off views below). Figures that follow the layout are
collected in the last table of this section, each with the run it comes
from.

Outline and keep-outs
~~~~~~~~~~~~~~~~~~~~~

The outline is an L in a 1604.16 x 1069.74 um box whose origin is the box's
south-west corner. The south-west 802.08 x 536.76 um is a notch left for the
receive ADC's clock and reference block. The block has no row, wire, pin or
fill there, and the LEF's OVERLAP rectangles give the L so that the chip's
tools treat the notch as free.

TopMetal2 is free over the whole block and belongs to the chip. The block's
signals route on Metal2 to Metal5 only. The block carries its own fill on
Metal1 to Metal5 and TopMetal1, so the LEF obstructs each of these layers
over the whole L. The only openings are an access cut-out at each signal pin,
on the pin's own layer, and the VDD and VSS stripes on TopMetal1 (Hand-off
views, Outline, pins and obstructions).

The chip neither fills nor routes inside the block below TopMetal2. It fills
only the notch and TopMetal2 over the block. TopMetal2 carries no
obstruction, so the chip must time the coupling of any TopMetal2 wire that it
runs over the block.

Pins
~~~~

Every signal pin is a 1.0 x 0.3 um shape at the die edge, on Metal3 on the
west and east edges and on the notch's east edge, and on Metal2 on the north
and south edges. The pins of the groups below interleave along their edge,
and the LEF gives each position.

==========  ======  =======================================  ===================================  ==========================
Edge        Layer   Pins                                     Position (um)                        Faces
==========  ======  =======================================  ===================================  ==========================
west        Metal3  ``tap_i``, ``tap_q``, ``tap_valid``,     x = 0, y = 616.14 to 679.98          tap source
                    ``tap_ready``
west        Metal3  ``chip_i``, ``chip_q``, ``chip_valid``,  x = 0, y = 669.90 to 733.74          front end
                    ``chip_first``, ``chip_phase``,
                    ``chip_last``
west        Metal3  ``run_en``                               x = 0, y = 693.42                    receive controller
east        Metal3  ``dec_data``, ``dec_valid``              x = 1604.16, y = 386.82 to 420.42    descrambler
north       Metal2  ``apb_*``, ``pclk``, ``presetn``         y = 1069.74, x = 1203.36 to 1518.24  APB
south       Metal2  ``scan_in``, ``scan_out``, ``scan_en``,  y = 0, x = 976.32 to 1041.60         chip test pins
                    ``test_mode``
notch east  Metal3  ``core_rst_n``, ``clk_core``             x = 802.08, y = 496.44 and 516.60    notch, by the inner corner
==========  ======  =======================================  ===================================  ==========================

The west pins sit at the height of the lower SRAM channel, where their port
registers are. The ``run_en`` source is across the die, and its budget of
3.5 ns allows for that.

Each signal pin in the LEF carries its antenna areas: ``ANTENNAGATEAREA``, the
gate area of the cells that the pin's net reaches inside the block, and
``ANTENNADIFFAREA``, the diffusion area of the cell that drives an output pin
and of any diode on the pin's net. They are summed from the cells' own values
in the kit's cell LEF, so the chip's antenna check counts the gates behind
each pin against the chip's wire into it.

The block's own metal on the pin's net is given too, so the chip's check can
add it to the chip's wire. ``ANTENNAPARTIALMETALAREA`` is the top area of the
net's metal on each routing layer, with the pin's shape and the vias'
enclosures merged in, and ``ANTENNAPARTIALCUTAREA`` the area of the net's via
cuts on each cut layer, since the kit gives its via layers a ratio of their
own. Every pin's net ends at the pins of its first cells, so the whole net is
counted. The areas are read from the routed database when ``make views``
writes the LEF. The largest is 239.96 um2 of metal on one pin's net.

``apb_wdata[31:3]`` reach no cell (CTRL takes bits 2 to 0 and ABORT bit 0),
so their pins carry no gate area and only their pin shape as partial metal.
``make views`` lists them, and its check accepts a missing gate area only on
an input that no cell of the netlist reads. The check also fails on a pin
without a partial metal area, on one whose metal area is smaller than its own
shape, and on one with metal on several layers but no cut area.

Supply
~~~~~~

The supply pins are the block's TopMetal1 stripes, 2.2 um wide, VSS at
x = 23.68 um and VDD at x = 61.48 um and every 75.6 um after, 21 of each. In
the north arm's west half they run from the notch's top (538.4 um) to the
north core edge, and east of the notch over the whole height. We assume that
the chip's TopMetal2 straps cross the block east to west every 100 um,
alternating, VDD at y = 100, 300, 500, 700 and 900 um and VSS at y = 200, 400,
600, 800 and 1000 um, and join each stripe of their net where they cross it.
Sign-off's static IR drop feeds the grid at exactly those 75 VDD and 83 VSS
points (``[power]`` in the sign-off configuration, written by
``scripts/power_sources.py``), and the drop is in the table below. Straps at a
wider pitch raise the drop.

Clocks
~~~~~~

``clk_core`` enters at the notch's east edge and ``pclk`` at the north edge
over the APB corner, which is all that ``pclk`` clocks. The port budgets count
from each clock's mean arrival at the block's registers, not from its pin. The
chip's tree must therefore reach the block's clock pins early by that mean
insertion delay, so that the block's registers are clocked with the chip
registers that face them. The timing models give the insertion delay as
minimum and maximum clock tree paths, which the chip's tree builder can take
as the pin's delay. The SRAM clocks take an early branch that leads the
register mean, which pays for the SRAM access. It is part of the block's
tree, and the chip has nothing to match for it.

In function ``clk_core`` (143 MHz) and ``pclk`` (40 MHz) are asynchronous.
Every crossing between them lies inside the block and ends in a synchroniser
or in data held under a handshake, so the chip needs no phase relation
between them and must not time paths between them. The integration
constraints declare them asynchronous.

``run_en`` is registered at its port. A low at edge n holds every gated stage
at edge n+1, and a high at edge n releases them at edge n+1. It may change at
any edge.

Reset release latencies are given in the table below.

Shift mode
~~~~~~~~~~

The tester drives both clocks in phase at 25 MHz, and the block is timed with
them as one pair. Hold between the two domains is timed with 0.2 ns of
inter-clock uncertainty, which is the skew that the block takes between its
``clk_core`` and ``pclk`` pins. The chip's test clock distribution must keep
the two pins within 0.2 ns of each other, in either order, at every corner.
The hold slack of the crossing paths with that skew is in the table below.

Test
~~~~

.. include:: scan_chains.inc

Chains 0 to 6 are clocked by ``clk_core`` alone. Chain 7 passes from
``clk_core`` to ``pclk`` through the one lockup latch, ``scan_lockup_7``
(``sg13g2_dllrq_1``, open while ``clk_core`` is low), and ends in the APB
registers. ``make scan-table`` writes the table and the counts above from the
final netlist and fails unless all eight chains trace from ``scan_in`` to
``scan_out``.

- ``test_mode`` is 0 in function. At 1 the raw ``core_rst_n`` and ``presetn``
  drive the resets, past their synchronisers.
- ``scan_en`` is 0 in function. At 1 every scan flop takes its scan input,
  every clock gate passes the clock, and ``scan_out`` carries the chain's last
  flop. ``scan_out`` is the last flop ANDed with ``scan_en``, so it is low in
  function.
- Both are static in each mode and are held by case analysis in the
  integration constraints.

The SRAMs' BIST pins are tied inside the block and none reaches a port.
``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN`` and
``A_BIST_CLK`` are tied low and the BIST address, data and mask to 0.
``A_BM`` is all ones, since every write is a full word, and ``A_DLY`` is tied
high as the macro's datasheet asks. The SRAM contents can be read over APB
through the template window in IDLE.

Power
~~~~~

Standard-cell power at the typical corner (1.20 V, 25 C), from the
testbench's workload with the clock tree and the extracted parasitics, is in
the table below for the busy window (run enable high) and the idle window
(run enable low). The SRAMs are left out of those two figures, and their share
is given from sign-off's power of the whole workload. Activity comes from a
simulation without cell delays, so glitch power is not counted.

Density and fill
~~~~~~~~~~~~~~~~

The block carries its own fill on Metal1 to Metal5 and TopMetal1, written
into its database by the flow's fill step after the ECO round (specification,
Fill), so it is part of the released GDS. Every window that lies over the
block must meet the kit's window rules with the block's own shapes. The
global rules apply to the whole chip, and the chip can make up a global
minimum outside the block.

We measure the coverage with ``make check-density``, which runs
``scripts/density.py`` on the final GDS (``PYTHON_EXE`` names a Python with
the klayout module, and ``PDK_ROOT`` must be set). The script reads the layer
numbers and the window size from the kit's density rule deck, and the rule
values from the kit's rule tables in the same order of precedence as the
deck. Shapes are counted as the deck counts them:

- Activ is 1/0 with its filler (1/22) and mask (1/20) datatypes, and GatPoly
  is 5/0 with its filler (5/22).
- Metal1 to TopMetal1 are the drawing (n/0) and filler (n/22) datatypes less
  the slits (n/24). Pin shapes (n/2) are left out as in the deck, and every
  pin is drawn on n/0 as well.
- The hierarchy is flattened. The GDS contains the SRAM layout itself, so the
  four SRAMs are counted. The script fails if the SRAM cell is empty.
- Coverage is taken over the L (1,285,510 um2, the die outline on 189/4 in
  the top cell) rather than the box, because the notch belongs to the chip.

On the chip the 800 x 800 um windows are anchored to the chip's origin, so
their position over the block is not known. The script measures every window
inside the block's box at a 25 um step from the box's south-west corner, with
a last row and column that end on the north and east edges. That is 34 x 12 =
408 windows, and any position of the chip's grid is within 12.5 um of a
measured window. A window's coverage is taken over its part inside the L,
since the chip's own block fills the notch. A window is named by its
south-west corner in um. ``make check-density DENSITY_OPTIONS=--deck-windows``
places the eight windows as the kit's deck does instead (400 um step).

=========  ==============  ==============  ==============  ==============
Layer      Global min.     Global max.     Window min.     Window max.
=========  ==============  ==============  ==============  ==============
Activ      35% (AFil.g)    55% (AFil.g1)   25% (AFil.g2)   65% (AFil.g3)
GatPoly    15% (GFil.g)    none            none            none
Metal1     35% (M1.j)      60% (M1.k)      25% (MFil.h)    75% (MFil.k)
Metal2-5   35% (Mn.j)      60% (Mn.k)      25% (MFil.h)    75% (MFil.k)
TopMetal1  25% (TM1.c)     70% (TM1.d)     none            none
=========  ==============  ==============  ==============  ==============

The check fails when any window is below its minimum or above its maximum,
when a global figure is above its maximum, and when a global figure is below
its minimum without a cause in the script's accepted table. An accepted entry
whose figure is no longer below its minimum fails too, so the table stays
current. It also fails when the GDS, the deck, a rule value, the die outline
or the SRAM layout is missing, or when no window is measured. One cause is
accepted: Activ's global minimum (AFil.g). The kit's technology LEF has no
Activ layer, so the database cannot hold Activ fill, and filler cells take
the free room in the rows. The chip makes the global figure up outside the
block.

The filled block, from ``make check-density`` on the final GDS of run 024b
(release 2.2), with the same block before fill (the ECO round's GDS, from the
fill step's own report) for comparison:

=========  ================  ================  ==================  ==================  ==============
Layer      Global, before    Global, filled    Lowest window,      Lowest window,      Highest window,
                                               before              filled              filled
=========  ================  ================  ==================  ==================  ==============
Activ      31.78%            31.78%, accepted  31.08% (25, 25)     31.08% (25, 25)     34.17%
GatPoly    18.07%            18.07%            17.62%              17.62%              18.63%
Metal1     27.15%, below     37.62%            not measured        36.91% (804, 0)     39.86%
Metal2     13.15%, below     36.06%            not measured        28.20% (775, 175)   40.95%
Metal3     18.56%, below     36.16%            not measured        29.78% (675, 200)   38.52%
Metal4     10.46%, below     40.43%            not measured        34.77% (750, 200)   46.00%
Metal5     5.87%, below      41.27%            not measured        31.22% (0, 75)      45.46%
TopMetal1  5.64%, below      31.77%            no window rule      no window rule      no window rule
=========  ================  ================  ==================  ==================  ==============

Every window of every layer lies between 25% and 75%, every global figure is
below its maximum, and every global minimum but Activ's is met. Before fill
in run 020, all 408 windows were below 25% on Metal2 and Metal5, 377 on Metal3 and 405
on Metal4, and the check failed, as it must. A synthetic layout with Metal1
at 80% of the L (``tests/cases/density_over_maximum.py``) fails on M1.k and
on MFil.k in all 408 windows.

Sign-off's own density rules are not switched on for the block. They judge
the box, in which the notch is empty until the chip places its block there,
so every window over the notch would miss the minimum. ``make signoff`` runs
``make check-density`` after sign-off instead.

The kit asks for no fill keep-out around its SRAM. The macro's datasheet
gives none, and its GDS carries none of the markers that the kit's filler
scripts respect (the nofill datatype 23 of each layer, TRANS, or the metal
fill blockage on 160/0). The block's fill keeps 1.0 um (TopMetal1 3.0 um)
from the SRAMs all the same, because they are black boxes to the chip.

``make fill-trial`` runs the kit's KLayout filler on a copy of the final GDS
and measures the copy as ``make check-density`` does, to show what the
chip's own filler would still add if it were run over the block. On run
020's filled GDS, with the filler's batch defaults, it added no shape on
Metal3 and one on Metal2, and 2,670 on Metal1, 3,198 on Metal4, 6,036 on
Metal5 and 1,139 on TopMetal1, with 1,255 each on Activ and GatPoly in the
die margins and beside the SRAMs. That raises the global figures by at most
4.4 points (TopMetal1, to 36.87%) and Activ only to 32.59%. The block needs
none of it, and the chip does not fill inside the block.

Budgets as met
~~~~~~~~~~~~~~

The worst slack of each port group in mode func is in the table below, with
the project's SDC on sign-off's database and parasitics at each corner.
``python3 scripts/port_slack.py`` prints it, for both modes, from the whole
sign-off run in ``build/signoff/cck_demod``, and fails on a negative slack or
a group without a path. The reset ports have a bound of one period of their
clock and no hold check. ``scan_en`` and ``test_mode`` are held in every mode,
and ``scan_out`` has no path in function.

Figures to update
~~~~~~~~~~~~~~~~~

Values by corner are given slow, typical and fast. Arrivals are the mean at
the block's registers, and a clock tree path is the timing models' minimum to
maximum. The SRAM lead is over the ``clk_core`` register mean. Port slack is
setup / hold in ns in mode func, against the budget named, and shift hold is
with 0.2 ns of skew between the clock pins. Power is at the typical corner.
The table gives release 2.2's figures (run 024b).

============================  ====================================================  ======================
Figure                        Value                                                 Run
============================  ====================================================  ======================
``clk_core`` mean arrival     2.88, 1.77, 1.15 ns                                   024b, ``check-clock``
``clk_core`` spread           0.36, 0.22, 0.16 ns                                   024b, ``check-clock``
``clk_core`` clock tree path  2.86, 1.75, 1.15 ns                                   024b, timing models
``pclk`` mean arrival         2.82, 1.76, 1.19 ns                                   024b, ``check-clock``
``pclk`` clock tree path      2.73, 1.71, 1.15 ns                                   024b, timing models
SRAM clock lead               0.750 to 0.785, 0.460 to 0.477, 0.302 to 0.309 ns     024b, ``check-clock``
Reset release latencies       ``tap_ready`` at clk_core edge 17 at start-up,        bench
                              first APB transfer at pclk edge 4 (Resets)
Chip inputs, 2.8 ns           +1.324 / +0.862, +2.391 / +0.451, +2.976 / +0.201     024b, ``port_slack.py``
Tap inputs, 3.1 ns            +0.640 / +0.749, +1.896 / +0.394, +2.602 / +0.185     024b, ``port_slack.py``
``tap_ready``, 3.1 ns         +2.667 / +0.805, +3.038 / +0.497, +3.225 / +0.343     024b, ``port_slack.py``
``run_en``, 3.5 ns            +0.831 / +1.406, +1.834 / +0.777, +2.413 / +0.426     024b, ``port_slack.py``
Decisions, 2.8 ns             +2.660 / +0.730, +3.192 / +0.421, +3.484 / +0.268     024b, ``port_slack.py``
APB inputs, 12.5 ns           +6.496 / +0.466, +8.780 / +0.255, +10.046 / +0.134    024b, ``port_slack.py``
APB outputs, 12.5 ns          +11.013 / +0.560, +11.505 / +0.321, +11.774 / +0.187  024b, ``port_slack.py``
Reset ports, one period       +6.531, +6.717, +6.817 (setup only)                   024b, ``port_slack.py``
Shift hold, pclk to clk_core  +0.693, +0.366, +0.205 ns                             024b, ``port_slack.py``
Shift hold, clk_core to pclk  +0.898, +0.454, +0.190 ns                             024b, ``port_slack.py``
Static IR drop                0.117% (1.4 mV)                                       024b, sign-off
Cell power, busy and idle     18.92 and 2.03 mW, idle 10.75% of busy                024b, ``check-power``
Clock network power           4.81 mW busy, 0.81 mW idle (in the cell power)        024b, ``clock-power``
SRAM power                    8.27 of 25.47 mW (32%)                                024b, sign-off
Largest pin partial metal     242.71 um2 on one pin's net                           024b, ``make views``
Metal window coverage         28.20% (Metal2) to 46.00% (Metal4), 408 windows       024b, ``check-density``
============================  ====================================================  ======================

The shift hold rows include the 0.2 ns of inter-clock hold uncertainty. The
block therefore takes 0.2 ns of skew between its two clock pins in either
direction at every corner. Glitch power is not in the cell power figures: a
busy window of 312 cycles timed from the final netlist's delays read the
standard cells 27.2% higher (22.76 against 28.96 mW, run 019).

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
``cck_demod_slow.lib``     timing model, 1.08 V, 125 C, slow RC        ``write_timing_model``, slow Liberty and SPEF
``cck_demod_fast.lib``     timing model, 1.32 V, -40 C, fast RC        ``write_timing_model``, fast Liberty and SPEF
``cck_demod.v``            gate netlist, no supply ports               ``write_verilog``, physical-only cells removed
``cck_demod_typ.spef``     parasitics, nominal RC                      ``extract_parasitics``
``cck_demod_slow.spef``    parasitics, capacitance x 1.12              typical SPEF scaled by ``scripts/scale_spef.py``
``cck_demod_fast.spef``    parasitics, capacitance x 0.88              typical SPEF scaled by ``scripts/scale_spef.py``
``cck_demod.sdc``          constraints, mode func                      ``write_sdc``
``cck_demod_shift.sdc``    constraints, mode shift                     ``write_sdc``
=========================  ==========================================  ==============================================

Outline, pins and obstructions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is an L, a 1604.16 x 1069.74 um box with its south-west 802.08 x
536.76 um cut away, and the notch holds nothing. The abstract's SIZE is the
box, and two OBS rectangles on the OVERLAP layer give the L, so that the
integrator's tools treat the notch as free. The technology LEF, in the kit and
in the platform alike, declares OVERLAP as a layer of type OVERLAP.

Signal pins are on Metal2 and Metal3 at the die's edge. VDD and VSS are pins
on their TopMetal1 stripes, where the top joins them from TopMetal2.

The block is full on Metal1 to Metal5 and TopMetal1 once it is filled, so the
obstructions are drawn from the outline and the pins rather than from the
block's shapes. Each of these layers is obstructed over the whole L, less:

- an access cut-out at each signal pin, on the pin's own layer. The cut-out
  is the pin's box widened by 1.0 um on both sides along the die edge and
  carried 1.0 um past the pin's inner end, clipped to the L, so it is open to
  the edge. A 1.0 x 0.3 um pin gets a cut-out of 2.0 um into the block by
  2.3 um along the edge. The layers above and below stay obstructed over it,
  so the chip reaches the pin on its own layer from outside the block.
- on TopMetal1, the VDD and VSS stripes. The obstruction stops at the edges
  of each stripe, so a TopVia2 from the chip's grid lands on the pin and on no
  obstruction.

TopMetal2 carries no obstruction. The rectangles are the L less these
openings, decomposed along x or along y, whichever gives fewer. The figures
below are of run 024b's LEF, whose obstructions are release 1.3's.

=========  ==============================  ==========  =============================
Layer      Obstructed                      Rectangles  Left open
=========  ==============================  ==========  =============================
Metal1     the whole L                     2           none
Metal2     the L less 101 cut-outs         105         464.9 um2, north and south pins
Metal3     the L less 47 cut-outs          52          216.5 um2, west, east and
                                                       notch-east pins
Metal4     the whole L                     2           none
Metal5     the whole L                     2           none
TopMetal1  the L less the 42 stripes       69          72,448 um2 (5.64%), the
                                                       VDD and VSS stripes
TopMetal2  none                            0           the whole block, for the chip
=========  ==============================  ==========  =============================

The abstract writer's own obstructions are read only for their layers, after
they are clipped to the L (the database keeps obstructions over the notch on
every layer, and odb refuses to delete them). ``make views`` fails if the
block has a shape inside the L on a layer that the LEF does not obstruct.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session of its own, with only its
corner's Liberty loaded (cells and SRAM), because a model written with several
corners loaded gets the wrong clock-to-output. The session reads back the
SPEF of its own corner (Parasitics below) and the project's SDC in mode func
with the clock tree built, so clocks are propagated, and sets the source
latency to 0. The SDC's ``set_driving_cell`` commands are skipped while it is read, because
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
minimum corners. Sign-off times the slow corner with every capacitance of that
extraction scaled by 1.12 and the fast corner by 0.88, with the resistance as
extracted, and the views are made at the same RC corners:

- ``cck_demod_typ.spef`` is the extraction itself, written once by the
  typical session.
- ``cck_demod_slow.spef`` and ``cck_demod_fast.spef`` are that file with every
  ground and coupling capacitance and every ``*D_NET`` total multiplied by
  1.12 and 0.88, written by ``scripts/scale_spef.py``. Their ``*C_UNIT`` is
  the extraction's, so any reader gets the corner from the values alone. A
  comment line after the header names the factor.
- The factors are read from the flow's sign-off timing setup (RC CORNERS), so
  the views follow any change to sign-off's. ``make views`` stops when that
  setting cannot be read. The scaling stops at any line of a ``*CAP`` section
  or net total that it cannot parse (a min:typ:max triplet or a reduced net,
  for instance) and then writes no file.

Each timing model is timed from its own corner's SPEF as read back, so the
slow and fast models differ from the typical one in their RC corner as well as
in their cells.

OpenRCX extracts the nets' wires only, so neither the SPEF files nor the
timing models include the coupling to the block's fill. Extracted as
grounded metal, which bounds it from above, the fill takes 0.060 ns from the
worst setup path at the slow corner (+0.417 to +0.357 ns) and adds 0.020 ns
to the worst hold path at the fast corner (+0.134 to +0.154 ns; run 024b,
``make fill-timing``). Clock nets
and nets with under 0.8 ns of setup slack keep the fill further away
(specification, Fill). The timing models' arcs were not measured with the
fill.

Netlist and constraints
~~~~~~~~~~~~~~~~~~~~~~~

The netlist leaves out physical-only cells (fill, decap and antenna diodes),
as the flow's own final netlist does, and has no supply ports. The constraint
files are OpenSTA's ``write_sdc`` after the project's SDC is read on the final
database in each mode, with the slow and fast corners and their scaled SPEF
files loaded, as sign-off loads them. Each port budget names, by
``-reference_pin``, the register whose clock arrival is nearest the mean.
Note that this register follows the parasitics. On a placed database the
``clk_core`` budgets named another register with the scaled SPEF files than
with nominal ones in both corners, and the rest of the files was the same. The
integration constraints name no reference register and do not change.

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
- each SPEF names the design, holds nets and parses as the scaling parses it,
  with a standard ``*C_UNIT``;
- the slow and fast SPEF files are the typical one at the RC corners: the
  same ``*C_UNIT``, nets and number of entries, every net total and the sums
  of ground and of coupling capacitance at 1.12 and 0.88 times the typical
  within one part in a million, and the same total resistance. The factors are
  read from sign-off's setting, as for the scaling;
- each constraint file creates both clocks and holds ``scan_en`` and
  ``test_mode`` at its mode's value;
- each signal pin's cut-out, recomputed from the LEF's own pin shapes with the
  rule above, is free of obstructions on the pin's layer, and no TopMetal1
  obstruction overlaps a supply pin;
- Metal1 to Metal5 and TopMetal1 are obstructed over the whole L outside
  those cut-outs and supply pins. A gap narrower than 2 database units is
  taken as rounding.

``tests/cases/lef_cutout_obstructed.py`` writes a copy of a views folder
whose LEF has one more obstruction, over a signal pin and its cut-out. The
check must fail on it and name the pin:

.. code-block:: sh

   python3 tests/cases/lef_cutout_obstructed.py --views build/views \
       --out build/views_cutout_obstructed --pin tap_valid
   make views-check VIEWS_OUT=build/views_cutout_obstructed

On run 019's database it failed with ``Metal3 obstructions over the pin or
access cut-out of tap_valid``, and likewise for a pin on each of the other
edges. Release 1.2's LEF, written before the fill, fails on every one of the
six layers.

``make views-check-cases`` scales a small hand-written SPEF
(``tests/cases/spef_small.spef``) to the slow corner and compares it with the
values worked out by hand. It then sees the scaling refuse a min:typ:max
triplet, a capacitance entry with a word too many and a scaled ``*C_UNIT``,
and runs the check on a copy of ``VIEWS_OUT`` whose slow SPEF is the typical
one. On a placed database with estimated parasitics the check failed on that
copy with ``ground capacitance sums to 235.981, 1.000000 times the nominal
235.981, 1.12 expected`` and passed the fast SPEF.

For development, ``VIEWS_ODB`` and ``VIEWS_OUT`` select another database and
folder. ``VIEWS_UNROUTED = 1`` accepts an unrouted database, estimates its
parasitics from placement and allows a missing GDS, and the check then reports
the views as unfit for hand-off. Without it, the target fails on a database
that has unrouted nets or no GDS beside it.

The target has run on the final database of run 020 (the fill variant's), with
extraction and the GDS, and its check passed for every file. The scaled slow
and fast SPEF files have so far been made from a placed database alone, whose
estimated parasitics hold no coupling capacitance.
