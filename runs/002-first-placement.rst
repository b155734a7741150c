002 First placement: setup misses of 1.47 ns
============================================

The first placement on the L floorplan (commit f5ba982 with the flow of the
next landing, ``make place``). Placement repaired design rules but not setup.

Timing at the slow corner, ideal clocks, 5% derates, 0.21 ns uncertainty,
test pins held at 0 as sign-off's func mode holds them::

    u_correlator_array.out_energy[1]$_DFF_P_ (clk_core)
      -> u_metric_unit.out_metric[98]$_DFF_P_/D   arrival 7.870  required 6.406
    -1.465   slack (VIOLATED)
    tns max -114.531

Causes, from the worst endpoints of each group:

- The metric stage formed PM - E and then added plus or minus 2re(C): two
  20-bit carry chains in one cycle (40 gate levels).
- The product stage of each correlator cell ended in a 14-bit carry-propagate
  add after the six-row reduction (-1.17 ns).
- best_select compared all 28 pairs of the eight candidates, counted ranks
  and selected in one stage (-0.89 ns).
- Fan-out trees of ``sg13g2_buf_1`` on the builder, the window and the
  survivor rotation (-0.84 to -0.52 ns), which sizing repairs.
- In the flow's own constraints ``scan_en`` and ``test_mode`` were timed at
  7 ns to about 3,000 pins (TNS -558 ns with them), although sign-off holds
  them in func and times them at 40 ns in shift.

Fixes, all in the next run:

- RTL: PM - E is registered beside the row sums, since the energy can leave
  the array a cycle early; the metric stage is one add.
- RTL: each cell registers its product as two carry-save vectors, and the
  half-row sums take eight vectors through full adders before one add.
- Flow: setup repair after detailed placement (``flow/place_repair.tcl``).
- Flow: in the flow only, ``scan_en`` and ``test_mode`` lose their setup check
  and keep hold.
