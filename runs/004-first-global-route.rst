004 First clock tree and global route: overflow over the SRAM column
====================================================================

From the placement of run 003 (commit 4f0caf6) we built the clock tree with
the flow's stock settings and the repair of ``flow/post_cts.tcl``, then ran
global routing.

The tree closed timing on estimated parasitics::

    tns max -0.02
    worst slack max -0.01
    worst slack min 0.05

The own clock report (``make check-clock``) then read, at the slow corner,
2.51 ns of insertion delay on clk_core with 0.48 ns of spread over 3,163
registers, and the four SRAM clocks only 0.05 to 0.07 ns ahead of the
register mean, where the plan wants 0.6 to 0.9 ns. The early SRAM branch is
not built yet, so that check fails. Utilisation rose from 53.5% to 58.8% of
the L core, mostly hold buffers at the SRAM inputs.

Global routing failed::

    Metal2   94989  44481  46.83%   1 / 2 / 204
    Metal3  166268  85457  51.40%   3 / 1 / 183
    Metal4  235347  38191  16.23%   0 / 2 / 870
    Metal5  281108  56372  20.05%   7 / 0 / 77
    [ERROR GRT-0116] Global routing finished with congestion.

Overall use is only 29%. 1,180 of the 1,266 congestion markers sit on
gcells of zero capacity, and the largest group is upright overflow straight
across M1 and M2 (y 727 to 857 um) and across M3, along the whole SRAM
width. Metal2 and Metal4 are blocked over the SRAMs and Metal5 runs
across, so nothing can cross the column upright. The nets that tried are
clock nets whose tree joined sinks of channels A and B (write, capture and
builder clocks, about 45 nets), and data nets whose registers were placed in
the other channel from their SRAM pins (``head``, ``fetched_tail``, the
builder's ``assembly``), about 20 nets. The placer and the tree builder both
ignore the routing blockage of the column.

What was tried and what follows:

- Inclusive regions holding the M0 and M1 capture and write registers in
  channel A and those of M2 and M3 in channel B: global placement diverged
  (GPL-0305) with the regions, both in the first placement without pins and
  in the main one, so they were taken out again.
- Tree clusters under 40 um and obstruction-aware tree building, so that no
  cluster spans an SRAM (``CTS_ARGS`` in ``flow/config.mk``). The tree still
  met timing (setup -0.00 ns, hold +0.05 ns), and the clock nets across the
  column fell from about 45 to 14, but global routing still failed with 1,240
  overflow (Metal2 337, Metal3 226, Metal4 562, Metal5 115), the data nets
  above still crossing.
- Every register on an SRAM pin placed under its pin before global placement
  and held there through it (403 registers), with one set of address and
  control registers for each channel. Placement still met timing (-0.079 ns,
  tree -0.02 ns, hold +0.05 ns), but global routing did not converge: after
  rounds of 30 overflow iterations the crossing nets had grown to 108 (scan
  links and the registers' own fan-out now span the channels), and the run
  was stopped. The change was taken out again.

What the next attempt needs is a partition of the logic by channel, not of
single registers: scan chains stitched after the pin registers have moved,
the head transport and tail paths kept on their channel's side, and the
builder's write data taken round the east end by registers placed there, so
that no net has pins on both sides of the column west of its east end.
