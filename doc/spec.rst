CCK demodulator specification
=============================

``cck_demod`` is the channel-matched CCK maximum-likelihood demodulator of the
multipath 802.11b receiver. It takes timing-locked 6-bit I/Q chips at
11 Mchip/s, builds 64 channel-matched templates once per packet from eight
channel taps, and decides each 8-chip CCK symbol at 11 Mbit/s by a search that
keeps the best S of 256·S path hypotheses. It is hardened as one flat block on
IHP SG13G2 at 143 MHz (6.993 ns, 13 cycles a chip).

The ports, registers and the outcome of every request that can meet another
are in the interface description. This note covers the arithmetic, the
pipeline, the control, the floorplan and the budgets. The NumPy model in
``model/`` is the bit-exact reference for every number given here.

The CCK code set, its bit mapping and the DQPSK rule for phi1 follow IEEE Std
802.11-2016, clause 16 (HR/DSSS PHY), subclause "Spreading sequences and
modulation for CCK modulation at 5.5 Mb/s and 11 Mb/s". The Barker sequence is
the one of clause 15 (DSSS PHY), subclause "Spreading sequence".

Parameters
----------

========================  =======  ==================================================
Name                      Value    Meaning
========================  =======  ==================================================
``S``                     2        survivor rows; 1 to 3 allowed, throughput unchanged
chips per symbol          8
cycles per chip           13       clk_core cycles with run enable high
cycles per symbol         104
templates per symbol      64       one a cycle
taps                      8        complex, 8-bit signed
========================  =======  ==================================================

Number formats
--------------

All values are two's complement unless marked unsigned. A complex value is
packed real part first, ``{re, im}``.

=====================  ======  ===================  ===================================
Quantity               Bits    Range                Note
=====================  ======  ===================  ===================================
chip r                 6       [-32, 31]            from the front end
tap h                  8       [-128, 127]
rotated tap sum G      12      [-1022, 1022]        sum of up to eight rotated taps
template sample t, u   6       [-32, 31]            after rounding and saturation
head energy E          18      [0, 16384]           unsigned field
window y               7       [-64, 63]            r minus the rotated tail
row sum C              17      [-32768, 32768]      eight products of at most 4096
candidate value V      18      [-65536, 65536]      plus or minus 2Re or 2Im of C
metric m               20      [-229376, 65536]
path metric PM         20      [-147456, 0]         renormalised, best is 0
=====================  ======  ===================  ===================================

The path-metric bound holds because the second best of a search is never worse
than the second best candidate of survivor 0, whose path metric is 0. That
candidate is at least -65536 - 16384, and the best is at most 65536.

Rotation by j^a maps (x, y) to (x, y), (-y, x), (-x, -y) and (y, -x) for
a = 0, 1, 2 and 3.

Templates
---------

The base codeword index ``c`` (0 to 63) packs the three QPSK phases,
``c = 16·q2 + 4·q3 + q4``, each in quadrants. Chip n of the base codeword
(phi1 = 0) is j^a[n] with

=====  ==============  =====  ==============
Chip   a[n] mod 4      Chip   a[n] mod 4
=====  ==============  =====  ==============
0      q2 + q3 + q4    4      q2 + q3
1      q3 + q4         5      q3
2      q2 + q4         6      q2 + 2
3      q4 + 2          7      0
=====  ==============  =====  ==============

Chip 0 is sent first. The template of codeword c is its convolution with the
taps, ``G[n] = sum over l of j^a[n-l]·h[l]`` for n = 0 to 14 and
0 <= n-l <= 7. Each part of G is quantised by the packet's template shift
``sh`` (0 to 7):

- ``round(v) = sign(v)·((|v| + half) >> sh)``, with ``half = 2^(sh-1)`` for
  sh > 0 and 0 for sh = 0, which rounds half away from zero;
- the result saturates to [-32, 31].

The head is t[n] = Q(G[n]) for n = 0 to 7 and the tail u[n] = Q(G[8+n]) for
n = 0 to 6. The head energy is ``E = sum of re(t[n])^2 + im(t[n])^2`` over the
head.

The header's last symbol is the 11-chip Barker sequence
(+1, -1, +1, +1, -1, +1, +1, +1, -1, -1, -1), chip 0 first, as quadrants
b[m] = 0 for +1 and 2 for -1. Its tail, which falls on the first seven chips of
PSDU symbol 0, is ``v[n] = Q(sum over l of j^b[11+n-l]·h[l])`` for n = 0 to 6
and 0 <= 11+n-l <= 10. It is built at phase 0; the header phase is applied at
the subtraction.

Template memory layout
~~~~~~~~~~~~~~~~~~~~~~

Four 64x64 SRAMs hold one word each per codeword, at address c. The fields read
in every search cycle sit on the high bits, which are the pins nearest the
channel mouths. Unused bits are written 0.

=====  ==========================================  ==========================
SRAM   Bits                                         Read
=====  ==========================================  ==========================
M0     t0 [63:52], t1 [51:40], t2 [39:28],          every search cycle
       t3 [27:16]
M1     t4 [63:52], t5 [51:40], t6 [39:28],          every search cycle
       t7 [27:16]
M2     E [63:46], u0 [45:34], u1 [33:22],           every search cycle (E),
       u2 [21:10]                                   tail fetch (u0 to u2)
M3     u3 [63:52], u4 [51:40], u5 [39:28],          tail fetch
       u6 [27:16]
=====  ==========================================  ==========================

Each 12-bit sample field is ``{re[5:0], im[5:0]}``. 198 of the 256 bits are
used.

The builder writes a codeword's four words at one edge, in a one-cycle pulse
that it does not repeat. An APB template read meets it only in the run-on of
a build after a chip error. With run enable high the write takes the SRAM
cycle and the read issues one cycle later. With run enable low the held
builder keeps its write pending, so the read goes first and completes.

Search
------

Symbol k is chips 8k to 8k+7 counted from the chip marked ``chip_first``, and
its window r[0..7] is those chips in order.

Survivor state
~~~~~~~~~~~~~~

Each survivor s (0 to S-1) holds:

======  ======  ==============================================================
Field   Bits    Meaning
======  ======  ==============================================================
valid   1       takes part in the search
PM      20      path metric
c       6       codeword of its last symbol
Q       2       absolute phase of its last symbol, quadrants
P       2       absolute phase of the symbol before it (its parent's Q)
u       84      tail of codeword c, unrotated
======  ======  ==============================================================

At ``chip_first`` survivor 0 becomes {valid 1, PM 0, c 0, Q = P =
``chip_phase``, u = Barker tail v} and every other survivor becomes invalid
with all fields 0. Survivor 0 then stands for the header's last symbol, which
is never decided.

Metric
~~~~~~

For every codeword c (in index order, one a cycle), every valid survivor s and
every rotation r (0 to 3):

- ``y_s[n] = r[n] - j^Q_s·u_s[n]`` for n = 0 to 6, and ``y_s[7] = r[7]``;
- ``C = sum over n of conj(t_c[n])·y_s[n]``;
- ``V_r`` is 2re(C), 2im(C), -2re(C), -2im(C) for r = 0, 1, 2, 3, which is
  ``2re(j^-r·C)``;
- ``m = V_r - E_c + PM_s``;
- the hypothesis index is ``h = 4S·c + 4s + r``.

The S best candidates are those with the largest m, and on equal m the lowest
h. Candidates of an invalid survivor never take part. Because index order is
cycle order, a candidate held from an earlier cycle beats a new one of equal
metric.

The dropped term ``|y_s|^2`` differs between survivors, so the metric is the
specification's, not the exact likelihood. The model and the RTL use the same
metric.

Survivor update
~~~~~~~~~~~~~~~

After codeword 63 the S best, ordered best first, become the new survivors:
survivor i takes valid 1, ``PM = m_i - m_0``, the codeword c and ``Q = r`` of
its hypothesis, ``P = Q`` of its parent survivor s, and the tail u of codeword c
from the template memory.

Decision
~~~~~~~~

After the search of symbol k >= 1 the block decides symbol k-1 from the old
survivor that is the parent of new survivor 0. After the search of the
packet's last symbol K-1 it also decides symbol K-1 from new survivor 0. A
one-symbol packet gives one decision.

A decision of symbol k from survivor fields (c, Q, P) is

- ``dq = (Q - P - 2·(k mod 2)) mod 4``, which removes the extra 180 degrees of
  odd-numbered symbols;
- d0 d1 from dq: 0 gives 00, 1 gives 01, 2 gives 11, 3 gives 10;
- d2 d3 = c[5] c[4], d4 d5 = c[3] c[2], d6 d7 = c[1] c[0];
- ``dec_data[i] = d_i``, so bit 0 carries the first bit in time.

P is the phase of the parent on the decided path, so phi1 is decoded against
the path that the search chose, not against the previous decision. For symbol
0, P is ``chip_phase``.

Pipeline
--------

Cycles are enabled clk_core cycles, counted from the edge that captures a
symbol's eighth chip in the chip port register (cycle 0).

=========  ==================================================================
Cycle      Step
=========  ==================================================================
1          window complete; SRAM address of codeword 0 registered
2          y_s registered; SRAMs sample address 0
3          template 0 in the capture registers at the SRAM pins
4          template 0 in the transport register at the array
5          products registered
6          partial sums registered
7          row sums C_s registered
8          candidate metrics registered
9          best S of this cycle registered
10         running best S includes template 0
73         running best S includes template 63
74         new survivors registered, decision decoded
75         decision in ``dec_data``, ``dec_valid`` high
75 to 79   tail fetch of the new survivors' codewords
=========  ==================================================================

Symbol k's decision leaves its output register at cycle 75 after the last chip
of symbol k+1, within the required 80. The tails are in place by cycle 79, well
before cycle 105, when the next window is swapped. Every stage added to this
path costs one cycle of the margin of 5, and this table is kept current.

On the packet's last symbol the decision of symbol K-2 leaves at cycle 75 and
that of symbol K-1 at cycle 76. A one-symbol packet gives its one decision at cycle
76. A ``chip_first`` that comes after READY is reached decodes normally even
if the front end broke the 1,200-cycle lead, because only the build needs
the time; before READY it is an error.

Unit boundaries
~~~~~~~~~~~~~~~

The arithmetic core is three units with fixed latency. Each stage register is
clocked by the unit's gated clock, so a held run enable holds the whole
pipeline. Signals are named at the unit's ports.

``correlator_array`` takes, in cycle 3, ``in_valid``, ``in_index[5:0]``,
``in_head[95:0]`` (t_n at ``[95-12n -: 12]``), ``in_energy[17:0]`` and the
window ``y[S*112-1:0]`` (y_s[n] at ``[(8s+n)*14 +: 14]``, ``{re, im}``, held
steady for the whole search). It registers them at cycle 4 and gives
``out_valid``, ``out_index`` and ``out_corr[S*34-1:0]`` (C_s at
``[34s +: 34]``) registered at cycle 7, and ``out_energy`` one cycle earlier,
at cycle 6. Each cell registers its product at cycle 5 as two carry-save
vectors of the unsigned row total U, whose product is exactly U - 8032. The
half-row sums at cycle 6 reduce eight such vectors with full adders ahead of
one carry-propagate add, and the row sums at cycle 7 take off the eight
offsets.

``metric_unit`` registers PM_s - E beside the row sums at cycle 7, so the
metric stage is one add. It takes those signals with
``path_metric[S*20-1:0]`` and ``survivor_valid[S-1:0]`` and gives, registered
at cycle 8, ``out_valid``, ``out_index`` and for candidate j = 4s + r
``out_metric[20j +: 20]``, ``out_cand_valid[j]`` (equal for the four
candidates of a survivor) and ``out_rank[2j +: 2]``. The rank is the place of
rotation r among the four candidates of survivor s, best first. It follows
from C_s alone because the four share PM - E: the signs of re(C) and im(C),
the sign of re(C) - im(C) and the sign of re(C) + im(C) decide it, with equal
values going to the lower rotation.

``best_select`` takes the cycle-8 signals and ``clear``, which empties the
running set at the edge where it is high (cycle 1 of each search). Each
survivor's candidates, ordered by rank, form a sorted list, and the best S of
the cycle is a merge of the S lists, registered at cycle 9. The running set
merges them at cycle 10. Both merges keep the first list's entry on equal
metrics, which is the lower hypothesis index. Its outputs are the running set, best first: ``best_valid[i]``,
``best_metric[20i +: 20]``, ``best_codeword[6i +: 6]``,
``best_survivor[2i +: 2]`` and ``best_rotation[2i +: 2]``.

Control
-------

Packet states
~~~~~~~~~~~~~

=======  =====================================================================
State    Meaning
=======  =====================================================================
IDLE     no packet; the template memory is readable over APB
TAPS     collecting taps 0 to 7
BUILD    writing 64 templates and the Barker tail, at most 1,100 cycles
READY    waiting for ``chip_first``
RUN      framing chips into symbols and searching
FLUSH    finishing the last search and its two decisions
=======  =====================================================================

A packet starts at the enabled edge at which the core takes its first tap from
the buffer; that edge counts it and samples the template shift for the whole
packet. The eighth tap starts BUILD. READY follows when the
last template is written. ``chip_first`` in READY starts RUN at chip 0 of
symbol 0 and loads survivor 0. Each eighth chip starts a search. ``chip_last``
on an eighth chip starts FLUSH, which ends in IDLE after the last decision.

Chips without ``chip_first`` are ignored in IDLE, TAPS, BUILD, READY and
FLUSH, because a timing-locked front end sends header chips during the build
and may send more after ``chip_last``. Errors are counted in these cases, and
each one ends the packet at once with no further decision:

- ``chip_first`` outside READY (in RUN it is a framing error);
- ``chip_last`` on a chip that is not the eighth of a symbol;
- a tap transfer in BUILD, READY or RUN. That tap is tap 0 of a new packet,
  which is counted.

Error conditions that meet at one edge count as one error. A tap that waits in
the buffer at the edge of a chip error is kept: in IDLE it starts a packet at
that edge, in TAPS at the next enabled edge.

A build stops at every edge at which a tap enters the tap store, the edge that
would start it included, because that tap shifts the store and reloads the
shift. A chip error in BUILD leaves the build running on in IDLE to its end.

A tap transfer in FLUSH waits in the tap buffer until IDLE. The last tap must
come at least 1,200 enabled cycles before ``chip_first``; the build takes at
most 1,100.

Abort
~~~~~

Abort is a four-phase level request from the APB side. The clock-domain
crossing acts only on the rising edge of the synchronised request, so a reset
of either side, which drops the request or restarts its synchroniser at 0,
never makes an abort. The rising edge sets a pending flag in the free-running
part of clk_core. The sequencer takes it on its next enabled edge, in any
state: the packet ends with no further decision, the state becomes IDLE, and
the tap buffer is emptied, including a tap accepted in that cycle. Only then is
the acknowledge raised, so an abort written while run enable is low waits, and
the packet never outputs another decision. Abort is not counted as an error.

Run enable
~~~~~~~~~~

``run_en`` is registered at its port in four copies, each of which drives the
enables of a group of unit clock gates. With run enable low at an edge, every
gated stage holds at the next edge: the sequencer, the window, the array, the
search, the survivors, the decision register, the builder and the SRAM clocks.
The port registers and handshakes, the tap buffer, the ``dec_valid`` register,
the reset synchronisers, the clk_core side of every APB crossing and the
whole pclk domain stay clocked.

The template memory's gate also opens for a pending APB read, so reads complete
with run enable low. ``dec_valid`` is registered from the decision strobe and
the run-enable copy, so it is high for exactly one cycle per decision.

Clock gating
~~~~~~~~~~~~

Two levels, each an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with
its test enable on ``scan_en``:

- unit gates, enabled by a run-enable copy, one for each unit;
- bank gates below them, enabled by activity: window load, search pipeline,
  build, tail fetch and survivor update.

Every gate is also open while the core reset is asserted, so each register
below it takes its reset value at a clock edge as well as at the reset's
falling edge. A simulation whose reset starts low has no falling edge, and
registers behind a closed gate then kept their random start values.

Resets
~~~~~~

``core_rst_n`` and ``presetn`` each pass a two-stage synchroniser in their own
domain (asynchronous assert, synchronous release). In test mode the raw port
drives the reset. The pclk side sees the core's reset only through a two-stage
pclk synchroniser of the core's reset level (``u_apb_regs.u_core_up_sync``),
which only the APB reset clears, to 1. The core reset's assertion and release
so reach every pclk register at the same pclk edge. The minimum lengths and the behaviour of each port during a
reset are in the interface description.

Status error flag
-----------------

STATUS bit 4, ERROR, tells firmware whether an error has ended a packet since
the last packet that ended normally (Interface description, Registers). It is
one register of the sequencer, ``error_flag``, on the sequencer's unit clock,
which the run-enable copy ``run[3]`` gates. The flag therefore changes only
at enabled clk_core edges and holds with run enable low, as the packet state
does.

==============  ====  =================================  ==========================================
Register        Bits  Reset                              Meaning
==============  ====  =================================  ==========================================
``error_flag``  1     0, by ``core_rst_n`` through the   an error event has acted since the last
                      core reset synchroniser            normal end
==============  ====  =================================  ==========================================

``presetn`` does not reach the flag, so a reset of the APB side alone leaves
it as it was.

Events
~~~~~~

The flag follows the events of the packet states (sections Packet states and
Abort) as the sequencer sees them at an enabled edge:

==================================  ======================================================
Event                               Sequencer signals at the edge
==================================  ======================================================
tap in BUILD, READY or RUN          ``tap_available`` in BUILD, READY or RUN
``chip_first`` outside READY        ``chip_start`` in any state but READY
``chip_first`` with ``chip_last``   ``chip_start`` and ``chip_end``
``chip_last`` off an eighth chip    ``chip_end`` without ``symbol_end``, in RUN
abort                               ``abort_pending``
normal end                          the 75th enabled edge in FLUSH
==================================  ======================================================

The first four are the error events. They are exactly the events that
``error_count`` (ERRORS) counts, and each ends the packet. The normal end is
the edge at which the packet's last decision leaves, ``emit`` in search
cycle 75 of FLUSH. Counted from the capture of the packet's last chip, it is
enabled edge 76 (Pipeline), and ``dec_valid`` rises at the same edge.

Cycle rules
~~~~~~~~~~~

At every clk_core edge the flag takes the value of the first row that
applies:

=======================================  =============================
Condition at the edge                    ``error_flag`` after the edge
=======================================  =============================
core reset asserted                      0
``run[3]`` low, the edge is not enabled  unchanged
an abort pending                         unchanged
an error event                           1
the normal end                           0
none of these                            unchanged
=======================================  =============================

The core reset clears the flag asynchronously when ``core_rst_n`` falls and
releases it at the second clk_core edge after ``core_rst_n`` rises. The order
of the rows has these consequences:

- An abort wins over an error at the same edge, as it does for ERRORS. A tap
  that the sequencer sees at the edge that takes an abort is emptied with the
  tap buffer, is not counted and leaves the flag unchanged. A tap accepted at
  the port at that edge is dropped by the same flush and never reaches the
  sequencer.
- An error wins over the normal end, because ``emit`` requires that no packet
  ends. An error event in the flush's last cycle sets the flag and the last
  decision does not leave. An abort in that cycle leaves the flag as it was.
- An error with the flag set, and a normal end with the flag clear, leave it
  as it was.

At the ports, an error chip captured at edge n acts at edge n+1, which is
always enabled because the front end sends chips only with run enable high.
A tap transferred in BUILD, READY or RUN acts at the first enabled edge after
its transfer, so with run enable low it waits in the tap buffer and the flag
sets when run enable rises. A normal end that falls on a low of run enable
waits for the next enabled edge in the same way.

STATUS word and read path
~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS is ``{27'd0, error_flag, run[3], state_code}``.

=====  ============  ======================================
Bits   Field         Source
=====  ============  ======================================
2:0    state         ``state_code``, the packet state
3      run enable    ``run[3]``, the sequencer's copy
4      ERROR         ``error_flag``
31:5   0
=====  ============  ======================================

A STATUS read crosses to clk_core through the read handshake, whose clk_core
side is free-running, so it completes with run enable low. At the clk_core
edge where the request is answered, the register mux selects ``status``
(register select 2) and ``response_data`` takes the word as it was before
that edge. The pclk side returns it when the acknowledge arrives. A read
therefore returns the flag of one clk_core cycle between its request and its
answer, and a read that meets a change returns the old or the new value
(Interface description, Where requests meet).

Floorplan
---------

The outline is an L whose bounding box is 1.5 wide by 1 high, with the
south-west quarter notched out for the receive ADC's clock and reference block.
The notch holds no row, wire, pin or fill. The outline's size follows from the
synthesised area at 52% utilisation of the L's core, derived in the section
on the outline below, and is frozen with the RTL.

- The four SRAMs form a column in the north arm, flush with the west core edge,
  in R0 and MX only: M0 (R0, pins down) at the top, channel A, M1 (MX, pins
  up), M2 (R0, pins down) back to back with M1, channel B, M3 (MX, pins up)
  just above the notch. Both channels open east.
- Channel A holds the M0 and M1 capture and write registers and the head
  transport. Channel B holds the M2 and M3 registers, the chip, tap and run
  enable port registers and the template builder.
- The west pins sit at channel B's height. Decisions leave on the east edge,
  APB on the north edge, test pins on the south edge of the east arm, and the
  core clock and reset on the notch's east edge near the inner corner.
- The correlator array sits east of the channel mouths, columns in chip order.
  The search, survivors and decision unit sit south of it around the inner
  corner. APB sits in the north-east corner under its pins.

Outline
~~~~~~~

``flow/floorplan.py`` sizes the outline from the synthesised netlist. The
standard-cell area counts the logic without ABC's buffers, one tie cell for
each tied pin and the scan flops' extra area (64 against 49 um2 a flop). With
the box W by H = W/1.5, margins mx and my between die and core, and the notch
W/2 by H/2, the L core is ``(W - 2mx)(H - 2my) - WH/4``, and W follows from
setting that equal to the cell and SRAM area over 0.52. The figures below are
from the netlist of commit 9260e40, at which the RTL and the outline are
frozen. From there on, an RTL change needs a reason from a report, a review or
a failing test, named in its commit, and the outline does not change.

================================  =====================================
Figure                            Value
================================  =====================================
standard cells                    435,470 um2 (3,244 scan flops)
SRAMs                             201,957 um2 (4 x 784.48 x 64.36 um)
L core needed at 52%              1,225,821 um2
L core drawn                      1,228,019 um2 (51.91%)
die box                           1,604.16 x 1,069.74 um
notch                             802.08 x 536.76 um
die area                          1,285,510 um2 (the box less the notch)
margins                           10.08 um (21 sites), 11.34 um (3 rows)
north arm core                    1,584.00 x 510.30 um
channel A                         124.64 um high
channel B                         120.96 um high
================================  =====================================

The arm's core holds four SRAMs of 64.36 um (257.44 um), 3.58 um between M1
and M2 and 3.68 um below M3 (15.02 um above the notch edge), which leaves
245.60 um for the two channels, about 120 um each and twice the 60 um
minimum. Rows start on multiples of the
3.78 um row height, so the channel edges move by up to one row from half the
spare height.

Power grid
~~~~~~~~~~

Metal1 follow-pins, TopMetal1 stripes upright and Metal5 stripes across the
SRAMs to tie their upright Metal4 supply pins. Block supply pins are on
TopMetal1. Signals route on Metal2 to Metal5; TopMetal2 belongs to the chip.
Static IR drop stays under 3% per rail, fed where the chip's TopMetal2 straps
cross our TopMetal1 stripes.

Spare cells
~~~~~~~~~~~

Spare cells serve a later metal-only change: a few gates and at most a
register or two, anywhere in the logic. They stand in clusters, and each
cluster holds one cell of every kind below.

=============  ======================  =====  ================================================
Kind           Cell                    Count  Reason
=============  ======================  =====  ================================================
inverter       ``sg13g2_inv_1``        2      the commonest fix, an inverted select or enable
NAND2          ``sg13g2_nand2_1``      1      with the inverters, any gating of a signal
NOR2           ``sg13g2_nor2_1``       1      a gate on active-low terms without an inverter
AOI21          ``sg13g2_a21oi_1``      1      a term added to an existing condition, the
                                              block's most used complex gate
MUX2           ``sg13g2_mux2_1``       1      a select or an override of a register input
XOR2           ``sg13g2_xor2_1``       1      a polarity or parity fix in the metric and
                                              codeword datapaths
flop           ``sg13g2_sdfrbpq_1``    1      a retimed or added state bit, of the block's
                                              own scan type
buffer         ``sg13g2_buf_2``        1      hangs the spare flop on a clock branch, or
                                              drives a long new wire
tie-low        ``sg13g2_tielo``        3      ties the inputs above
=============  ======================  =====  ================================================

A cluster takes 161.6 um2. Each register of the logic must lie within
100 um (Manhattan, centre to centre) of a spare of every kind, and the
spares may take at most 3% of the other standard-cell area.

The clusters stand on a checkerboard lattice: rows 88 um apart, points
176 um apart in a row and offset by half that in every other row. The
diamonds of Manhattan radius 88 um around these points tile the plane, so
every register lies within 88 um of a point. ``flow/spares.tcl`` runs after
global placement, reads the register positions from the database, and keeps
only the points that have a register in their diamond. A point inside an
SRAM row (the SRAM bloated by 10 um) moves to the nearer channel edge, and a
point in the notch or the margins moves into the core. A register that such
a move leaves uncovered gets a cluster of its own at its place. Four lattice
offsets are tried, and the one with the fewest clusters is kept.

A cluster is three rows high. The flop is centred on the point, the
inverters, NAND2, NOR2, AOI21 and buffer lie in the row above, and the MUX2,
XOR2 and tie cells in the row below, so every kind lies within about 10 um
of the point. The cells are placed among the logic at global placement, the
detailed placement legalizes them into the rows next to it, and they are
held in place (FIRM) from then on. The 12 um between the 88 um lattice and
the 100 um rule covers the cluster's size and the legalization, and the
floorplan check measures the distance of every register to each kind on the
final database.

Registers and the clusters' cells still move after global placement, when
detailed placement legalizes them. In release 2.0's second layout five
registers stood 100.4 to 107.6 um from a spare kind from detailed placement
on. So the ECO round, once its repairs are placed,
gives every register that lies over 97.5 um from a spare of some kind a
cluster of its own at its place (``spare_mend`` in ``flow/spares.tcl``), and
legalizes the new cells before it routes. Clusters added so are numbered on
from the lattice's, and each holds the full mix. The floorplan check judges
the distance rule on the routed database and only notes it before routing.

Every input is tied low by a tie cell of the cluster: one tie cell for the
flop's five inputs, one for the inverters, NAND2, NOR2 and buffer (7 loads)
and one for the AOI21, MUX2 and XOR2 (8 loads), so no tie net exceeds the
kit's fanout limit of 8. The flop has D, SCD, SCE, CLK and RESET_B low. It
is held in reset, so it is 0 and never unknown in four-state simulation, and
with its clock low it is off the tree and takes no clock power. The scan
chains are stitched before the spares exist, and the flop's scan enable is
low, so it is on no chain.

A later change hangs a spare flop on a clock by the cluster's buffer: its
input goes to a branch net of the right clock or gate that feeds a leaf
buffer and drives fewer than 8 loads, and its output to the flop's clock
pin. A leaf net already drives up to 8 sinks, the kit's fanout limit, but
most branch nets above the leaves drive fewer, so the buffer takes the flop
without a net over the limit. ``make spare-clock-trial`` finds the nearest
such net for every cluster on the final database and makes the connection
for one cluster in memory. Leaving room in the tree instead, with leaf
clusters of 7, would add about a seventh more leaf buffers to every branch
and their clock power for flops that may never be used. The change must
then time the new flop's clock arrival and hold.

Repair and sizing leave the spares alone: the gates, tie cells and tie nets
are dont_touch. The flop is not, since a dont_touch flop stops the tree
builder (ODB-0370), but no timing path reaches it, because its clock is a
constant, so neither repair nor the tree builder sees it. The tree is built
only on the nets below the clock ports. Spare cells are named
``spare_NN_kind`` and are counted apart from the logic wherever a cell count
is given.

Fill
~~~~

The block carries its own metal fill, so that every density window inside
the L meets the kit's rules without fill from the chip. The chip neither
fills nor routes inside the block below TopMetal2, and fills only the notch
and TopMetal2 over the block. ``flow/fill.tcl`` runs after the ECO round: it
writes the keep-outs from the database, ``scripts/fill.py`` computes the
fill from the routed GDS with KLayout, and the rectangles go into the
database as fill shapes, so that the GDS, the LEF and sign-off's comparison
of the GDS with the database all see them.

The rules are those of the kit's layout rules ("SG13G2 Process Layout
Rules", sections 5.16 to 5.18, 5.22 and 5.23):

==========================  =========================  =========================
Rule                        Metal1 to Metal5           TopMetal1
==========================  =========================  =========================
filler width                1.0 to 5.0 um (MnFil.a1,   5.0 to 10.0 um (TM1Fil.a,
                            MnFil.a2)                  TM1Fil.a1)
filler space                0.42 um (MnFil.b)          3.0 um (TM1Fil.b)
space to drawn metal        0.42 um (MnFil.c), 0.6 um  3.0 um (TM1Fil.c)
                            to metal wider than 10 um
                            (Mn.f)
space to TRANS              1.0 um (MnFil.d)           4.9 um (TM1Fil.d)
window of 800 x 800 um      25% to 75% (MFil.h,        none
                            MFil.k)
global                      35% to 60% (Mn.j, Mn.k)    25% to 70% (TM1.c, TM1.d)
==========================  =========================  =========================

Fill stays 1.0 um (TopMetal1 3.0 um) inside the die edge and the notch
edges, so that the chip's shapes that abut the block stay legal, and keeps
the same distance from the SRAMs, which are black boxes to the chip. It
keeps out of each signal pin's access cut-out (below) by the space to drawn
metal. Metal1 fill lies only outside the logic cells, in runs of filler
cells, between their rails. Activ is left as drawn: the kit's technology LEF
has no Activ layer, so the database cannot hold Activ fill, and filler cells
occupy the rows. Every Activ window passes without it, and the global Activ
figure stays below its minimum, which the chip makes up outside the block.

Each layer is filled in passes. The first places large squares with a gap
that sets the coverage of open areas. Later passes place strips and small
squares at the minimum spacing in the narrow room between wires, kept clear
of the first pass by its gap so that they do not fill it again. The routed
Metal2 and Metal3 leave mostly gaps of a few tracks, which is why their
later passes use 1 um strips.

==========  ======================================  ===============================
Layer       First pass (size, gap)                  Later passes, at 0.42 um
==========  ======================================  ===============================
Metal1      5.0 x 2.5 um, 5.0 um across             2.5 x 2.5 um
Metal2      5.0 x 5.0 um, 0.45 um                   1 x 5, 1 x 2, 2 x 1, 1 x 1 um
Metal3      5.0 x 5.0 um, 0.6 um                    5 x 1, 2 x 1, 1 x 2, 1 x 1 um
Metal4      5.0 x 5.0 um, 1.6 um                    1 x 5 um
Metal5      5.0 x 5.0 um, 2.0 um                    5 x 1, 1 x 1 um
TopMetal1   10 x 10 um, 6.0 um                      5 x 5 um at 3.0 um
==========  ======================================  ===============================

Fill couples to the wires next to it. Extracted as grounded metal, which
bounds floating fill from above, fill at the minimum spacing took 0.21 ns
of setup from release 1.4's worst path, whose wires ran 0.42 um from fill on
Metal2 and Metal3. So the spacing follows the slack. ``flow/fill.tcl`` times
the ECO round's database with sign-off's cell views and extraction in the
functional mode, and every clock net and every net with less than 0.8 ns of
setup slack at the slow corner keeps the fill further away on its own layer:

==========  ==========================================
Layer       Fill spacing to such a net's wires
==========  ==========================================
Metal1      1.0 um
Metal2      0.6 um (the densest layer)
Metal3      1.0 um
Metal4      1.5 um
Metal5      1.5 um
TopMetal1   3.0 um (the rule)
==========  ==========================================

Fill on the layers directly above and below the wires of such a signal net
also stays 0.5 um clear of their footprint; clock nets keep only the wider
spacing on their own layer. The first passes are denser than in release 1.3
(Metal2 0.45 um gaps, Metal3 0.6, Metal4 1.6 and Metal5 2.0, against 0.8,
1.2, 3.0 and 2.8), which makes up the coverage that the wider spacing takes,
so that every window and the global figures still meet the rules.

The fill script checks every rectangle it writes against the width, space
and keep-out rules and fails on any miss. ``make check-density`` measures
the filled GDS (Interface description, Density and fill).

Pin access cut-outs
~~~~~~~~~~~~~~~~~~~

Each signal pin keeps a cut-out on its own layer that neither the fill nor
the LEF's obstruction enters, so that the chip's router finds an access
point on the pin: the pin's box widened by 1.0 um on both sides along its
edge and carried 1.0 um past its inner end, open to the die edge. A cut-out
is 2.3 um wide, against a track pitch plus spacing of 0.69 um on Metal2
(0.48 + 0.21 um) and 0.63 um on Metal3. The LEF obstructs the L on Metal1
to Metal5 and TopMetal1 less these cut-outs and, on TopMetal1, less the
supply pin stripes (``flow/pin_cutouts.tcl``).

Clocks
~~~~~~

The clk_core root enters by the inner corner. The nine unit gates stand next
to it, fixed before placement, so that only the short trunk to them runs while
run enable is low. Below each gate the tree is built per net, and every clock
net is split by SRAM channel before the tree, since no signal layer crosses the
column upright. Tree buffers are ``sg13g2_buf_4``, and ``sg13g2_buf_2`` at
leaf clusters where it meets the clock slew limit. No dummy loads are used. The free-running registers and the pclk registers hang on
branch roots of their own. After the tree, delay stages right after the gates,
channel buffers and branch roots bring each register group to the latest
group's mean arrival, so the free-running registers meet the port band and
hold into the gated logic, and pclk arrives with clk_core as mode shift needs.
The spread of register arrivals is aimed at 0.5 ns or less at the slow corner.

The SRAM clocks take a short early branch, buffered once beside the template
memory's gate, and arrive 0.6 to 0.9 ns ahead of the register mean, which pays
for the 5.2 ns SRAM access and covers most of the SRAM input hold. pclk serves
only the APB corner.

Timing budgets
--------------

Slow corner, 6.993 ns, setup uncertainty 0.21 ns, 5% OCV.

===================================  ==============================================
Path                                 Budget
===================================  ==============================================
SRAM clock to capture register       5.2 ns x 1.05 + 0.3 ns setup, less the early
                                     SRAM clock, leaves about 1.5 ns
``run_en`` port to its register      3.5 ns outside, 3.3 ns inside
run-enable copy to gate enables      one cycle, about 2 mm of buffered wire
best-S loop                          20-bit compare and select, under 3 ns
head transport, channel to array     one register stage, up to 1.3 mm
complex multiply and row sum         three stages
===================================  ==============================================

Status error flag (release 1.4)
-------------------------------

Release 1.4 adds STATUS bit 4, ERROR (Interface description, Registers), as
a metal-only change on release 1.3's final database: its base layers are
taken as made, so the new logic is built from the spare cells of one
cluster, and only Metal1 to Metal3, Via1 and Via2 change.

RTL
~~~

The sequencer gains one register, ``error_flag``, on its unit clock (gated
by ``run[3]``), so that it holds with run enable low like the packet state
and sees every edge at which an error or a normal end can happen:

- set by ``packet_error``, the event that ``error_count`` counts;
- cleared by the normal end, ``emit`` in search cycle 75 of FLUSH, the edge
  at which the packet's last decision leaves;
- cleared by ``core_rst_n`` through the core reset; ``presetn`` does not
  reach it.

``emit`` requires ``!packet_end`` and every error is a packet end, so the set
and the clear never meet. STATUS becomes ``{27'd0, error_flag, run[3],
state_code}``, and the register read mux passes bit 4 on. The change was the
patch ``eco/status_flag_rtl.patch`` on release 1.3's RTL. Release 2.0
carries the flag in ``rtl/``, and the section Status error flag gives it as
RTL with its cycle rules. The decision model has no registers and is
unchanged.

Synthesis of the patched RTL (``make metal-eco-synth``) changes two
registers' next-state cones: the new ``u_sequencer.error_flag`` and
``u_apb_regs.response_data[4]``, whose bit 4 of ``register_value`` now
selects the flag when ``register_select`` is 2. No other register's cone
changes.

Nets that the change reads
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/metal_eco_plan.tcl`` finds every net on release 1.3's final database
by query: registers by their RTL names, other nets by the cells around
them, and each failed query stops the run. The names below are release
1.3's generated names as that query finds them. Every net that gains a load
stays below the kit's fanout limit of 8. A net that only gains a load keeps
its wires, so it may run on any layer; the nets that are routed anew (the
chain link and the counter term) have their wires on Metal1 to Metal3.

================  ==============================================  ======================  =========
Signal            Query                                           Net (release 1.3)       Loads
================  ==============================================  ======================  =========
error event,      the input of the XNOR that toggles              ``_23847_``             2 to 3
inverted          ``error_count[0]`` other than the bit itself
``emit``          the output of the inverter on the unbuffered,   ``_23884_``             3 to 4
                  inverted enable of ``symbol_count[0]``
search cycle      Q of ``u_sequencer.search_cycle[0]``            ``fetch_index[0]``      6 to 7
bit 0
select bit 0      Q of ``u_read_crossing.dst_data[0]``            ``tpl_addr[0]``         4 to 5
select not 2      the inverter on the nor2 of select bit 2 and    ``_24461_``             1 to 2
or 3              the inverted bit 1
counter term      B1 of the o21ai that drives bit 4 of            ``_24724_``             1 (moved)
                  ``register_value`` into the value gate of
                  ``response_data[4]``
clock             the branch net below                            ``clknet_2_2_0_u_``     4 to 5
                  ``u_sequencer.u_unit_gate`` nearest to the      ``sequencer.u_unit_``
                  cluster that feeds leaf buffers                 ``gate.gated_clk``
core reset        the nearest net of the reset tree that reaches  ``net11028``            6 to 7
                  sequencer registers
scan enable       the nearest net of the ``scan_en`` tree         ``net11279``            5 to 6
chain link        the scan net into the successor's SCD           ``survivor_tail[126]``  3 (moved)
================  ==============================================  ======================  =========

``emit`` comes only in search cycles 74 and 75, and in 75 only for the
packet's last symbol, so the normal end is ``emit`` AND ``search_cycle[0]``.

Spare cells and logic
~~~~~~~~~~~~~~~~~~~~~

The cluster whose flop lies closest to the joined logic is cluster 47, with
its flop centred at (884.88, 704.97) um. Its cells keep their names and
places. ``eco/used_spares.tsv`` lists every pin of the used spares with its
net.

==================  ==========================================  ================================
Cell                Function                                    Joins (distance from the flop)
==================  ==========================================  ================================
``spare_47_inv_a``  event = NOT the inverted event              ``error_count[0]`` toggle, 20 um
``spare_47_nand2``  keep = NOT (``emit`` AND cycle bit 0)       ``emit`` inverter, 55 um;
                                                                ``search_cycle[0]``, 307 um
``spare_47_mux2``   next = flag ? keep : event                  (local)
``spare_47_flop``   the flag, reset by the core reset           chain neighbours, 179 and 202 um
``spare_47_buf``    the flag's clock from the branch net        branch driver, 92 um
``spare_47_nor2``   STATUS select = NOT bit 0 AND NOT (select   decode inverter, 118 um;
                    not 2 or 3)                                 ``dst_data[0]``, 129 um
``spare_47_inv_b``  NOT counter term                            counter term a22oi, 26 um
``spare_47_a21oi``  counter term AND NOT (STATUS select AND     register_value o21ai, 25 um
                    flag), to the o21ai's B1
==================  ==========================================  ================================

At STATUS both products of the o21ai are 1, so its output, bit 4 of
``register_value``, reads the flag; at every other select the term passes
unchanged. The inverter takes the counter's own toggle input, so the flag
sees exactly the events that ERRORS counts. The XOR2 stays a spare, tied by
``spare_47_tie_logic``; the other two tie cells stay in place without loads.

The flag joins scan chain 4 (405 flops) between the clk_core flops
``u_survivor_store.g_survivor[1].tail[42]`` and
``u_survivor_store.g_survivor[0].tail[42]``, the pair on a chain of 405
whose link runs on Metal1 to Metal3 and that the detour lengthens least
(359 um). Chains 0 to 4 then hold 406 flops and chains 5 to 7 hold 405,
3,245 in all.

Clock
~~~~~

``make spare-clock-trial`` with ``TRIAL_GATE=u_sequencer.u_unit_gate.u_cell``
and ``TRIAL_CLUSTER=47`` tried the connection on release 1.3's final
database, on the branch nets below the sequencer's unit gate only: 4 branch
nets feed its leaf buffers, all with fewer than 8 loads. The nearest to the
cluster is ``clknet_2_2_0_u_sequencer.u_unit_gate.gated_clk`` (4 loads,
then 5), 64.3 um from the leaf buffer
``clkbuf_4_8__f_u_sequencer.u_unit_gate.gated_clk``. With estimated wires at
the slow corner, the flop's clock arrives at 2.744 ns against 2.787 ns at
that leaf's registers (0.044 ns early), with a slew of 0.035 ns.

Nets and layers
~~~~~~~~~~~~~~~

The change connects or breaks 21 nets: 8 new nets (``eco_*``), 8 nets that
only gain a pin (every net of the table above but the counter term and the
chain link), the two that lose one (the counter term ``_24724_`` and the
chain link ``survivor_tail[126]``, whose successor's SCD moves to the flag)
and the cluster's three tie nets, which lose loads. Sign-off's
``nets_rerouted`` goal is therefore at most 42.

- A net that only gains a pin keeps its wires; a stub runs from the new pin
  to a tap on its nearest Metal2 or Metal3 wire.
- The new nets, the two that lose a pin and the tie net that keeps the XOR2
  are routed anew; the other two tie nets lose their wires.
- Routing uses Metal1 to Metal3 in a scratch copy read from the DEF, in
  which every other net is held as special wiring and a stub's tap is an
  I/O pin over its net's wire (``flow/metal_eco_route.py``), so no other
  net's wire moves and Metal4 and above stay as made. The router's only
  remaining violations must be stubs touching their own nets' wires, and a
  gap it reports between the two is closed by a patch.
- Fill closer than 0.42 um (MnFil.c) to a new wire is removed, and the
  freed space is filled again on the same layer with rectangles of at least
  1 um (MnFil.a1) (``flow/metal_eco_splice.py``).

The changed layers are therefore Metal1, Via1, Metal2, Via2 and Metal3.
