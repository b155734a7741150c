015 Glitch power in a busy window
=================================

The idle power check takes its activity from a gate-level run without cell
delays, so a net toggles at most once for each change of its settled value
and glitches are not counted. We bounded what that leaves out on the final
netlist of run 011 (the new clock tree), with sign-off's typical parasitics.
``scripts/glitch_power.py`` does the following:

- It runs the power check's own Verilator model of the workload, which records
  every change of the dut's inputs and the outputs at every falling clock edge
  (``tests/power/power_top.sv``). It also records a SAIF file of a window of
  312 clk_core cycles (three symbols), which starts 208 cycles after
  ``busy_start_ns``, 0.5 ns before a rising edge.
- OpenSTA writes an SDF file from the netlist, the typical Liberty and the
  typical SPEF, with the SDC's derates taken off (``tests/power/write_sdf.tcl``).
- Icarus replays the recorded inputs from time 0 on the netlist, with the
  kit's Verilog cell and SRAM models and the SDF, and compares the outputs
  with the recorded ones (``tests/power/glitch_replay.v``). It dumps the nets
  of the window to a VCD file, which the script turns into a SAIF file with the
  same instances and pins as the zero-delay one.
- OpenSTA reads each SAIF file in turn with ``tests/power/window_power.tcl``,
  the power check's own script.

Icarus cannot use this SDF as OpenSTA writes it. It finds no escaped
instance name that holds a dot, places no INTERCONNECT delay on this netlist,
and takes no bit select on an IOPATH port. The replay therefore renames every
escaped identifier, adds each load pin's wire delay to the cell paths out of
that pin, and gives a bus path its slowest bit. Timing checks are left out
because Icarus does not support them.

Results
-------

The replay matched the zero-delay run at all 2,244 output samples after
1 us (decisions, ``tap_ready`` and the APB outputs). It took 2 minutes of a
single thread, and the whole script took 2 minutes with a current Verilator
model, which takes about 14 minutes to build.

Output pin toggles in the window:

==============  ==========  ===========  ======
Cells           Zero delay  With delays  Change
==============  ==========  ===========  ======
combinational   1,460,479   2,136,570    +46.3%
sequential      106,968     105,976      -0.9%
clock gates     8,778       8,778        0
SRAM outputs    11,993      11,912       -0.7%
==============  ==========  ===========  ======

Power at the typical corner (1.20 V, 25 C), in mW:

==============  =================  =================  =================  =================
Group           Zero delay,        Zero delay,        With delays,       With delays,
                internal           switching          internal           switching
==============  =================  =================  =================  =================
Combinational   2.0272             4.1974             3.5677             6.5986
Sequential      9.9726             1.1791             12.1749            1.1679
Clock           7.6265             4.1733             7.6262             4.1733
==============  =================  =================  =================  =================

Switching and internal power of the combinational cells rise from 6.22 to
10.17 mW, by 63%. The flops' internal power also rises by 2.20 mW, because
their D inputs see the glitches. Together the window's standard-cell power
(leakage included) rises from 29.18 to 35.32 mW, by 21%. The clock tree
does not change. The flop output toggles differ by 0.9%, which shows how
much the window's ends and the nets still unknown in Icarus move the counts.

Weak points
-----------

- The window is one stretch of 312 cycles early in packet 0. Other packets
  and the idle window were not replayed with delays.
- Icarus path delays are inertial, so a pulse shorter than a cell's delay
  is dropped at that cell. Wire delays are added to the cell paths, not
  simulated on the wires. The SRAM output paths use one delay for all bits.
- 590 net bits are unknown for part of the window in the four-state replay
  (registers without reset that are not yet loaded). Their time is written as
  TX, which OpenSTA does not count as switching.
- 435 drivers have no parasitics in the SDF that OpenSTA writes, and 348
  of 106,527 pins got no activity from the replay's SAIF file (none from the
  zero-delay one).
- The SDF has no timing checks. Sign-off reports hold violations of up to
  0.072 ns at the typical corner on this netlist, which the replay cannot
  show, although its outputs matched.
- A replay without SDF (``--no-sdf``) gives unknown decisions at three
  samples, because zero-delay cells race in Icarus. The script stops with
  an error, so no zero-delay Icarus figures are available for comparison.
