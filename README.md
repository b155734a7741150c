# cck_demod

`cck_demod` is the channel-matched CCK maximum-likelihood demodulator of a
multipath 802.11b receiver. It builds 64 channel-matched templates from eight
channel taps once per packet, correlates every 8-chip symbol against them for
each of two survivor paths, keeps the best two of 512 path hypotheses, and
decides 8 bits a symbol at 11 Mbit/s. It is hardened as one flat block on IHP
SG13G2 at 143 MHz, with four 64x64 SRAMs, in an L-shaped outline whose
south-west quarter is left to the receive ADC.

![routed block](runs/020-layout.png)

Final layout of run 020 (release 1.3, whose base layers release 1.4
keeps): SRAM column in the north arm with its two channels, correlator array
at the channel mouths, scan flops in orange, the 82 spare clusters framed in
colour, the block's metal fill as a pale tint, TopMetal1 stripes in green.
Release 1.4's new wires are in `runs/021-eco-wires.png` and
`runs/021-eco-overview.png`. The clock tree of release 1.2, by branch, is
`runs/019-clock-tree.png`.

## Status

Release 1.4 is signed off at commit 19f1b5e (run 021): STATUS bit 4, ERROR,
set by every event that ERRORS counts and cleared by a packet's normal end,
made as a metal-only change on release 1.3's base layers from the spare cells
of cluster 47 (`runs/021-release-1.4.rst`). Only Metal1, Via1, Metal2, Via2
and Metal3 changed (their masks and the fill on Metal2 and Metal3); no cell
was added, removed, moved or resized. The whole `signoff run
signoff/cck_demod_eco.toml --record` with the kit's extra DRC rules gave
SIGNOFF PASS (32 groups passed, frozen 16 of 16, `nets_rerouted` 22 of at
most 42), and the patched testbench's twelve runs pass on the patched RTL
and on the final netlist; `signoff run --release` gave SIGNOFF PASS (33
passed). A clean clone of fd9d909 (19f1b5e's inputs, with the route
stage's violation check restructured in e98638e and the own-check fix of
2e82720) ran `make signoff` to the
end in 173 minutes on 8 threads (`runs/021-clean-clone.txt`): it rebuilt
release 1.3's final database byte for byte as run 020's and signed it off
(SIGNOFF PASS, 31 passed, record compared), then made release 1.4 on it,
byte for byte as run 021's database with the same views, and signed that off
(SIGNOFF PASS, 32 passed, record compared), with every own check passing on
both. An earlier clean clone, of 19f1b5e, had ended with one own check
failing (release 1.3's `make spare-clock-trial`, "no cluster 0", a fault of
that script fixed in 2e82720). `signoff/pending` is empty.

Release 1.3 (commit fdaece0, run 020) is the base and stays as it was built:
`make signoff-base` rebuilds it from this checkout and signs it off against
`signoff/cck_demod.toml`, and `make signoff` rebuilds and signs off release
1.3, then makes release 1.4 on it and signs that off. Release 1.3's RTL and
testbench are unchanged, and its flow rebuilds the same database (the clean
clone above); release 1.4's RTL and testbench are the patches in `eco/`,
applied to copies in `build/eco` by `make eco-sources`.
The RTL and the outline are frozen at commit 9260e40 (the specification's
Outline section), and the LEF's pins equal release 1.1's (the views check
compares them); release 1.4's LEF equals release 1.3's. Sign-off's own
utilisation and cell figures count the core's bounding box and the spare
cells with the logic; the rows below count the L and give the spares apart.
Figures of release 1.4 are run 021's, those of the base run 020's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at the slow corner (1.08 V, 125 C, maximum RC), 5% OCV | 6.993 ns, slack >= 0 | +0.217 ns (sign-off, which does not see the fill); +0.011 ns with the fill extracted as grounded metal (`make fill-timing`, a bound); the change's own paths +2.516 ns or more | 021 |
| Hold, every mode and corner | >= 0 | +0.093 ns (sign-off, the flag's new scan link at the fast corner), +0.085 ns with grounded fill; shift with 0.2 ns of inter-clock hold uncertainty | 021 |
| Setup and hold uncertainty | 210 ps, 50 ps | in the SDC; 0.2 ns between clk_core and pclk in shift | 020 |
| Port budgets | chips 2.8, taps 3.1, run enable 3.5, decisions 2.8, APB 12.5 ns | met at every corner; port skew 0.158 ns, passes | 021 |
| Register clock spread | 0.5 ns or less at the slow corner | 0.420 ns slow, 0.250 typical, 0.163 fast (SRAM branch aside), the flag at 2.756 ns among them; mean insertion 2.82 ns slow | 021 |
| SRAM clocks early | 0.6 to 0.9 ns | 0.690 to 0.794 ns at the slow corner | 021 |
| Throughput | 104 cycles a symbol | 104 (`bench_symbol_cycles`) | 021 |
| Decision latency | <= 80 cycles | 75 (`bench_decision_latency`) | 021 |
| Bit-exact to the model | every decision | every decision of the twelve runs of release 1.4's testbench, on the patched RTL and on the final netlist (`gatesim`) | 021 |
| Run enable toggled during packets | decisions unchanged | random intervals through builds, searches and tail fetches, 84 decisions a seed; single-cycle lows aimed at every search stage and tail fetch cycle, 96 decisions; RTL and netlist; a search unit that does not hold is caught (sign-off fault) | 014, 020 |
| Coverage | 90% of lines and branches | 99.33% lines, 98.53% branches (patched RTL) | 021 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (patched RTL); 10 of 10 of the flag's own mutants (`make status-flag-mutants`) | 021 |
| Starting utilisation | 52% of the L core | 51.86% of the frozen L from the synthesised area; 55.62% after tree, repair and ECO, and 1.08% more for the spares | 020 |
| Placed cells | about 30,000 | 25,001 logic cells, 481,083 um2 of standard cells with tree, repair and ECO; 984 spare cells (13,242 um2) apart, of which release 1.4 uses 9 as logic | 020, 021 |
| Spare cells (release 1.3) | clusters over both arms and the channels, every flop within 100 um of each spare kind, at most 3% of standard-cell area | 82 clusters, worst distance 99.0 um (AOI21), 2.75% | 020 |
| Density | every 800 um window inside the L at a 25 um step within the kit's window limits on Activ and Metal1 to Metal5, with the block's own fill; global figures at most the maxima, at least the minima where the free area allows | every window between 25% and 75% (lowest 28.69% Metal2 after release 1.4's change, 28.71% before, highest 41% on any layer); global Metal1 to Metal5 35.55% to 37.85%, TopMetal1 32.44%; Activ 31.46% globally below 35%, accepted with its cause (no Activ layer in the database) | 020, 021 |
| Die area | at most 1,716,040 um2 | 1,716,030 um2 (the frozen box) | 020 |
| Routing | no violation | 0 router violations, 0 antenna violations, DRC with the extra rules (1,593 s) and LVS (488 s) pass, fill included | 021 |
| Static IR drop | 3% per rail | 0.124% (sign-off), fed at the chip straps' crossings | 021 |
| Clock network power, busy | at most 6.5 mW | 4.73 mW typical (`make eco-power`); 0.72 mW idle | 021 |
| Idle power | <= 15% of full load | 10.21% (1.88 of 18.41 mW) with the tree and extracted parasitics | 021 |
| Power, workload | at most 26.5 mW (goal) | 24.93 mW typical (`power_mw`) | 021 |
| Scan | eight chains within one flop | 8 chains of 405 and 406 (the flag on chain 4, 3,245 flops), shift simulation passes, unused spare flops on no chain | 021 |
| Metal-only change (release 1.4) | no base-layer cell added, removed, moved or resized; as few masks as routing allows; at most twice the connected or broken nets rerouted | 0 cells added, removed, moved or resized; Metal1, Via1, Metal2, Via2 and Metal3 changed, nothing else (`make mask-diff`, sign-off `frozen`); 22 nets rerouted of at most 42 | 021 |
| STATUS bit 4 (release 1.4) | set by every counted error, cleared by a normal end, held through abort, run enable low and `presetn`; the five rows where requests meet | `test=status_flag` and every STATUS read of the twelve runs, on the patched RTL and the final netlist; equivalence of the netlist to the patched RTL proved; the clear planted without `!packet_end` fails `test=status_flag` (sign-off fault) | 021 |
| Sign-off | SIGNOFF PASS | release 1.4: whole run with the full DRC deck (021, recorded), release run (021), clean-clone `make signoff` of fd9d909 (SIGNOFF PASS for both releases, every own check passing); release 1.3: whole run (020, recorded), release run (020), clean-clone `make signoff` of fdaece0 (020) | 020, 021 |

Nothing is open in `signoff/pending`. Weaknesses of release 1.4's change:

- the flag's new scan link is now the block's closest hold path, +0.093 ns
  at the fast corner, because the flag is clocked through the spare buffer
  0.176 ns after its scan predecessor (`runs/021-paths.rst`);
- after the change, 44 registers near cluster 47 lie over 100 um from an
  unused spare of some kind (worst NOR2, 141.9 um), since the change uses
  every gate of the cluster but its XOR2; the floorplan check notes it;
- the spare-clock trial that chose the flag's branch used estimated wires;
  the routed flop's timing is sign-off's;
- the testbench accepts a change of bit 4 up to 2 enabled edges after a chip
  error and 4 after a tap, so a flag that changed a cycle late would pass
  wherever no read pins it; a tap accepted in the same cycle as an abort is
  still not tested, as in release 1.3;
- the X check's harness sets no error, so it sees bit 4 only at 0, and its
  RTL run reads release 1.3's RTL; `make status-flag-mutants` builds its
  bench without optimisation and with the power check's clock gate model,
  not sign-off's way;
- `make eco-power` replays the released testbench's workload on release
  1.4's netlist (it has no error, so bit 4 stays 0 there);
- the mask comparison reads both releases' GDS as built here: release 1.3's
  masks as made are taken to equal this rebuild.

Weaknesses of release 1.3 that stay listed:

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
project's own scripts, none of which sign-off reads, with one exception:
e98638e restructured the check at the end of release 1.4's route stage
(`flow/metal_eco_route.py`), and `make metal-eco` then gave a byte-identical
database.

| Release | Commit | Signed off by | Changed |
|---|---|---|---|
| 1.0 | 5c65db7 | whole runs 016 and 017 (run 017 from a clean clone of 8f4d3db, same flow inputs), release run 017 | first release |
| 1.1 | 9e6925c | whole run 018 at 5475e0f (recorded, full DRC deck, same sign-off inputs), release run 018 | LEF pins carry partial metal and cut areas; integration notes give the block's density and what the chip's fill must cover; bench run `run_enable_stages` and its sign-off fault; worst paths recorded (`runs/018-paths.rst`); whole runs keep the kit's extra DRC rules. Layout, RTL and timing views unchanged |
| 1.2 | 67266e5 | whole run 019 (recorded, full DRC deck), release run 019, clean-clone `make signoff` of 67266e5 | clock tree sized to its loads, no dummy loads: clock power 9.54 to 4.74 mW busy, `power_mw` 29.29 to 24.95 mW, idle 10.24%; new layout, Liberty and LEF antenna figures; the LEF's pins equal release 1.1's |
| 1.3 | fdaece0 | whole run 020 (recorded, full DRC deck), release run 020, clean-clone `make signoff` of fdaece0 | 82 spare clusters for a metal-only change; the block's own fill on Metal1 to TopMetal1, every density window inside the L between 25% and 75%; the LEF obstructs the L on Metal1 to TopMetal1 less an access cut-out at each signal pin; new layout, Liberty and LEF; the LEF's pins equal release 1.1's |
| 1.4 | 19f1b5e | whole run 021 (recorded, full DRC deck), release run 021, clean-clone `make signoff` of 19f1b5e (sign-off of both releases passed; one own check failed, fixed in 2e82720), clean-clone `make signoff` of fd9d909 (everything passed) | STATUS bit 4, ERROR, as a metal-only change on release 1.3's base layers: Metal1, Via1, Metal2, Via2 and Metal3 changed, no cell added, removed, moved or resized; new GDS, Liberty, netlist and SPEF; the LEF equals release 1.3's |

Release 1.4 is the `cck_demod` hard macro of run 021: release 1.3's base
layers with new Metal1 to Metal3 and Via1 and Via2 masks, GDS with its fill,
the LEF (equal to release 1.3's), Liberty at the slow, typical and fast
corners (`views/release_1.4/`), gate netlist, SPEF and the integration
constraints of both modes, from `make metal-eco` and `make metal-eco-views`,
with the model and release 1.4's testbench (`eco/status_flag_tb.patch` on
the released one). It was signed off against the locked limits with
`signoff/cck_demod_eco.toml` and `signoff` 1.6d. The chip takes it in place
of release 1.3 without moving a pin or changing a keep-out; firmware reads
STATUS bit 4 as ERROR.

Release 1.3 is the hard macro of run 020: the same views under `views/`,
from the base flow, signed off with `signoff/cck_demod.toml`. It is rebuilt
from this checkout by `make signoff-base` (or from fdaece0 by `make
signoff`), and its database is the start of release 1.4's change.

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
| `make ci` | the test command, run by `.ci/run`: `signoff` lock, design, bench, coverage and mutants, and release 1.4's lock, design and bench, beside the flow through placement, then `signoff --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage, under `build/flow` |
| `make eco` | the scripted ECO round on the routed block (`flow/eco.tcl`), then its final report and GDS (variant `eco`) |
| `make fill` | the block's own metal fill on the ECO round's layout (`flow/fill.tcl`, `scripts/fill.py`), then the final report and GDS of variant `fill`, which sign-off reads and the views are made from |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF at each corner, SDC, integration SDCs), with their check |
| `make views-commit` | copies the checked LEF, Liberty and integration SDCs into `views/`, which sign-off compares with the built ones |
| `make signoff` | from a clean checkout, `make signoff-base` then `make signoff-eco` |
| `make signoff-base` | release 1.3: every stage, the fill, the views, the whole sign-off run of `signoff/cck_demod.toml` and the own checks; it took 96 minutes on 8 threads (run 020) |
| `make signoff-eco` | release 1.4 on release 1.3's database: `make metal-eco`, its views, the whole sign-off run of `signoff/cck_demod_eco.toml`, `eco-checks`, `eco-power`, `eco-paths`, `status-flag-mutants` and `mask-diff` |
| `make eco-sources` | copies `rtl/` and `tb/` to `build/eco` and applies the patches in `eco/` (release 1.4's RTL and testbench) |
| `make metal-eco-synth`, `make metal-eco` | the patched RTL's synthesis (sign-off's `files.synth` for release 1.4); the metal-only change on release 1.3's final database (`flow/metal_eco_plan.tcl`, `flow/metal_eco_route.py`, `flow/metal_eco_splice.py`), then the final report and GDS of variant `metal_eco` |
| `make metal-eco-views`, `metal-eco-views-commit` | release 1.4's views in `build/views_eco`, and their copy into `views/release_1.4/` |
| `make eco-checks` | the floorplan, scan, clock and X checks with `eco/used_spares.tsv`, density and fill timing, on release 1.4 |
| `make eco-power`, `make eco-paths` | idle share and clock power of release 1.4; the paths through its new logic at each corner and mode |
| `make status-flag-mutants` | ten mutants of the flag's logic (`tests/cases/status_flag_mutants/`), each must fail a bench run |
| `make mask-diff` | release 1.4's GDS against release 1.3's by XOR, layer by layer; fails if a layer outside Metal1 to Metal3, Via1 and Via2 changed, or none did |
| `make spare-clock-trial-unit` | the spare clock trial on the sequencer's unit gate for cluster 47, on release 1.3's database |
| `tests/cases/used_spares_cases.sh`, `tests/cases/mask_diff_cases.sh` | the bad inputs of the used-spare list and of the mask comparison, each shown caught |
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
| `signoff/` | sign-off configurations of releases 1.3 (`cck_demod.toml`) and 1.4 (`cck_demod_eco.toml`), the locked limits and the pending list |
| `views/` | the committed hand-off views, made by `make views` and `make views-commit`; release 1.4's under `views/release_1.4/` |
| `eco/` | release 1.4's RTL and testbench patches, its design file and the list of used spares |
| `runs/` | the run table, a record of each run that decided something, and the sign-off record |
