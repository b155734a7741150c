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
  or the template window ends with ``apb_slverr``, also until the pclk side
  sees the core out of reset (see Release latency below). CTRL and ABORT
  accesses end normally. An abort request that was not yet acknowledged is
  acted on after the release, in IDLE, where it only empties the tap buffer.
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

Release latency
~~~~~~~~~~~~~~~

Edges here are rising edges, numbered from 1 at the first edge of the named
clock after the named event. The counts are exact while no edge of one clock
coincides with an edge of the other. In silicon a synchroniser whose input
changes at its sampling edge may resolve one edge later.

========================================  ==============================================
Step                                      Edge
========================================  ==============================================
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
``core_rst_n`` at the next falling clk_core edge, 4.0 ns later. The pclk side
sees the core at pclk edge 3 after ``presetn`` rises, sends the control value
at edge 4, and ``tap_ready`` rises at clk_core edge 17 after ``core_rst_n``
rises.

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
signals route on Metal2 to Metal5 only. The LEF obstructs Metal1 over the
whole core, TopMetal1 over the core between its outer stripes, and Metal2 to
Metal5 where the block's own shapes lie, merged (Density and fill below gives
how much of each layer is left free). TopMetal2 carries no obstruction, so the
chip must time the coupling of any TopMetal2 wire that it runs over the block.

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

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]`` and hold 3,244
scan flops.

=====  =====  ==========================================================  =========================================================
Chain  Flops  Head                                                        Tail
=====  =====  ==========================================================  =========================================================
0      406    ``u_template_memory.write_word[60]``                        ``u_template_memory.write_word[186]``
1      406    ``u_template_memory.write_word[178]``                       array ``head[11]``
2      406    array ``head[9]``                                           ``u_chip_window.g_survivor[0].g_chip[2].y_re[6]``
3      406    ``u_chip_window.g_survivor[0].g_chip[2].y_re[5]``           array ``product_index[5]``
4      405    array ``product_index[0]``                                  ``u_chip_window.g_survivor[1].g_chip[3].y_im[2]``
5      405    array ``g_row[1].g_column[3].u_cell.product_re_sum[5]``     array ``g_row[0].g_column[2].u_cell.product_im_sum[9]``
6      405    array ``g_row[0].g_column[2].u_cell.product_im_carry[9]``   array ``out_corr[20]``
7      405    array ``out_corr[47]``                                      ``u_apb_regs.apb_rdata[11]``
=====  =====  ==========================================================  =========================================================

In the table ``array`` stands for ``u_correlator_array``. Chains 0 to 6 are
clocked by ``clk_core`` alone. Chain 7 passes from
``clk_core`` to ``pclk`` through the one lockup latch, ``scan_lockup_7``
(``sg13g2_dllrq_1``, open while ``clk_core`` is low), and ends in the APB
registers. The chains were traced on the sign-off netlist of run 016, and the
stitching comes from placement.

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

The block carries no fill, so the kit's density rules can only be met on the
chip. The chip's filler can add shapes in the block's free area but cannot
remove any, and the block must therefore stay below the kit's maxima by
itself. It does, with a wide margin on every layer.

We measure the block's own coverage with ``make check-density``, which runs
``scripts/density.py`` on the ECO round's final GDS (``PYTHON_EXE`` names a
Python with the klayout module, and ``PDK_ROOT`` must be set). The script
reads the layer numbers, the window size and the window step from the kit's
density rule deck, and the rule values from the kit's rule tables in the same
order of precedence as the deck. It fails when a figure is above its maximum
and is not accepted with a written cause, and when the GDS, the deck, a rule
value, the die outline or the SRAM layout is missing or no window is measured.
No figure is accepted at present. The figures here are from the ECO round's
GDS of run 018. The kit's deck itself is not run on the
block, because without fill it would report every minimum.

Shapes are counted as the deck counts them:

- Activ is 1/0 with its filler (1/22) and mask (1/20) datatypes, and GatPoly
  is 5/0 with its filler (5/22).
- Metal1 to TopMetal1 are the drawing (n/0) and filler (n/22) datatypes less
  the slits (n/24). Pin shapes (n/2) are left out as in the deck, and every
  pin is drawn on n/0 as well.
- The hierarchy is flattened. The flow's GDS contains the SRAM layout itself,
  merged from the kit's GDS, and not just a reference, so the four SRAMs are
  counted. The script fails if the SRAM cell is empty.
- Coverage is taken over the L (1,285,510 um2, the die outline on 189/4 in
  the top cell) rather than the box, because the notch belongs to the chip.

The windows are 800 x 800 um at the deck's step of 400 um, placed on the box
as the deck places them: a grid from the south-west corner, a row that ends on
the north edge and a column that ends on the east edge. The deck drops windows
that reach past the box, and so do we. That leaves eight windows, with their
south-west corners at x = 0, 400 and 800 um and at x = 804.16 um, each with
y = 0 and y = 269.74 um. A window's coverage is taken over its part inside the
L. The deck divides by the whole window, so for the six windows that overlap
the notch our figure is the higher one, before the chip adds what it places in
the notch.

On the chip the windows are anchored to the chip's origin, not to the block.
At a 100 um step (``--step 100``) the highest window of each layer rose by at
most 2.2 points (Metal4, to 24.51%), so the margins do not depend on where the
chip's grid falls.

=========  ========  =======================  ================  ==============  =============  =====================
Layer      Global    Global maximum           Highest window    Without SRAMs   Window at      Window maximum
=========  ========  =======================  ================  ==============  =============  =====================
Activ      31.87%    55% (AFil.g1)            33.45%            33.45%          800, 269.74    65% (AFil.g3)
GatPoly    18.26%    none                     18.61%            18.61%          800, 0         none
Metal1     26.91%    60% (M1.k)               29.00%            21.25%          400, 269.74    75% (MFil.k)
Metal2     13.17%    60% (Mn.k)               19.18%            2.52%           0, 0           75% (MFil.k)
Metal3     18.13%    60% (Mn.k)               27.09%            8.70%           0, 0           75% (MFil.k)
Metal4     10.01%    60% (Mn.k)               22.33%            2.93%           0, 0           75% (MFil.k)
Metal5     5.76%     60% (Mn.k)               14.48%            14.48%          0, 0           75% (MFil.k)
TopMetal1  5.64%     70% (TM1.d)              5.99%             5.99%           400, 0         none
=========  ========  =======================  ================  ==============  =============  =====================

A window is named by its south-west corner in um. TM1.d is a global rule, and
the deck has no window rule for TopMetal1 or GatPoly. No window is above a
maximum. The highest Metal2 to Metal4 windows are the west ones, which hold
the SRAM column, and most of their coverage is the SRAMs' own. Within its own
footprint the SRAM covers at most 46.3% of a layer (Metal4), which is below
every maximum, so no window over the SRAMs can exceed one because of them.

What the chip's fill must cover:

- The block's free area inside the L on Activ, GatPoly and Metal1 to
  TopMetal1. The block alone is below the global minimum on Activ, Metal1 to
  Metal5 and TopMetal1, and below the window minimum on Metal2 to Metal5 in
  every window (table below), so the fill must add shapes inside the block as
  well as around it.
- The notch, which is not part of the block. It holds the receive ADC's clock
  and reference block and is filled with the chip.
- TopMetal2 over the whole block, which belongs to the chip.

The kit asks for no fill keep-out around its SRAM. The macro's datasheet gives
none, and its GDS carries none of the markers that the kit's filler scripts
respect (the nofill datatype 23 of each layer, TRANS, or the metal fill
blockage on 160/0). The SRAM's LEF obstructs Metal1 and Metal3 over the whole
macro and Metal2 and Metal4 by shapes. A filler that spaces its shapes from
drawn shapes therefore treats the SRAMs like the rest of the block.

The block's LEF does not leave this space to a filler that works from the
abstract. Its obstructions cover the share of the L given below.

=========  ===============  ==========================================
Layer      Obstructed       Extent
=========  ===============  ==========================================
Metal1     95.3%            the whole core, free only at the die edge
Metal2     86.0%            merged from the block's shapes
Metal3     87.2%            merged from the block's shapes
Metal4     52.4%            merged from the block's shapes
Metal5     26.4%            merged from the block's shapes
TopMetal1  94.6%            the whole core between the outer stripes
TopMetal2  none
=========  ===============  ==========================================

In the east window (804.16, 0) the LEF leaves 13.7% of Metal2 free, while that
window needs 14.8 more points of Metal2 to reach 25%. It leaves 3.3% of Metal1
and 5.0% of TopMetal1 free. The chip's fill must therefore be placed from the
block's GDS, spaced from its shapes as the kit's KLayout filler does, and not
from the LEF. Trials with the kit's filler (below) show that its fill is not
enough for the window minimum on Metal2 and Metal3 in the block's north-east.

For information, the minimum rules and the block's figures against them. A
minimum marked below must be brought up by the chip's fill.

=========  =============  ==============  ==============  ===============  ==============
Layer      Global min.    Block           Window min.     Lowest window    Window at
=========  =============  ==============  ==============  ===============  ==============
Activ      35% (AFil.g)   31.87%, below   25% (AFil.g2)   31.49%           0, 269.74
GatPoly    15% (GFil.g)   18.26%          none            18.10%           0, 0
Metal1     35% (M1.j)     26.91%, below   25% (MFil.h)    26.34%           804.16, 0
Metal2     35% (Mn.j)     13.17%, below   25% (MFil.h)    10.16%, below    804.16, 0
Metal3     35% (Mn.j)     18.13%, below   25% (MFil.h)    13.78%, below    804.16, 0
Metal4     35% (Mn.j)     10.01%, below   25% (MFil.h)    3.92%, below     804.16, 0
Metal5     35% (Mn.j)     5.76%, below    25% (MFil.h)    1.50%, below     804.16, 0
TopMetal1  25% (TM1.c)    5.64%, below    none            5.64%            0, 269.74
=========  =============  ==============  ==============  ===============  ==============

The global minima apply to the whole chip, so the chip can also make them up
outside the block. The window minima apply to every window, and those that
fall inside the block need fill in it.

We ran the kit's KLayout filler on a copy of the ECO round's GDS with
``make fill-trial``. The filler fills only inside the holes of a seal ring
(EdgeSeal, 39/0), which the block does not have, so the target first draws a
5 um ring around the die outline in the copy. The filler then runs in batch
with its default settings and places fill on Activ, GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2 inside the L. ``scripts/density.py --minima`` measures
the filled copy as above and fails on every global or window figure below its
minimum as well. The target fails when the kit's filler or klayout is missing,
when the filler does not finish within an hour or adds no shape on one of its
layers, and when the measurement fails. The run takes about 9 minutes on one
thread. The filled copy is a trial only, and the released GDS stays without
fill.

=========  ========  ==============  ===============  ==============  ================
Layer      Global    Global min.     Lowest window    Window at       Highest window
=========  ========  ==============  ===============  ==============  ================
Activ      33.00%    35%, below      32.77%           804.16, 0       34.40%
GatPoly    18.94%    15%             18.48%           804.16, 269.74  19.35%
Metal1     28.44%    35%, below      27.52%           804.16, 0       30.83%
Metal2     19.41%    35%, below      13.82%, below    804.16, 269.74  25.86%
Metal3     22.43%    35%, below      18.12%, below    804.16, 269.74  28.93%
Metal4     26.39%    35%, below      17.17%, below    804.16, 269.74  38.99%
Metal5     28.92%    35%, below      25.73%           0, 0            30.17%
TopMetal1  31.92%    25%             31.53%           0, 269.74       32.67%
=========  ========  ==============  ===============  ==============  ================

No figure comes near a maximum. After the kit's filler the window minimum is
still not met on Metal2, Metal3 and Metal4 in the six windows at x = 400, 800
and 804.16 um. Only the two west windows, which hold the SRAM column, reach
25% on these layers.

The room is there, and the filler's pattern uses little of it. We measured the
window at (804.16, 269.74) once with KLayout, outside the target. The area
that lies 0.42 um clear of the block's shapes and takes a 1 um square is 38.1%
of the window on Metal2, 32.0% on Metal3 and 75.4% on Metal4, while the filler
added 2.3 points of Metal2, 1.8 of Metal3 and 12.3 of Metal4 there. In batch
the filler keeps 1.5 um (Metal1, Metal2) or 2.0 um (Metal3 to Metal5) between
its squares. Its 1 um squares therefore cover at most 16% or 11% of the area
they fit in, and its larger squares (3.5 um and 4 um) fit only in the wider
gaps between the block's wires. The spacing can be lowered to the rule's 0.42
um only in the filler's dialog in the GUI, so ``make fill-trial
FILL_TRIAL_DISTANCE=0.42`` hands the filler a run-time copy of its macros,
outside the repository, with every metal distance set to 0.42 um. That run
takes about 8 minutes and gives:

=========  ========  ==============  ===============  ==============  ================
Layer      Global    Global min.     Lowest window    Window at       Highest window
=========  ========  ==============  ===============  ==============  ================
Metal1     34.88%    35%, below      33.36%           800, 0          38.19%
Metal2     29.52%    35%, below      21.11%, below    800, 269.74     37.21%
Metal3     31.30%    35%, below      24.67%, below    800, 269.74     36.64%
Metal4     52.29%    35%             44.11%           800, 269.74     59.91%
Metal5     58.53%    35%             51.05%           0, 0            61.75%
=========  ========  ==============  ===============  ==============  ================

Metal4 and Metal5 then meet every minimum, but the two north-east windows
(x = 800 and 804.16 um, y = 269.74 um) stay below 25% on Metal2 (21.11% and
21.22%) and Metal3 (24.67% and 24.70%). The filler places its squares on a
fixed grid, so it uses only part of the free room there. Those two window
minima remain open for the chip's fill, which needs a filler that follows the
gaps between the block's wires more closely. The dense fill also brings
Metal5 in the block to 58.53%, so a fill this dense over the whole chip would
come close to the global maximum of 60% (M5.k).

The global minima are not met inside the block on Activ and Metal1 to Metal5
either, and the chip must make them up outside it. The filler added only 1.1
points of Activ. Its Activ squares keep 1.1 um from GatPoly and Cont and 1.0
um from every NWell edge, which leaves little room in the cell rows. On
TopMetal2, which belongs to the chip, the filler covered 46.36% of the L with
5 x 10 um squares, between TM2.c (25%) and TM2.d (70%). Whether the chip fills
TopMetal2 over the block is the chip's choice.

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

============================  ====================================================  ======================
Figure                        Value                                                 Run
============================  ====================================================  ======================
``clk_core`` mean arrival     2.82, 1.73, 1.12 ns                                   019, ``check-clock``
``clk_core`` spread           0.37, 0.23, 0.16 ns                                   019, ``check-clock``
``clk_core`` clock tree path  2.72, 1.72, 1.15 ns                                   019, timing models
``pclk`` mean arrival         2.85, 1.78, 1.20 ns                                   019, ``check-clock``
``pclk`` clock tree path      2.74, 1.72, 1.16 ns                                   019, timing models
SRAM clock lead               0.681 to 0.683, 0.411 to 0.413, 0.261 to 0.264 ns     019, ``check-clock``
Reset release latencies       ``tap_ready`` at clk_core edge 17 at start-up,        bench
                              first APB transfer at pclk edge 4 (Resets)
Chip inputs, 2.8 ns           +1.989 / +0.580, +2.819 / +0.288, +3.280 / +0.108     019, ``port_slack.py``
Tap inputs, 3.1 ns            +0.949 / +0.593, +2.059 / +0.309, +2.696 / +0.136     019, ``port_slack.py``
``tap_ready``, 3.1 ns         +2.368 / +1.055, +2.875 / +0.622, +3.144 / +0.410     019, ``port_slack.py``
``run_en``, 3.5 ns            +1.644 / +0.713, +2.347 / +0.351, +2.744 / +0.152     019, ``port_slack.py``
Decisions, 2.8 ns             +2.838 / +0.620, +3.278 / +0.361, +3.516 / +0.230     019, ``port_slack.py``
APB inputs, 12.5 ns           +7.420 / +0.363, +9.341 / +0.202, +10.412 / +0.101    019, ``port_slack.py``
APB outputs, 12.5 ns          +11.098 / +0.597, +11.579 / +0.338, +11.854 / +0.199  019, ``port_slack.py``
Reset ports, one period       +6.516, +6.709, +6.812 (setup only)                   019, ``port_slack.py``
Shift hold, pclk to clk_core  +0.550, +0.256, +0.094 ns                             019, ``port_slack.py``
Shift hold, clk_core to pclk  +0.835, +0.368, +0.110 ns                             019, ``port_slack.py``
Static IR drop                0.142% (1.7 mV)                                       019, sign-off
Cell power, busy and idle     18.43 and 1.89 mW, idle 10.24% of busy                019, ``check-power``
SRAM power                    8.26 of 24.95 mW (33%)                                019, sign-off
Largest pin partial metal     239.84 um2 on one pin's net                           019, ``make views``
Highest window coverage       32.68% Activ, 28.37% Metal1, 26.91% Metal3            019, ``check-density``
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
bloated and merged by the abstract writer, rather than whole layers, because
``-bloat_occupied_layers`` would also obstruct TopMetal2 over the whole box.
On Metal1 and TopMetal1 the merged shapes still cover nearly the whole core
(Density and fill gives each layer's share). The top must time the coupling
of any wire that it routes over the block.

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

The target has run on the final database of run 016 (the ECO round's), with
extraction and the GDS, and its check passed for every file.
