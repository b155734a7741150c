010 Timing-driven placement and the ABC script
==============================================

Two settings of the flow had reasons that no run recorded. Timing-driven
global placement was off, on the note that it fails on IHP once the flops are
scan flops, and ``ABC_AREA = 1`` was described as a mapping for delay. We ran
both choices of each through ``make place`` on commit 5b76fcc with the flow of
the next landing (the kit's Liberty, revision 0.1.4, and arrays mapped to
flip-flops before synthesis), two threads. The two placements of one netlist
share its synthesis and floorplan. Timing at the end of placement is the flow's
own report after setup repair (``flow/place_repair.tcl``): estimated
parasitics, both corners, ideal clocks, test pins free.

Timing-driven placement
-----------------------

Timing-driven global placement runs to the end on the scan netlist, with the
chains stitched and the lockup latches in. The placer makes its two timing
rounds and buffers the design itself, so the resizer step after it has 31
buffers to add instead of 2,163, and setup repair starts from two violating
endpoints instead of 341::

    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    [INFO GPL-1013] Total timing-driven delta area: 15777.06 (+3.32%)
    worst slack max -0.025
    tns max -0.055

With it off, the same floorplan ends placement at -0.142 ns (TNS -0.571 ns),
on ``u_template_builder.tree_re[10]`` and ``u_best_select.new_list[32]``. The
note did not hold for this netlist, so timing-driven placement is turned on.
It costs 44 s of global placement and 200 um2 of cells.

ABC script
----------

``ABC_AREA = 1`` selects the flow's area script, which maps with ABC's
``map`` (delay-driven, with area recovery). ``ABC_AREA = 0`` selects the speed
script, five rounds of ``&syn2``, ``&if -g``, ``&synch2`` and ``&nf``. As
ABC leaves it, the speed netlist is the faster one at the slow corner (OpenSTA
on the synthesized netlist with the slow Liberty and the flow's SDC, no
wires): +0.176 ns against -0.106 ns. It has 14% more logic area, though, and
relies on its buffers. The flow removes ABC's buffers at floorplan
(``REMOVE_ABC_BUFFERS = 1``), and after that the speed netlist reads -0.90 ns
against +0.11 ns. Placement does not recover the difference. Setup repair
puts 254 rebuffer cells in chains on it, and when those are taken out the
worst path is left at -2.4 ns. With timing-driven placement it ends at
-0.415 ns, 0.39 ns behind the area script::

    Using ABC speed script.
    rebuffer cells in chains: 254
    worst slack max -2.405
    tns max -19.501

The area script stays.

Before and after
----------------

Timing is in ns, the worst over both corners, except on the synthesized
netlist, which was timed at the slow corner alone. Figures that depend only on
the netlist are given once for each script. Standard cells include the tap
cells.

==========================================  ==========  ==========  ==========  ==========
Figure                                      before      after       probe       probe
==========================================  ==========  ==========  ==========  ==========
``ABC_AREA``                                1           1           0           0
``GPL_TIMING_DRIVEN``                       0           1           0           1
cells from yosys                            33,737                  38,994
of which ABC buffers                        8,730                   10,787
logic without ABC buffers, um2              359,594                 411,685
setup, synthesized netlist                  -0.106                  +0.176
setup, floorplan                            +0.11                   -0.90
TNS, floorplan                              0                       -13.75
setup before repair at placement            -2.326      -0.086      -3.795      -0.960
endpoints failing before repair             341         2           299         14
rebuffer cells in chains                    23          17          254         123
setup, end of placement                     -0.142      -0.025      -2.405      -0.415
TNS, end of placement                       -0.571      -0.055      -19.501     -1.823
hold, end of placement                      -0.698      -0.702      -0.701      -0.690
standard cells placed                       31,289      31,283      35,522      35,802
standard-cell area, um2                     453,832     454,032     514,818     516,507
global placement, s                         25          69          40          120
==========================================  ==========  ==========  ==========  ==========

Hold at placement is the SRAM input hold, which is repaired after the tree.

Open
----

- Each setting was placed once, with the placer's fixed seed. The gain of
  timing-driven placement (0.117 ns) was not checked against seed noise.
- Neither setting was carried past placement. Its effect on the tree, global
  route and the sign-off timing is not known.
- The placer prints a worst slack of -12.5 ns at both timing rounds for both
  netlists. OpenSTA on the database after global placement finds no setup or
  hold path below -1 ns (worst setup -0.129 ns). The placer's figure was not
  traced, and if it is wrong, the net weights it derives from it may be too.
- The timing of run 008's placement (-0.391 ns, TNS -2.301 ns) was not used
  as the reference, because its netlist was synthesized before the arrays
  were mapped to flip-flops.
