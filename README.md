# cck_demod

`cck_demod` is the channel-matched CCK maximum-likelihood demodulator of a
multipath 802.11b receiver. It builds 64 channel-matched templates from eight
channel taps once per packet, correlates every 8-chip symbol against them for
each of two survivor paths, keeps the best two of 512 path hypotheses, and
decides 8 bits a symbol at 11 Mbit/s. It is hardened as one flat block on IHP
SG13G2 at 143 MHz, with four 64x64 SRAMs, in an L-shaped outline whose
south-west quarter is left to the receive ADC.

![routed block](runs/024-layout.png)

Final layout of run 024b (release 2.2): SRAM column in the north arm with its
two channels, correlator array at the channel mouths, scan flops in orange,
the 85 spare clusters framed in colour, the block's metal fill as a pale
tint, TopMetal1 stripes in green. The clock tree of release 1.2, by branch,
is `runs/019-clock-tree.png`.

## Status

Release 2.2 is release 2.1's layout with a longer ECO round (run 024b,
`runs/024-release-2.2.rst`). The round now extracts the routed block as
sign-off does, repairs setup once more on those parasitics, and routes the
nets that the repair changed again. Setup with the fill extracted as
grounded metal, which release 2.1 missed at +0.135 ns, is now +0.357 ns
against the +0.15 ns target, and every target of release 2.0 holds,
among them the clock network's power (4.81 mW against 4.96 mW), which
release 2.1 did not measure. RTL, floorplan, tree, spares and fill are
release 2.1's.

Its flow and sign-off inputs are those of commit c62974d, and its sign-off
record (`runs/signoff.csv`) is in 75936fb, which the release run compared.
The whole `signoff run signoff/cck_demod.toml --record` with the kit's extra
DRC rules gave SIGNOFF PASS (run 024b, 31 groups passed, recorded), and
`signoff run --release` gave SIGNOFF PASS (run 024b, 32 passed, the record compared). `signoff/pending` is empty.
A clean clone of c62974d rebuilt run 024b's databases byte for byte with
`make signoff`, and every own check in it passed; its sign-off run failed the
record check alone, since c62974d still holds release 2.1's record. A clean
clone of 75936fb rebuilt them again and gave SIGNOFF PASS (31 passed, the
record compared); its own checks had not ended when this was written
(`runs/024-clean-clone.txt`). `.ci/run` passed on a clean clone of 75936fb
in 9 min 51 s, beside a clean clone's flow.

What changed from release 2.1:

- The ECO round routes its repairs, extracts the routed block with
  sign-off's cut resistances, rules and RC corners in an OpenROAD process of
  its own (`flow/eco_extract.tcl`), repairs setup to 0.40 ns and hold to
  0.12 ns on those parasitics, and routes the changed nets again (17 cells
  sized up, 2 buffers, 21 nets). In release 2.1 a net of the worst path had
  been laid again after the first repair with 35% more capacitance. Setup at
  sign-off went from +0.1876 to +0.4170 ns, and with the grounded fill from
  +0.135 to +0.357 ns.
- `make check-power` compiles its gate-level workload at -O1, as `make
  timed-power` does; at -Os it did not finish within its hour, so release
  2.1 had no clock power figure.
- The verification plan argues why no port can show the surviving mutants
  98 and 100.
- New GDS, netlist, SPEF and Liberty; the LEF and the integration SDCs are
  unchanged from release 2.1.

The outline, the SRAM column, the channels, the grid, the pin places and the
LEF's pin shapes equal release 1.1's (the views check compares the pins),
and the LEF's obstructions are as in release 1.3. Figures are run 024b's
(release 2.2) unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup with the fill, slow corner (1.08 V, 125 C, maximum RC), 5% OCV | at least +0.15 ns with the fill extracted as grounded metal (`make fill-timing`) | +0.357 ns; +0.417 ns without the fill; release 2.1: +0.135 ns | 024b |
| Hold with the fill, both modes, fast corner, minimum RC | at least +0.10 ns with the grounded fill | +0.154 ns (+0.134 ns without the fill) | 024b |
| Sign-off's setup and hold, every mode and corner | SIGNOFF PASS and at least the two figures above | setup +0.4170 ns, hold +0.1344 ns | 024b |
| Setup and hold uncertainty | 210 ps, 50 ps, 5% OCV | in the SDC, unchanged; 0.2 ns between clk_core and pclk in shift | 024b |
| Port budgets | chips 2.8, taps 3.1, run enable 3.5, decisions 2.8, APB 12.5 ns | met at every corner (sign-off `clocks`, `sdc`) | 024b |
| Register clock spread | 0.5 ns or less at the slow corner | 0.361 ns slow, 0.223 typical, 0.162 fast; mean insertion 2.881 ns slow (release 2.0: 0.513 ns) | 024b |
| SRAM clocks early | 0.6 to 0.9 ns | 0.750 to 0.785 ns at the slow corner | 024b |
| Clock network power, busy, typical | at most 4.96 mW (release 1.4's 4.73 mW plus 5%) | 4.81 mW over 1,228 clock cells (`make clock-power`), 0.81 mW idle; release 2.0: 4.74 mW | 024b |
| `power_mw` on the workload | at most 26.5 mW (goal) | 25.47 mW typical (`power_mw`) | 024b |
| Idle share | at most 15% of full load, also with delays | 10.75% without delays (2.03 of 18.92 mW); 8.71% with delays from the closed-loop timed gate-level run (2.05 of 23.48 mW, `make timed-power`) | 024b |
| Throughput | 104 cycles a symbol | 104 (`bench_symbol_cycles`) | 024b |
| Decision latency | <= 80 cycles | 75 (`bench_decision_latency`) | 024b |
| Bit-exact to the model | every decision | every decision of the sixteen runs of the locked testbench, on the RTL and on the final netlist (`gatesim`) | 024b |
| STATUS bit 4 | set by every counted error, cleared by a normal end, held through abort, run enable low and `presetn`; the cycle rules of the specification | the sixteen runs on the RTL and the final netlist; `make check-flag-cycles` on the RTL at every edge (991,986 enabled edges, 31 event kinds, the tap-and-abort cycle 7 times; clean clone of c62974d) | 024b |
| Template reads against builder writes, taps at the build's start, the core reset seen from pclk | the interface description's rows for requests that meet, and `core_rst_n` alone | `test=packets` and `test=errors` pass on the RTL and the final netlist; `make check-reset-crossing` passes (clean clone of c62974d) and fails on release 2.0's RTL (CI on 75936fb) | 024b |
| Coverage | 90% of lines and branches | 99.33% lines, 98.53% branches | 024b |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 in control (survivors 95, 98 and 100; see the weaknesses) | 024b |
| Starting utilisation | 52% of the L core | 51.90% of the frozen L from the synthesised area; 57.43% placed with tree, repair and ECO, and 1.12% more for the spares | 024b |
| Placed cells | about 30,000 | 25,133 logic cells (sign-off's count); 503,309 um2 of standard cells with tree, repair and ECO; 1,020 spare cells (13,726 um2) apart | 024b |
| Spare cells | the same mix in every cluster, every register within 100 um of each kind, at most 3% of standard-cell area, flops held in reset, unclocked, on no chain | 85 clusters (79 on the lattice, 6 added in the ECO round), 1,020 cells, worst distance 97.4 um (buf), 2.73% | 024b |
| Density | every 800 um window inside the L at a 25 um step within the kit's window limits on Activ and Metal1 to Metal5; global figures within the maxima and at least the minima where the free area allows | every window between 25% and 75% (lowest 28.20% Metal2, highest 46.00%); global Metal1 to Metal5 36.06% to 41.27%, TopMetal1 31.77%; Activ 31.78% globally below 35%, accepted with its cause (no Activ layer in the database) | 024b |
| Die area, outline, pins | at most 1,716,040 um2; release 1.1's outline, pin places and LEF pin shapes; release 1.3's LEF obstructions | 1,716,030 um2 (the frozen box); all 150 pins as in release 1.1 (views check) | 024b |
| Routing | no violation | 0 router violations, 0 antenna violations, DRC with the extra rules (1,837 s) and LVS (451 s) pass, fill included | 024b |
| Static IR drop | 3% per rail | 0.117% (1.41 mV) (sign-off), fed at the chip straps' crossings | 024b |
| Scan | eight chains within one flop | 8 chains, five of 406 and three of 405 (3,245 flops), shift simulation passes, spare flops on no chain | 024b |
| Hand-off views | timing models and SPEF at both corners | Liberty at slow, typical and fast, slow and fast SPEF and models at sign-off's RC corners (views check compares them with the typical SPEF) | 024b |
| Sign-off | SIGNOFF PASS | whole run with the full DRC deck (run 024b, 31 groups passed, recorded), release run (run 024b, 32 passed, the record compared) | 024b |

`signoff/pending` is empty. The comparison with release 1.4's synthesised
netlist (`signoff/cck_demod_release_1.4.toml`) belongs to release 2.0, whose
logic it matches, and runs at 5fc24e9; it stood there as a `tool:` row (9
tree-sum points undecided, no difference found).

Weaknesses that remain:

- `make check-reset-crossing` reads the RTL in function mode only, names
  whole registers, and does not check that a first stage has its second
  behind it;
- the ECO round's first hold repair sees no wires on the nets that it
  makes, so its delay cells are given a driver afterwards by their loads'
  distance (100 um), not by timing; the round's second repair works on the
  routed block's extraction, but the nets that it changes are judged by
  estimate and are not repaired again after their route (the round's last
  extraction reports +0.417 ns, as sign-off does);
- the worst setup path still ends in a nand4_1 driving a 244 um net to a
  buffer beside `u_best_select.new_list[49]` (0.78 ns at the slow corner):
  the second repair took its time from the cone ahead of it, and the kit has
  no nand4 of drive 2;
- the fill's figures are a bound from grounded fill; the floating fill's own
  figure is not extracted;
- sign-off's `power_mw` (25.47 mW against the 26.5 mW goal) comes from
  activity without delays; the timed run reads the busy standard cells 24%
  higher (23.48 against 18.92 mW), which would take it to about 30.0 mW; the
  timed run's SDF keeps typical IOPATH delays only and some nets are unknown
  for part of the busy window;
- the spare clock trial below the sequencer's unit gate hung its flop from a
  leaf net, 0.130 ns after that net's registers, with estimated wires; the trial picks the nearest cluster and
  sets no bar on arrival or hold;
- the flag's cycle harness runs on the RTL only, with one seed, and takes its
  events from the sequencer's own inputs; an error or an abort in the flush's
  last cycle was reached once each;
- the spare clusters that the ECO round adds are placed at one register
  each, not planned as a lattice, and the reach of 97.5 um was chosen to stay
  under the 3% area limit (2.73% in release 2.2);
- Activ's global coverage is 31.78% against the kit's 35%: the database has
  no Activ layer, so the chip makes it up outside the block; sign-off's own
  density rules stay off for the block, and `make check-density` measures
  the L instead;
- surviving mutant draw 95 (`sample_search` is never reset) and draws 98
  and 100, the open-in-reset term of the clock gate stuck at 0 in
  `u_metric_unit.u_metric_gate`: the verification plan (Surviving mutants)
  argues that no port can show any of them, but no proof settled them;
- `chip_window` ignoring run enable passes every bench run, and so does a
  run-enable copy one cycle late for `metric_unit` and `best_select`; both
  are argued equivalent at the ports in the verification plan (Run enable
  faults), not proved;
- the flow's repair and ECO sessions time six arcs (a21o B1, mux2 S, mux4 S0
  and S1) with the kit's tables, not the platform revision's that sign-off
  reads (STA-1111).

Weaknesses of release 2.1 that release 2.2 closes: setup with the grounded
fill of +0.135 ns (now +0.357 ns), and the clock network's power, which was
not measured (now 4.81 mW).

Weaknesses of release 2.0 that release 2.1 closes: the register clock
spread of 0.513 ns (now 0.355 ns), the three faults above, registers behind
closed gates left at random start values when the reset starts low, slow and
fast views at the nominal RC corner, and release 1.3's scan table in the
integration notes.

Weaknesses of release 1.4 that release 2.0 closes: the fill's setup bound of
+0.011 ns (now +0.366 ns), the flag's scan link at +0.093 ns of hold
(the flag is a logic register on a chain, clocked below the sequencer's unit
gate), the used-up cluster 47 (a fresh set of 91 clusters), the
testbench's tolerance on bit 4 and the untested tap-and-abort cycle (the
cycle harness), the X harness that never set the flag, the flag's mutant
script built unlike sign-off's bench (retired; sign-off's mutants draw from
the RTL with the flag), the floorplan check's centre-line reading of wires,
and the 19 points of sign-off's RTL comparison resting on random runs, the
builder's template sums among them (now 2, none of them in the builder).

## Releases

Each release is named by the commit at which its flow and sign-off inputs
were signed off. Later commits change only records, documents and the
project's own scripts, none of which sign-off reads.

| Release | Commit | Signed off by | Changed |
|---|---|---|---|
| 1.0 | 5c65db7 | whole runs 016 and 017 (run 017 from a clean clone of 8f4d3db, same flow inputs), release run 017 | first release |
| 1.1 | 9e6925c | whole run 018 at 5475e0f (recorded, full DRC deck, same sign-off inputs), release run 018 | LEF pins carry partial metal and cut areas; integration notes give the block's density and what the chip's fill must cover; bench run `run_enable_stages` and its sign-off fault; worst paths recorded (`runs/018-paths.rst`); whole runs keep the kit's extra DRC rules. Layout, RTL and timing views unchanged |
| 1.2 | 67266e5 | whole run 019 (recorded, full DRC deck), release run 019, clean-clone `make signoff` of 67266e5 | clock tree sized to its loads, no dummy loads: clock power 9.54 to 4.74 mW busy, `power_mw` 29.29 to 24.95 mW, idle 10.24%; new layout, Liberty and LEF antenna figures; the LEF's pins equal release 1.1's |
| 1.3 | fdaece0 | whole run 020 (recorded, full DRC deck), release run 020, clean-clone `make signoff` of fdaece0 | 82 spare clusters for a metal-only change; the block's own fill on Metal1 to TopMetal1, every density window inside the L between 25% and 75%; the LEF obstructs the L on Metal1 to TopMetal1 less an access cut-out at each signal pin; new layout, Liberty and LEF; the LEF's pins equal release 1.1's |
| 1.4 | 19f1b5e | whole run 021 (recorded, full DRC deck), release run 021, clean-clone `make signoff` of 19f1b5e (sign-off of both releases passed; one own check failed, fixed in 2e82720), clean-clone `make signoff` of fd9d909 (everything passed) | STATUS bit 4, ERROR, as a metal-only change on release 1.3's base layers: Metal1, Via1, Metal2, Via2 and Metal3 changed, no cell added, removed, moved or resized; new GDS, Liberty, netlist and SPEF; the LEF equals release 1.3's |
| 2.0 | 5fc24e9 | whole run 022c (recorded, full DRC deck), release run 022c, clean-clone `make signoff` of 5fc24e9 (the same database, SIGNOFF PASS, every own check passing) | a full mask set: the flag in the RTL, the builder's adder tree, a fresh set of 91 spare clusters, the fill spaced by slack; setup with the grounded fill +0.011 to +0.366 ns, hold +0.085 to +0.160 ns; new layout, GDS, Liberty, netlist, SPEF and LEF (pins equal release 1.1's) |
| 2.1 | 7457eca | whole run 023d (recorded, full DRC deck), release run 023d | a full mask set: template reads never displace a builder write, a tap at a build's start ends it, the core reset reaches pclk through a synchroniser, clock gates open during the core reset, leaf clock balance; 85 spare clusters; register spread 0.513 to 0.355 ns; setup with the grounded fill +0.135 ns (15 ps under target); slow and fast views at sign-off's RC corners; new layout, GDS, Liberty, netlist, SPEF and LEF (pins equal release 1.1's) |
| 2.2 | c62974d | whole run 024b (recorded, full DRC deck), release run 024b, clean-clone `make signoff` of c62974d (the same databases; every own check passed; sign-off failed only the record, which was release 2.1's) and of 75936fb (the same databases, SIGNOFF PASS) | release 2.1's layout with a longer ECO round: setup repaired again on the routed block's own extraction; setup with the grounded fill +0.135 to +0.357 ns, at sign-off +0.1876 to +0.4170 ns; clock network power measured (4.81 mW); new GDS, Liberty, netlist and SPEF; the LEF equals release 2.1's |

Release 2.2 is the `cck_demod` hard macro of run 024b: GDS with its fill,
the LEF, Liberty at the slow, typical and fast corners (`views/`), gate
netlist, SPEF and the integration constraints of both modes, from `make
fill` and `make views`, with the model and the locked testbench. It was
signed off against the locked limits with `signoff/cck_demod.toml` and
`signoff` 1.6d. The chip takes it in place of release 2.1 without moving a
pin; firmware reads STATUS as before.

Release 2.1 rebuilds from 7457eca with `make signoff`. Release 2.0 rebuilds
from 5fc24e9 with `make signoff`, and its comparison
with release 1.4 (`make release-1.4-equiv`) runs there. Release 1.4 rebuilds
from fd9d909 and release 1.3 from fdaece0 (`git
checkout`, then `make signoff` from an empty `build/`; at fd9d909 it
rebuilds release 1.3 and then release 1.4 on it, 173 minutes in run 021's
clean clone). Both commits keep release 1.3's testbench in `tb/`, so wherever
the project's lock holds a later release's testbench, a rebuild of either fails
sign-off's lock check on the testbench alone; with no lock present that
check has nothing to judge. Release 1.4's views stay in `views/release_1.4/`.
Releases 1.1 and 1.2 stay buildable from 9e6925c and 67266e5.

The kit's extra DRC rules ran in every whole run from 016 on, with no marker.
The release runs leave them out, as `signoff` does for a release of over
10,000 cells, and the configuration sets `extra_rules = true` so that every
whole run keeps them. The kit's density rules are not switched on: they
judge the box, whose notch stays empty until the chip places its own block
there; `make check-density` measures the L instead. What else sign-off left
out is in its notes (`runs/024-release-signoff.txt`). The integration notes
are in `doc/interface.rst`, section Integration.

## Required tools

- `signoff` 1.6, the project's sign-off command. Only SIGNOFF PASS is signed
  off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, and the
  IHP SG13G2 PDK in `$PDK_ROOT`. The flow links the kit's own cell Liberty
  (revision 0.1.4); its repair and ECO sessions time with the platform's copy
  (revision 0.1.3) and the RC corners that sign-off uses (run 009).
- yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus
  Verilog, Python 3.11 or later with NumPy, and PyYAML for the flow's Python.
  `.ci/run` installs Icarus, Verilator, g++, NumPy and PyYAML when they are
  missing; OpenROAD, yosys, OpenSTA and `signoff` must already be present.

Set the environment before any target:

    export FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk TMPDIR=/tmp

## Use

| Command | Does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: `signoff` lock, design, bench, coverage and mutants, the flag's cycle harness, the builder's proof and the reset crossing check with its planted fault, beside the flow through placement, then `signoff --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage, under `build/flow` |
| `make eco` | the scripted ECO round on the routed block (`flow/eco.tcl`: branch and leaf clock balance, SRAM clock branch, repair to 0.40 ns of setup and 0.18 ns of hold, spare clusters for registers beyond 97.5 um, routing; then the routed block extracted as sign-off does in a process of its own (`flow/eco_extract.tcl`), setup repaired to 0.40 ns and hold to 0.12 ns on those parasitics, and the changed nets routed again), then its final report and GDS (variant `eco`) |
| `make fill` | the block's own metal fill on the ECO round's layout, spaced by each net's slack (`flow/fill.tcl`, `flow/fill_slack.tcl`, `scripts/fill_nets.py`, `scripts/fill.py`), then the final report and GDS of variant `fill`, which sign-off reads and the views are made from |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF at each corner with the slow and fast capacitance scaled to sign-off's RC corners, SDC, integration SDCs), with their check; `make views-check-cases` shows the check failing on an unscaled slow SPEF |
| `make views-commit` | copies the checked LEF, Liberty and integration SDCs into `views/`, which sign-off compares with the built ones |
| `make signoff` | release 2.2 from a clean checkout: every stage, the fill, the views, the whole sign-off run of `signoff/cck_demod.toml` and the own checks |
| `make check-flag-cycles`, `check-flag-cycles-cases` | the STATUS error flag's cycle rules on the RTL at every clk_core edge (`tests/flag`); its bad inputs, each shown caught |
| `make check-builder-equiv` | the template builder proved equal to release 1.4's with release 2.1's two control changes applied to it (`BUILDER_PLANT` plants a patch to see it fail) |
| `make check-reset-crossing`, `check-reset-crossing-fault` | no register of one clock cleared by, or reading a register cleared by, the other clock's reset, except a synchroniser's first stage (RTL, function mode); the second plants release 2.0's core-up synchroniser and passes only when the check fails |
| `make scan-table` | writes the integration notes' scan chain table (`doc/scan_chains.inc`) from the final netlist |
| `make eco-sources`, `make metal-eco-synth` | release 1.4's RTL in `build/eco` (`rtl/` with `eco/release_1.4/rtl/` over it), and its synthesis |
| `make release-1.4-equiv`, `release-1.4-equiv-planted` | at 5fc24e9 only: sign-off's equiv of release 2.0's final layout against release 1.4's synthesised netlist (`signoff/cck_demod_release_1.4.toml`), and the same against a copy with one gate of the template sum changed, which must fail; release 2.1 changes that logic on purpose |
| `make check-xprop`, `check-power`, `check-clock`, `check-scan` | the project's own checks; all but the X check on the RTL need the final database and a whole sign-off run |
| `make clock-power` | the clock network's power by branch, kind and level, for the busy and idle windows of `make check-power`, which it needs |
| `make timed-power` | the workload's busy and idle windows from the locked testbench run closed loop on the final netlist with its typical SDF (testbench in Verilator, netlist in Icarus, joined by named pipes), with and without delays; fails above 15% idle with delays; `timed-power-cases` shows it failing on an SDF with every delay tripled |
| `make check-floorplan`, `check-floorplan-final` | the floorplan check (outline, notch keep-out and die edge for every wire at its full width, SRAM column, pins, layers, scan chains, spare clusters with their distance, area, ties and names) on the placed database, and on the final routed one with its wires |
| `tests/cases/spares_cases.sh ODB WORK FLOORPLAN_ODB OUT`, `tests/cases/notch_wire_cases.sh ODB WORK FLOORPLAN_ODB OUT`, `tests/cases/xprop_status_cases.sh OUT`, `tests/cases/used_spares_cases.sh` | the bad inputs of the spare, wire, X and used-spare checks, each shown caught |
| `make spare-clock-trial`, `spare-clock-trial-unit` | hangs one spare flop on a clock branch by its cluster's buffer, in memory on the final database; the second below the sequencer's unit gate |
| `make glitch-power` | release 1.2's timed replay of a busy window of 312 cycles and of the idle window |
| `make check-density` | the block's coverage of each layer over the L, globally and in every 800 um window at a 25 um step, against the kit's minima and maxima (needs `PYTHON_EXE` with the klayout module) |
| `make fill-timing` | worst setup and hold in both modes at both corners with the fill extracted as grounded metal, against the same extraction without it; fails under +0.15 ns of setup or +0.10 ns of hold with the fill |
| `python3 scripts/fill_paths.py` | the worst endpoints of each mode, corner and check with and without the fill, from `make fill-timing`'s logs |
| `make fill-trial` | the kit's filler on a copy of the final GDS, then the copy's coverage as `make check-density` measures it |
| `python3 scripts/port_slack.py` | worst slack of each port group at each corner and mode, from the whole sign-off run |
| `python3 scripts/worst_paths.py build/signoff/cck_demod/timing` | the three worst setup and hold paths of each mode and corner, with their clock arrivals, from the whole sign-off run |
| `python3 scripts/clock_tree_picture.py --odb DB --png FILE` | draws a database's clock tree by branch |
| `python3 scripts/pin_table.py LEF OUT` | writes the pin table that `flow/pins.tcl` places from (release 1.1's, `flow/pins_release_1.1.txt`) |
| `python3 model/test_model.py` | the model's self-check |
| `python3 model/gen_vectors.py` | regenerates `tests/cases/packets.hex`; with `--directed`, `tests/cases/survivor_ties.hex` |
| `python3 scripts/power_sources.py` | prints the supply feed points of the sign-off configuration |

## Layout

| Folder | Holds |
|---|---|
| `doc/` | specification, interface and integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench (the locked one) |
| `model/` | the NumPy reference model and packet generator |
| `tests/` | test vectors, the harnesses of the own checks, the sign-off faults and the bad inputs |
| `flow/` | ORFS configuration, SDC, the stage scripts, the pin table and the ECO |
| `scripts/` | own checks, hand-off views and the layout pictures |
| `signoff/` | sign-off configurations of release 2.0 (`cck_demod.toml`) and of the comparison with release 1.4's netlist (`cck_demod_release_1.4.toml`), the locked limits and the pending list |
| `views/` | the committed hand-off views, made by `make views` and `make views-commit`; release 1.4's under `views/release_1.4/` |
| `eco/` | release 1.4's patches, design file and used-spare list, and release 1.4's template builder (`eco/release_1.4/rtl/`) |
| `runs/` | the run table, a record of each run that decided something, and the sign-off record |
