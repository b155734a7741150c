001 First synthesis at S = 2
============================

The first synthesis of the whole block, every unit and all four SRAMs, at
S = 2 (commit f5ba982, ``make synth``).

===================================  ==========
Figure                               Value
===================================  ==========
cells from yosys                     32,421
of which ABC buffers                 8,162
cells without ABC buffers            24,259
flip-flops                           2,908
clock gates (``sg13g2_slgcp_1``)     26
area with the four SRAMs             623,563 um2
standard cells placed (run 002)      30,189
===================================  ==========

The units, each synthesised on its own with the slow Liberty: correlator
array 13,082, template builder 2,654, best_select 2,228, chip window 1,686,
metric unit 965, template memory 615, survivor store 545, APB registers and
crossings 515, sequencer 293, decision unit 67.

Choice of S
-----------

The placed count at S = 2 came to 30,189 cells after the resizer, ties
included, before the clock tree. The array and the search scale with S, and
their unit synthesis gave 6,703 and 1,057 cells at S = 1 and 19,402 and 6,527
at S = 3, against 13,083 and 3,196 at S = 2. That puts S = 1 near 21,700
placed cells and S = 3 near 40,800, so S = 2 stays, as planned. The figures for
S = 1 and S = 3 are from unit synthesis only, not from a placed run.
