# cck_demod

`cck_demod` is the channel-matched CCK maximum-likelihood demodulator of a
multipath 802.11b receiver. It builds 64 channel-matched templates from eight
channel taps once per packet, correlates every 8-chip symbol against them for
each of two survivor paths, keeps the best two of 512 path hypotheses, and
decides 8 bits a symbol at 11 Mbit/s. It is hardened as one flat block on IHP
SG13G2 at 143 MHz, with four 64x64 SRAMs, in an L-shaped outline whose
south-west quarter is left to the receive ADC.

![routed block](runs/019-eco.png)

Routed block of run 019: SRAM column in the north arm with its two channels,
correlator array at the channel mouths, scan flops in orange, TopMetal1
stripes in green. Its clock tree, by branch, is `runs/019-clock-tree.png`.

## Status

Signed off as release 1.2 at commit 67266e5 (run 019, flow inputs of commit
5d5dfd8). Release 1.2 recovers clock power on the frozen RTL and outline:
the clock tree's buffers are sized to their loads (`sg13g2_buf_4`, and
`sg13g2_buf_2` at leaf clusters), without the tree builder's dummy loads,
and the clock network takes 4.74 mW of the busy window instead of 9.54
(`runs/019-clock-power.rst`). The whole `signoff run --record` on run 019's
database gave SIGNOFF PASS (31 groups passed) with the kit's extra DRC rules
run and no marker, the planted run-enable fault caught and the `power_mw`
goal met. `signoff run --release` gave SIGNOFF PASS with `signoff/pending`
empty (32 groups passed, the lock compared). A clean clone of 67266e5
rebuilt the block with `make signoff` in 102 minutes to the same figures,
SIGNOFF PASS and every own check passing (a first clean clone, of 5d5dfd8,
failed only `record`, since run 019's figures were recorded after it). The
own checks pass. The RTL and the outline are frozen at commit 9260e40 (the
specification's Outline section), and the LEF's pins equal release 1.1's
(the views check compares them). Sign-off's own utilisation figure counts
the core's bounding box; the rows below count the L.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at the slow corner (1.08 V, 125 C, maximum RC), 5% OCV | 6.993 ns, slack >= 0 | +0.237 ns (sign-off) | 019 |
| Hold, every mode and corner | >= 0 | +0.087 ns (sign-off), shift with 0.2 ns of inter-clock hold uncertainty | 019 |
| Setup and hold uncertainty | 210 ps, 50 ps | in the SDC; 0.2 ns between clk_core and pclk in shift | 019 |
| Port budgets | chips 2.8, taps 3.1, run enable 3.5, decisions 2.8, APB 12.5 ns | met at every corner; port skew 0.116 ns, passes | 019 |
| Register clock spread | 0.5 ns or less at the slow corner | 0.37 ns slow, 0.23 typical, 0.16 fast (SRAM branch aside); mean insertion 2.82 ns slow | 019 |
| SRAM clocks early | 0.6 to 0.9 ns | 0.681 to 0.683 ns at the slow corner | 019 |
| Throughput | 104 cycles a symbol | 104 (`bench_symbol_cycles`) | 019 |
| Decision latency | <= 80 cycles | 75 (`bench_decision_latency`) | 019 |
| Bit-exact to the model | every decision | every decision of eleven bench runs, on RTL and on the final netlist (`gatesim`) | 019 |
| Run enable toggled during packets | decisions unchanged | random intervals through builds, searches and tail fetches, 84 decisions a seed; single-cycle lows aimed at every search stage and tail fetch cycle, 96 decisions; RTL and netlist; a search unit that does not hold is caught (sign-off fault) | 014, 019 |
| Coverage | 90% of lines and branches | 99.3% lines, 98.5% branches | 019 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 019 |
| Starting utilisation | 52% of the L core | 51.86% of the frozen L from the synthesised area; 55.68% after tree, repair and ECO | 019 |
| Placed cells | about 30,000 | 25,001 logic cells, 481,997 um2 of standard cells with tree, repair and ECO | 019 |
| Die area | at most 1,716,040 um2 | 1,716,030 um2 (the frozen box) | 019 |
| Routing | no violation | 0 router violations, 0 antenna violations, DRC with the extra rules and LVS pass | 019 |
| Static IR drop | 3% per rail | 0.142% (sign-off), fed at the chip straps' crossings | 019 |
| Clock network power, busy | at most 6.5 mW (release 1.2) | 4.74 mW typical (`make clock-power`, the Clock group of `make check-power`); 0.73 mW idle | 019 |
| Idle power | <= 15% of full load | 10.24% (1.89 of 18.43 mW, clock 0.73 mW idle) with the tree and extracted parasitics | 019 |
| Power, workload | at most 26.5 mW (release 1.2 goal) | 24.95 mW typical (`power_mw`), SRAMs 8.26 mW | 019 |
| Scan | eight chains within one flop | 8 chains of 405 and 406, shift simulation passes | 019 |
| Density, block without fill | kit maxima: Activ 55% global, 65% a window; metal 60% global, 75% a window | highest window 32.68% Activ (65%), 28.37% Metal1 (75%); globally 31.26% Activ (55%), at most 26.35% metal (60%) | 019 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: whole run with the full DRC deck (019, recorded), release run (019), clean-clone `make signoff` of 67266e5 (019) | 019 |

Nothing is open in `signoff/pending`. Weaknesses that stay listed:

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
  Power measured both ways);
- the clock tree's mean insertion is 2.82 ns at the slow corner, 0.51 ns
  more than release 1.1's, because its smaller buffers are slower; 5% OCV
  applies to the part that launch and capture do not share, and setup and
  hold still gained;
- the floorplan check reads each routed segment by its centre line, so a
  wire whose half-width alone enters the notch is not found;
- the LEF's obstructions cover most of Metal1 to TopMetal1 (Metal1 95.3%,
  Metal2 86.0%, measured on release 1.1's LEF), so the chip's fill must be placed from the block's GDS;
- the kit's filler, on a copy of the block's GDS, leaves the two north-east
  windows below the 25% window minimum on Metal2 (21.27%) and Metal3
  (24.62%) even at its closest legal spacing (`make fill-trial
  FILL_TRIAL_DISTANCE=0.42`, run 019; release 1.1's GDS read 21.11% and
  24.67%); on release 1.1's GDS at its batch defaults six windows miss it on
  Metal2 to Metal4 (`doc/interface.rst`, Density and fill);
- the density figures use windows anchored on the block, not on the chip's
  grid (a 100 um step moved the highest window by at most 2.2 points);
- the flow's repair and ECO sessions time six arcs (a21o B1, mux2 S, mux4 S0
  and S1) with the kit's tables, not the platform revision's that sign-off
  reads, since the revisions split them differently (STA-1111);
- 19 of 11,291 points of sign-off's RTL comparison rest on random runs, not
  proofs (run 019; the builder's template sums among them).

## Releases

Each release is named by the commit at which its flow and sign-off inputs
were signed off. Later commits change only records, documents and the
project's own scripts, none of which sign-off reads.

| Release | Commit | Signed off by | Changed |
|---|---|---|---|
| 1.0 | 5c65db7 | whole runs 016 and 017 (run 017 from a clean clone of 8f4d3db, same flow inputs), release run 017 | first release |
| 1.1 | 9e6925c | whole run 018 at 5475e0f (recorded, full DRC deck, same sign-off inputs), release run 018 | LEF pins carry partial metal and cut areas; integration notes give the block's density and what the chip's fill must cover; bench run `run_enable_stages` and its sign-off fault; worst paths recorded (`runs/018-paths.rst`); whole runs keep the kit's extra DRC rules. Layout, RTL and timing views unchanged |
| 1.2 | 67266e5 | whole run 019 (recorded, full DRC deck), release run 019, clean-clone `make signoff` of 67266e5 | clock tree sized to its loads, no dummy loads: clock power 9.54 to 4.74 mW busy, `power_mw` 29.29 to 24.95 mW, idle 10.24%; new layout, Liberty and LEF antenna figures; the LEF's pins equal release 1.1's |

Release 1.2 is the `cck_demod` hard macro of run 019: GDS, LEF with the pins'
antenna areas, Liberty at the slow, typical and fast corners, gate netlist,
SPEF, the integration constraints of both modes, the model and the
testbench. It was signed off against the locked limits in
`signoff/cck_demod.limits.toml` with `signoff` 1.6d. Nothing is open in the
pending list; the weaknesses above stay listed. The chip can take it in place
of release 1.1 without moving a pin: the pins' layers and shapes are
unchanged, and only their antenna figures and the obstructions differ.

Release 1.1 stays buildable from its commit: `git checkout 9e6925c`, then
`make signoff` from an empty `build/` rebuilds run 016's database (run 018
did so and got byte-identical views). Its testbench and vectors equal the
current ones.

The kit's extra DRC rules ran in the whole runs 016 to 019, with no marker.
The release runs leave them out, as `signoff` does for a release of over
10,000 cells, and the configuration sets `extra_rules = true` so that every
whole run keeps them. What else sign-off left out is in its notes
(`runs/019-release-signoff.txt`): the kit's density rules, which need the
chip's fill, the inside of the SRAMs in DRC and LVS, a search of mode shift,
and glitch power. The integration notes are in `doc/interface.rst`, section
Integration; their density and fill tables are of release 1.1's layout
(run 018), and run 019's own coverage is in the table above.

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
| `make eco` | the scripted ECO round on the routed block (`flow/eco.tcl`), then its final report and GDS (variant `eco`, which sign-off reads) |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF at each corner, SDC, integration SDCs), with their check |
| `make views-commit` | copies the checked LEF, Liberty and integration SDCs into `views/`, which sign-off compares with the built ones |
| `make signoff` | every stage from a clean checkout, the views, the whole sign-off run and the own checks; it took 102 minutes on 8 threads (run 019) |
| `make check-xprop`, `check-power`, `check-clock`, `check-scan` | the project's own checks; all but the X check on the RTL need the ECO database and a whole sign-off run |
| `make clock-power` | the clock network's power by branch, kind and level, for the busy and idle windows of `make check-power`, which it needs |
| `make check-floorplan`, `check-floorplan-final` | the floorplan check (outline, notch keep-out, SRAM column, pins, layers, scan chains) on the placed database, and on the ECO round's routed one with its wires |
| `make glitch-power` | a busy window of 312 cycles and the whole idle window of the final netlist replayed with its delays, against the zero-delay activity; the idle window's replay fails at present (see the weaknesses) |
| `make check-density` | the block's own coverage of each layer, globally and in the kit's 800 um windows, against the kit's maxima (needs `PYTHON_EXE` with the klayout module) |
| `make fill-trial` | the kit's filler on a copy of the block's GDS (with `FILL_TRIAL_DISTANCE`, a closer metal spacing), then the filled copy's coverage against the kit's minima and maxima; it fails at present (integration notes, Density and fill) |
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
