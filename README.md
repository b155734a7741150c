# cck_demod

`cck_demod` is the channel-matched CCK maximum-likelihood demodulator of a
multipath 802.11b receiver. It builds 64 channel-matched templates from eight
channel taps once per packet, correlates every 8-chip symbol against them for
each of two survivor paths, keeps the best two of 512 path hypotheses, and
decides 8 bits a symbol at 11 Mbit/s. It is hardened as one flat block on IHP
SG13G2 at 143 MHz, with four 64x64 SRAMs, in an L-shaped outline whose
south-west quarter is left to the receive ADC.

![routed block](runs/020-layout.png)

Final layout of run 020 (release 1.3): SRAM column in the north arm with its
two channels, correlator array at the channel mouths, scan flops in orange,
the 82 spare clusters framed in colour, the block's metal fill as a pale
tint, TopMetal1 stripes in green. The clock tree of release 1.2, by branch,
is `runs/019-clock-tree.png`.

## Status

Signed off as release 1.3 at commit fdaece0 (run 020, flow inputs of commit 219112a). Release 1.3 adds 82
spare clusters for a later metal-only change and the block's own metal fill,
on the frozen RTL, outline, pins and SRAM placement, and the LEF now
obstructs the L on Metal1 to TopMetal1 less an access cut-out at each signal
pin (`runs/020-release-1.3.rst`). The whole `signoff run --record` on run
020's filled database gave SIGNOFF PASS (31 groups passed) with the kit's
extra DRC rules run and no marker, the planted run-enable fault caught and
the `power_mw` goal met. `signoff run --release` gave SIGNOFF PASS with
`signoff/pending` empty (32 groups passed, the lock compared).
A clean clone of 219112a rebuilt the block with `make signoff` in 97 minutes to the same figures (identical views, setup +0.217 ns, hold +0.094 ns, `power_mw` 24.92 mW) with every own check passing, and failed only sign-off's `record`, since run 020's figures were recorded after that commit. A clean clone of fdaece0, which holds them, rebuilt the block with `make signoff` in 96 minutes to SIGNOFF PASS with every own check passing. The own checks pass. The RTL and the outline are frozen at
commit 9260e40 (the specification's Outline section), and the LEF's pins
equal release 1.1's (the views check compares them). Sign-off's own
utilisation and cell figures count the core's bounding box and the spare
cells with the logic; the rows below count the L and give the spares apart.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at the slow corner (1.08 V, 125 C, maximum RC), 5% OCV | 6.993 ns, slack >= 0 | +0.217 ns (sign-off, which does not see the fill); +0.011 ns with the fill extracted as grounded metal (`make fill-timing`, a bound) | 020 |
| Hold, every mode and corner | >= 0 | +0.094 ns (sign-off), +0.087 ns with grounded fill; shift with 0.2 ns of inter-clock hold uncertainty | 020 |
| Setup and hold uncertainty | 210 ps, 50 ps | in the SDC; 0.2 ns between clk_core and pclk in shift | 020 |
| Port budgets | chips 2.8, taps 3.1, run enable 3.5, decisions 2.8, APB 12.5 ns | met at every corner; port skew 0.158 ns, passes | 020 |
| Register clock spread | 0.5 ns or less at the slow corner | 0.42 ns slow, 0.25 typical, 0.16 fast (SRAM branch aside); mean insertion 2.82 ns slow | 020 |
| SRAM clocks early | 0.6 to 0.9 ns | 0.689 to 0.793 ns at the slow corner | 020 |
| Throughput | 104 cycles a symbol | 104 (`bench_symbol_cycles`) | 020 |
| Decision latency | <= 80 cycles | 75 (`bench_decision_latency`) | 020 |
| Bit-exact to the model | every decision | every decision of eleven bench runs, on RTL and on the final netlist (`gatesim`) | 020 |
| Run enable toggled during packets | decisions unchanged | random intervals through builds, searches and tail fetches, 84 decisions a seed; single-cycle lows aimed at every search stage and tail fetch cycle, 96 decisions; RTL and netlist; a search unit that does not hold is caught (sign-off fault) | 014, 020 |
| Coverage | 90% of lines and branches | 99.3% lines, 98.5% branches | 020 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 020 |
| Starting utilisation | 52% of the L core | 51.86% of the frozen L from the synthesised area; 55.62% after tree, repair and ECO, and 1.08% more for the spares | 020 |
| Placed cells | about 30,000 | 25,001 logic cells, 481,083 um2 of standard cells with tree, repair and ECO; 984 spare cells (13,242 um2) apart | 020 |
| Spare cells (release 1.3) | clusters over both arms and the channels, every flop within 100 um of each spare kind, at most 3% of standard-cell area | 82 clusters, worst distance 99.0 um (AOI21), 2.75% | 020 |
| Density (release 1.3) | every 800 um window inside the L at a 25 um step within the kit's window limits on Activ and Metal1 to Metal5, with the block's own fill; global figures at most the maxima, at least the minima where the free area allows | every window between 25% and 75% (lowest 28.71% Metal2, highest 41% on any layer); global Metal1 to Metal5 35.55% to 37.85%, TopMetal1 32.44%; Activ 31.46% globally below 35%, accepted with its cause (no Activ layer in the database) | 020 |
| Die area | at most 1,716,040 um2 | 1,716,030 um2 (the frozen box) | 020 |
| Routing | no violation | 0 router violations, 0 antenna violations, DRC with the extra rules and LVS pass, fill included | 020 |
| Static IR drop | 3% per rail | 0.124% (sign-off), fed at the chip straps' crossings | 020 |
| Clock network power, busy | at most 6.5 mW | 4.72 mW typical (`make clock-power`); 0.72 mW idle | 020 |
| Idle power | <= 15% of full load | 10.22% (1.88 of 18.39 mW) with the tree and extracted parasitics | 020 |
| Power, workload | at most 26.5 mW (goal) | 24.92 mW typical (`power_mw`) | 020 |
| Scan | eight chains within one flop | 8 chains of 405 and 406, shift simulation passes, spare flops on no chain | 020 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: whole run with the full DRC deck (020, recorded), release run (020), clean-clone `make signoff` of fdaece0 (020) | 020 |

Nothing is open in `signoff/pending`. Weaknesses that stay listed:

- sign-off's extraction does not see the fill; extracted as grounded metal,
  which bounds it from above, the fill takes 0.206 ns of setup at the slow
  corner and leaves +0.011 ns (`make fill-timing`, run 020); the floating
  fill's own figure is not extracted;
- the closest spare kind is 99.0 um from its farthest register (AOI21),
  against the 100 um rule, and the spare flop's clock connection was tried
  in memory with estimated wires only (`make spare-clock-trial`);
- global Activ is 31.46% against the kit's 35% minimum: the database has no
  Activ layer, so the block cannot carry Activ fill, and the chip must make
  the global figure up outside the block (every Activ window passes);
- sign-off's own density rules are off for the block, because they judge the
  box with its empty notch; `make check-density` measures the L instead;
- surviving mutant draw 95 (`sample_search` is never reset), which no port
  can show (`doc/verification.rst` gives the argument);
- `chip_window` ignoring run enable passes every bench run, and so does a
  run-enable copy one cycle late for `metric_unit` and `best_select`; both
  are argued equivalent at the ports in `doc/verification.rst`, not proved;
- power figures come from activity without cell delays; a busy window of
  312 cycles timed from run 019's final netlist read standard-cell power
  27.2% higher (combinational +65.9%, clock unchanged), and the timed replay
  of the idle window leaves the zero-delay run, so its idle figure is an
  estimate (1.895 against 1.886 mW without delays; `runs/019-clock-power.rst`,
  Power measured both ways); neither was repeated on run 020;
- the clock tree's mean insertion is 2.82 ns at the slow corner, 0.51 ns
  more than release 1.1's, and its register spread grew from 0.37 to 0.42 ns
  with the spares among the logic;
- the floorplan check reads each routed segment by its centre line, so a
  wire whose half-width alone enters the notch is not found;
- the flow's repair and ECO sessions time six arcs (a21o B1, mux2 S, mux4 S0
  and S1) with the kit's tables, not the platform revision's that sign-off
  reads, since the revisions split them differently (STA-1111);
- 19 of 11,291 points of sign-off's RTL comparison rest on random runs, not
  proofs (runs 019 and 020; the builder's template sums among them).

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

Release 1.3 is the `cck_demod` hard macro of run 020: GDS with its fill, LEF
with the pins' antenna areas and the full obstructions, Liberty at the slow,
typical and fast corners, gate netlist, SPEF, the integration constraints of
both modes, the model and the testbench. It was signed off against the locked
limits in `signoff/cck_demod.limits.toml` with `signoff` 1.6d. Nothing is
open in the pending list; the weaknesses above stay listed. The chip can take
it in place of release 1.2 without moving a pin, but it must no longer fill
or route inside the block below TopMetal2 (integration notes, Outline and
keep-outs). The next release is meant as a metal-only change on release
1.3's base layers, using the spares.

Releases 1.1 and 1.2 stay buildable from their commits: `git checkout
9e6925c` or `git checkout 67266e5`, then `make signoff` from an empty
`build/` (for 1.2 it took 102 minutes, run 019; for 1.1, run 018 got
byte-identical views). Their testbench and vectors equal the current ones.

The kit's extra DRC rules ran in the whole runs 016 to 020, with no marker.
The release runs leave them out, as `signoff` does for a release of over
10,000 cells, and the configuration sets `extra_rules = true` so that every
whole run keeps them. The kit's density rules are not switched on: they
judge the box, whose notch stays empty until the chip places its own block
there, so every window over the notch would miss the minimum; `make
check-density` measures the L instead. What else sign-off left out is in its
notes (`runs/020-release-signoff.txt`): the inside of the SRAMs in DRC and
LVS, a search of mode shift, and glitch power. The integration notes are in
`doc/interface.rst`, section Integration, with run 020's density tables.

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
| `make ci` | the test command, run by `.ci/run`: `signoff` lock, design, bench, coverage and mutants beside the flow through placement, then `signoff --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage, under `build/flow` |
| `make eco` | the scripted ECO round on the routed block (`flow/eco.tcl`), then its final report and GDS (variant `eco`) |
| `make fill` | the block's own metal fill on the ECO round's layout (`flow/fill.tcl`, `scripts/fill.py`), then the final report and GDS of variant `fill`, which sign-off reads and the views are made from |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF at each corner, SDC, integration SDCs), with their check |
| `make views-commit` | copies the checked LEF, Liberty and integration SDCs into `views/`, which sign-off compares with the built ones |
| `make signoff` | every stage from a clean checkout, the fill, the views, the whole sign-off run and the own checks; it took 96 minutes on 8 threads (run 020) |
| `make check-xprop`, `check-power`, `check-clock`, `check-scan` | the project's own checks; all but the X check on the RTL need the ECO database and a whole sign-off run |
| `make clock-power` | the clock network's power by branch, kind and level, for the busy and idle windows of `make check-power`, which it needs |
| `make check-floorplan`, `check-floorplan-final` | the floorplan check (outline, notch keep-out, SRAM column, pins, layers, scan chains, spare clusters with their distance, area, ties and names) on the placed database, and on the final routed one with its wires |
| `tests/cases/spares_cases.sh ODB WORK FLOORPLAN_ODB OUT` | plants the faults that spares can bring (a spare flop on a chain, its reset tied high, a cluster removed, a tie net over 8 loads, a register unclocked) in copies of a database and shows each caught by the floorplan, scan, X or clock check |
| `make spare-clock-trial` | hangs one spare flop on a clock branch by its cluster's buffer, in memory on the final database, after finding a branch net with room for every cluster |
| `make glitch-power` | a busy window of 312 cycles and the whole idle window of the final netlist replayed with its delays, against the zero-delay activity; the idle window's replay fails at present (see the weaknesses) |
| `make check-density` | the block's coverage of each layer over the L, globally and in every 800 um window at a 25 um step, against the kit's minima and maxima (needs `PYTHON_EXE` with the klayout module) |
| `make fill-timing` | worst setup and hold in both modes at both corners with the fill extracted as grounded metal, against the same extraction without it |
| `make fill-trial` | the kit's filler on a copy of the final GDS, then the copy's coverage as `make check-density` measures it, to show what a chip's filler would still add |
| `python3 scripts/port_slack.py` | worst slack of each port group at each corner and mode, from the whole sign-off run |
| `python3 scripts/worst_paths.py build/signoff/cck_demod/timing` | the three worst setup and hold paths of each mode and corner, with their clock arrivals, from the whole sign-off run |
| `python3 scripts/clock_tree_picture.py --odb DB --png FILE` | draws a database's clock tree by branch |
| `python3 model/test_model.py` | the model's self-check |
| `python3 model/gen_vectors.py` | regenerates `tests/cases/packets.hex`; with `--directed`, `tests/cases/survivor_ties.hex` |
| `python3 scripts/power_sources.py` | prints the supply feed points of the sign-off configuration |

## Layout

| Folder | Holds |
|---|---|
| `doc/` | specification, interface and integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench |
| `model/` | the NumPy reference model and packet generator |
| `tests/` | test vectors and the harnesses of the own checks |
| `flow/` | ORFS configuration, SDC, the stage scripts and the ECO |
| `scripts/` | own checks, hand-off views and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | the committed hand-off views, made by `make views` and `make views-commit` |
| `runs/` | the run table, a record of each run that decided something, and the sign-off record |
