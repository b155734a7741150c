005 Column crossings split at the channel mouths, early SRAM branch
====================================================================

Run 004 showed that global routing cannot take a net round the SRAM column's
east end once its pins lie in both channels. We now split such nets instead
of moving their cells (``flow/column.tcl``): the sinks in each channel other
than the driver's go behind a buffer at that channel's mouth, and the
driver's own mouth gets a buffer that takes the far buffer and any eastern
sinks. The split runs after global placement, after setup repair and after
the tree, so that the resizer's wire estimates and repeaters follow the route
round the column.

The flow log::

    column crossings after global placement: 125 signal nets, 10 clock nets
    column split after global placement: 238 buffers at the channel mouths
    column split after setup repair: 34 buffers at the channel mouths
    column split after the tree: 80 buffers at the channel mouths
    column crossings after the tree: 1 signal nets, 0 clock nets

The one crossing left at the end of the tree stage comes from hold repair.

Early SRAM branch
-----------------

The four SRAM clock pins are taken off their net before the tree
(``flow/pre_cts.tcl``) and hung after it on a branch of their own from the
memory clock gate: one ``sg13g2_buf_8`` at each channel's mouth drives that
channel's two SRAMs, and ``flow/sram_clock.tcl`` adds delay stages until the
branch arrives within the plan::

    SRAM clock A: 0.855 ns ahead of the register mean 2.661, 0 stages
    SRAM clock A: 0.707 ns ahead of the register mean 2.651, 1 stages
    SRAM clock B: 0.721 ns ahead of the register mean 2.651, 1 stages

Liberty
-------

The flow had read the platform's copy of the cell Liberty (revision 0.1.3),
while our own timing scripts read the kit's (revision 0.1.4). Their delays
differ, and the platform's copy gives every size its own footprint, so
``repair_timing -match_cell_footprint`` could only buffer. On the same tree
database our one-corner timing read -0.48 ns at the slow corner where the
flow read -0.16 ns. With the kit's Liberty in the flow (``flow/config.mk``)
the two agree.

=====================================  ===========  ===========
After the tree, slow corner            Run 004b     Run 005
=====================================  ===========  ===========
Setup WNS (flow / own one-corner STA)  -0.00 / n.a  -0.07 / -0.07
Setup TNS (own STA)                    n.a.         -0.12
Hold WNS, fast                         +0.05        +0.05
Hold buffers                           n.a.         22
SRAM clocks ahead of register mean     0.05-0.07    0.71-0.72
Column crossings (signal / clock)      20 / 14      1 / 0
=====================================  ===========  ===========

Global route
------------

A probe with five overflow rounds (not the flow's stage) still overflowed::

    Metal2    94989   43529   45.83%   0 / 2 / 168
    Metal3   166268   83686   50.33%   4 / 0 / 178
    Metal4   235347   39762   16.90%   0 / 2 / 201
    Metal5   281108   59741   21.25%   6 / 0 / 142
    Total    777712  226718   29.15%  10 / 4 / 689

Of the 536 markers, 101 are true horizontal congestion, nearly all across the
last 50 um of channel B and just east of it (capacity 20 to 22 tracks a
gcell, usage up to 25). The other 435 sit on gcells of zero capacity over M3
and M2, on nets such as a channel B driver with a sink east of the column at
M1's height, whose L-shaped route through the SRAM cost the router no more
than one through the full mouth. Cell density, by our own count on the tree
database, was 74% in the last 200 um of channel B, 94% just east of its mouth
and 86% east of channel A's, against 52% over the whole core. The split
buffers stood in 6 um columns there.

The next run limits placement density at both mouths (55%) and east of the
column (50%), spreads the split buffers over 16 um columns, and gives the
channels more of Metal3 and Metal5 at global route.
