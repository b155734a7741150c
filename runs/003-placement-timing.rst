003 Placement within the 5% margin
==================================

The RTL fixes of run 002 and setup repair at placement, then two more
rounds on what the next placements showed. Figures are from ``make place``
and OpenSTA on ``3_place.odb`` at the slow corner, ideal clocks, 5% derates,
0.21 ns uncertainty, test pins held at 0.

First round: after repair the worst path was a half-row sum at -0.54 ns.
Two causes showed in the path. yosys had built the eight-operand half-row sum
as a chain of carry-propagate adders, and ``repair_timing`` had strung 20
single-fanout ``rebuffer`` cells in series on it (2.4 ns)::

    rebuffer6421/X (sg13g2_buf_1) ... rebuffer6395/X (sg13g2_buf_1)
    u_correlator_array.low_re[0][7]$_DFF_P_/D   -0.54 slack (VIOLATED)

The half-row sums now reduce with explicit full adders, and
``flow/place_repair.tcl`` removes every rebuffer cell that drives or is
driven by another, then sizes again without buffering.

Second round: best_select's cycle stage was left at -0.63 ns (28 metric
comparisons, rank counts and a select). The four candidates of a survivor
share PM - E, so their order follows from the signs of re(C), im(C),
re(C) - im(C) and re(C) + im(C). The metric unit now registers that order,
and the cycle stage merges S sorted lists with the same merge as the running
set.

======================================  ==========  ==========  ==========
Figure                                  run 002     round 1     round 2
======================================  ==========  ==========  ==========
worst setup slack, func (ns)            -1.465      -0.539      -0.097
total negative slack, func (ns)         -114.5      -1.6        -0.31
worst hold slack, fast, ideal (ns)                              -0.714
standard cells placed                   30,189                  31,036
utilisation of the L core at floorplan  52.06%                  52.04%
======================================  ==========  ==========  ==========

The remaining worst paths are best_select's cycle merge (-0.10 ns) and the
builder's tap sum (-0.06 ns), within the 0.35 ns allowed before routing::

    Endpoint                                              Required  Actual   Slack
    u_best_select.new_list[41]$_DFF_P_/D                    6.25     6.35    -0.10
    u_template_builder.tree_re[11]$_DFF_P_/D                6.28     6.34    -0.06
    u_template_builder.tree_re[10]$_DFF_P_/D                6.25     6.30    -0.06
    u_best_select.new_list[1]$_DFF_P_/D                     6.20     6.25    -0.05
    u_best_select.new_list[43]$_DFF_P_/D                    6.26     6.30    -0.04

Hold is left to the repair after the clock tree, and the SRAM input hold times make
most of the -0.71 ns.

The arithmetic changes were checked against the model (all 20 packets, 279
decisions, run enable held high and toggled at random) and against a unit
test of the array, metric unit and best_select with an independent sort at
S = 1, 2 and 3 (1,000 searches each, ties included), which was seen to fail on
a rank with the tie rule inverted.

The picture shows the placement: SRAMs in grey with their Metal5 straps,
scan flops orange, other cells blue, TopMetal1 stripes green, pins red.
