# cck_demod

`cck_demod` is the channel-matched CCK maximum-likelihood demodulator of a
multipath 802.11b receiver. It builds 64 channel-matched templates from eight
channel taps once per packet, correlates every 8-chip symbol against them for
each of two survivor paths, keeps the best two of 512 path hypotheses, and
decides 8 bits a symbol at 11 Mbit/s. It is hardened as one flat block on IHP
SG13G2 at 143 MHz, with four 64x64 SRAMs, in an L-shaped outline whose
south-west quarter is left to the receive ADC.

![routed block](runs/016-eco.png)

Routed block of run 016: SRAM column in the north arm with its two channels,
correlator array at the channel mouths, scan flops in orange, TopMetal1
stripes in green.

## Status

Signed off as release 1.1. Run 018 rebuilt the block from an empty build
folder at commit eba0a30, whose flow inputs are run 016's, and gave run 016's
database again (the Liberty and integration SDC views equal the committed
ones byte for byte). Its whole `signoff run --record` at commit 5475e0f gave
SIGNOFF PASS (31 groups passed) with the kit's extra DRC rules run and no
marker, and the planted run-enable fault caught. `signoff run --release` at
commit 9e6925c gave SIGNOFF PASS with `signoff/pending` empty (32 groups
passed, the lock compared). The own checks pass with run 016's figures. The
figures below are from run 016 and were repeated exactly by runs 017 and 018
(`runs/018-release-1.1.rst`).
The RTL and the outline are frozen at commit 9260e40 (the specification's
Outline section); the floorplan reads the frozen outline. Sign-off's own
utilisation figure counts the core's bounding box; the rows below count the L.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at the slow corner (1.08 V, 125 C, maximum RC), 5% OCV | 6.993 ns, slack >= 0 | +0.152 ns (sign-off) | 016 |
| Hold, every mode and corner | >= 0 | +0.074 ns (sign-off), shift with 0.2 ns of inter-clock hold uncertainty | 016 |
| Setup and hold uncertainty | 210 ps, 50 ps | in the SDC; 0.2 ns between clk_core and pclk in shift | 016 |
| Port budgets | chips 2.8, taps 3.1, run enable 3.5, decisions 2.8, APB 12.5 ns | met at every corner, worst tap inputs +0.715 ns setup (slow); port skew passes | 016 |
| Register clock spread | 0.5 ns or less at the slow corner | 0.37 ns slow, 0.24 typical, 0.17 fast (SRAM branch aside) | 016 |
| SRAM clocks early | 0.6 to 0.9 ns | 0.752 to 0.753 ns at the slow corner | 016 |
| Throughput | 104 cycles a symbol | 104 (`bench_symbol_cycles`) | 016 |
| Decision latency | <= 80 cycles | 75 (`bench_decision_latency`) | 016 |
| Bit-exact to the model | every decision | every decision of eleven bench runs, on RTL and on the final netlist (`gatesim`) | 018 |
| Run enable toggled during packets | decisions unchanged | random intervals through builds, searches and tail fetches, 84 decisions a seed; single-cycle lows aimed at every search stage and tail fetch cycle, 96 decisions; RTL and netlist; a search unit that does not hold is caught (sign-off fault) | 014, 018 |
| Coverage | 90% of lines and branches | 99.3% lines, 98.5% branches | 016 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 016 |
| Starting utilisation | 52% of the L core | 51.86% of the frozen L from the synthesised area; 57.35% after tree, repair and ECO | 016 |
| Placed cells | about 30,000 | 25,001 logic cells, 502,543 um2 of standard cells with tree, repair and ECO | 016 |
| Die area | at most 1,716,040 um2 | 1,716,030 um2 (the frozen box) | 016 |
| Routing | no violation | 0 router violations, 0 antenna violations, DRC and LVS pass | 016 |
| Static IR drop | 3% per rail | 0.094% VDD, 0.150% VSS, fed at the chip straps' crossings | 016 |
| Idle power | <= 15% of full load | 11.69% (2.72 of 23.23 mW, clock 1.58 mW idle) with the tree and extracted parasitics | 016 |
| Power, workload | | 29.29 mW typical, SRAMs 8.26 mW | 016 |
| Scan | eight chains within one flop | 8 chains of 405 and 406, shift simulation passes | 016 |
| Density, block without fill | kit maxima: Activ 55% global, 65% a window; metal 60% global, 75% a window | highest window 33.45% Activ (65%), 29.00% Metal1 (75%); globally 31.87% Activ (55%), at most 26.91% metal (60%) | 018 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: whole runs with the full DRC deck (016, 017 from a clean clone, 018 recorded), release runs (017, 018) | 016 to 018 |

Nothing is open in `signoff/pending`. Weaknesses that stay listed:

- surviving mutant draw 95 (`sample_search` is never reset), which no port
  can show (`doc/verification.rst` gives the argument);
- `chip_window` ignoring run enable passes every bench run, and so does a
  run-enable copy one cycle late for `metric_unit` and `best_select`; both
  are argued equivalent at the ports in `doc/verification.rst`, not proved;
- power figures come from activity without cell delays; one busy window
  timed from the final netlist read standard-cell power 21.3% higher
  (combinational +65.4%, run 017), and the idle window was not timed so;
- the floorplan check reads each routed segment by its centre line, so a
  wire whose half-width alone enters the notch is not found;
- the LEF's obstructions cover most of Metal1 to TopMetal1 (Metal1 95.3%,
  Metal2 86.0%), so the chip's fill must be placed from the block's GDS;
- the kit's filler, on a copy of the block's GDS, leaves the two north-east
  windows below the 25% window minimum on Metal2 (21.11%) and Metal3
  (24.67%) even at its closest legal spacing (`make fill-trial
  FILL_TRIAL_DISTANCE=0.42`); at its batch defaults six windows miss it on
  Metal2 to Metal4 (`doc/interface.rst`, Density and fill);
- the density figures use windows anchored on the block, not on the chip's
  grid (a 100 um step moved the highest window by at most 2.2 points);
- the flow's repair and ECO sessions time six arcs (a21o B1, mux2 S, mux4 S0
  and S1) with the kit's tables, not the platform revision's that sign-off
  reads, since the revisions split them differently (STA-1111);
- 20 of 11,291 points of sign-off's RTL comparison rest on random runs, not
  proofs (the builder's template sums and two survivor bits).

## Releases

Each release is named by the commit at which its flow and sign-off inputs
were signed off. Later commits change only records, documents and the
project's own scripts, none of which sign-off reads.

| Release | Commit | Signed off by | Changed |
|---|---|---|---|
| 1.0 | 5c65db7 | whole runs 016 and 017 (run 017 from a clean clone of 8f4d3db, same flow inputs), release run 017 | first release |
| 1.1 | 9e6925c | whole run 018 at 5475e0f (recorded, full DRC deck, same sign-off inputs), release run 018 | LEF pins carry partial metal and cut areas; integration notes give the block's density and what the chip's fill must cover; bench run `run_enable_stages` and its sign-off fault; worst paths recorded (`runs/018-paths.rst`); whole runs keep the kit's extra DRC rules. Layout, RTL and timing views unchanged |

Release 1.1 is the `cck_demod` hard macro of run 016, rebuilt identically as
runs 017 and 018: GDS, LEF with the pins' antenna areas, Liberty at the slow,
typical and fast corners, gate netlist, SPEF, the integration constraints of
both modes, the model and the testbench. It was signed off against the
locked limits in `signoff/cck_demod.limits.toml` with `signoff` 1.6d.
Nothing is open in the pending list; the weaknesses above stay listed.

The kit's extra DRC rules ran in the whole runs 016, 017 and 018, with no
marker. In run 018 the `drc` group ran the maximum rule set in six parts side
by side and finished 1,374 s after the run's start (the whole run took 1,428
s on 8 threads). In run 017, under the load of `make signoff`, it took 66
minutes. The release runs leave the extra rules out, as `signoff` does for a
release of over 10,000 cells, and the configuration sets `extra_rules = true`
so that every whole run keeps them. What else sign-off left out is in its
notes (`runs/018-release-signoff.txt`): the kit's density rules, which need
the chip's fill, the inside of the SRAMs in DRC and LVS, a search of mode
shift, and glitch power. The integration notes are in `doc/interface.rst`,
section Integration.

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
| `make signoff` | every stage from a clean checkout, the views, the whole sign-off run and the own checks; it took 113 minutes on 8 threads (run 017) |
| `make check-xprop`, `check-power`, `check-clock`, `check-scan` | the project's own checks; all but the X check on the RTL need the ECO database and a whole sign-off run |
| `make check-floorplan`, `check-floorplan-final` | the floorplan check (outline, notch keep-out, SRAM column, pins, layers, scan chains) on the placed database, and on the ECO round's routed one with its wires |
| `make glitch-power` | one busy window of the final netlist replayed with its delays, against the zero-delay activity |
| `make check-density` | the block's own coverage of each layer, globally and in the kit's 800 um windows, against the kit's maxima (needs `PYTHON_EXE` with the klayout module) |
| `make fill-trial` | the kit's filler on a copy of the block's GDS (with `FILL_TRIAL_DISTANCE`, a closer metal spacing), then the filled copy's coverage against the kit's minima and maxima; it fails at present (integration notes, Density and fill) |
| `python3 scripts/port_slack.py` | worst slack of each port group at each corner and mode, from the whole sign-off run |
| `python3 scripts/worst_paths.py build/signoff/cck_demod/timing` | the three worst setup and hold paths of each mode and corner, with their clock arrivals, from the whole sign-off run |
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
