# cck_demod

`cck_demod` is the channel-matched CCK maximum-likelihood demodulator of a
multipath 802.11b receiver. It builds 64 channel-matched templates from eight
channel taps once per packet, correlates every 8-chip symbol against them for
each of two survivor paths, keeps the best two of 512 path hypotheses, and
decides 8 bits a symbol at 11 Mbit/s. It is hardened as one flat block on IHP
SG13G2 at 143 MHz, with four 64x64 SRAMs, in an L-shaped outline whose
south-west quarter is left to the receive ADC.

![routed block](runs/008-eco.png)

Routed block of run 008: SRAM column in the north arm with its two channels,
correlator array at the channel mouths, TopMetal1 stripes in green.

## Status

Not signed off. The block is routed to GDS from committed scripts, with no
router, DRC, LVS or antenna violation, and a whole `signoff run` has been made
on it. The RTL and the outline are frozen at commit 9260e40 (the
specification's Outline section gives the outline and its derivation). From
there on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit. Figures below are from commit 27163f1 (run 008, the ECO round's database,
judged by the whole sign-off run recorded in `runs/signoff.csv`) unless a row
says otherwise. Sign-off's own utilisation figure (44.3%) counts the core's
bounding box; the rows below count the L.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at the slow corner (1.08 V, 125 C, maximum RC), 5% OCV | 6.993 ns, slack >= 0 | +0.003 ns, mode func (sign-off) | 008 |
| Hold, every mode and corner | >= 0 | +0.003 ns (sign-off); shift mode was -1.89 ns before the ECO's pclk delay | 007, 008 |
| Setup and hold uncertainty | 210 ps, 50 ps | in the SDC; sign-off's clock and port items pass | 008 |
| Port budgets | chips 2.8, taps 3.1, run enable 3.5, decisions 2.8, APB 12.5 ns | met in sign-off's slack; port skew fails at one register (0.80 ns against 0.5) | 008 |
| Throughput | 104 cycles a symbol | 104 (`bench_symbol_cycles`) | bench |
| Decision latency | <= 80 cycles | 75 (`bench_decision_latency`) | bench |
| Bit-exact to the model | every decision | every decision of ten bench runs, on RTL and on the final netlist (`gatesim`) | bench |
| Run enable toggled during packets | decisions unchanged | passes (`test=run_enable`, two seeds) | bench |
| Coverage | 90% of lines and branches | 99.3% lines, 98.5% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff mutants |
| Starting utilisation | 52% of the L core | 51.91% drawn from the synthesised area; 59.8% of the L core after tree, repair and ECO | spec, own checks |
| Placed cells | about 30,000 | 34,059 (sign-off count, tree, repair and ECO buffers included; 25,063 logic cells) | 008 |
| Routing | no violation | 0 router violations, 0 antenna violations, DRC and LVS pass | 008 |
| Static IR drop | 3% per rail | 0.14% VDD, 0.17% VSS, fed at the chip straps' crossings | 008 |
| Idle power | <= 15% of full load | 15.69% with the clock tree and extracted parasitics, over the limit: the unit clock gates stand deep in the tree, not at its root | own checks |
| Scan | eight chains within one flop | 8 chains of 405 and 406, shift simulation passes | own checks |
| SRAM clocks early | 0.6 to 0.9 ns | 0.72 to 0.73 ns at the slow corner (0.37 to 0.38 ns at the fast one) | own checks |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 27 groups passed, `rtl` and `clocks` open in `signoff/pending` (whole run, recorded in `runs/signoff.csv`) | 008 |

Open items, each in `signoff/pending` with its figure and cause:

- sign-off's port skew at `assembly[9][0]`, the first flop of scan chain 0,
  0.80 ns at the slow corner against 0.5 ns (run 008);
- sign-off's RTL comparison, which reports 111 renamed or merged registers as
  different although the netlist is proved equal to the synthesised one and
  passes every bench run (cause not found);
- idle power at 15.69% of full load against 15%, with the clock tree above
  the unit gates switching while run enable is low (own check);
- the own flat timing cross-check, which reads 0.20 ns of setup and 0.025 ns
  of hold worse than sign-off on the same netlist and parasitics (cause not
  found);
- two surviving mutants (draws 17 and 95), for which the specification states
  no port behaviour that a test could check (`doc/verification.rst`);
- the lead of 1,199 cycles decodes normally rather than counting an error
  (the specification counts an error only for a `chip_first` before READY);
- the power figures rest on activity from a run without cell delays, so
  glitch power is left out.

## Required tools

- `signoff` 1.6, the project's sign-off command. Only SIGNOFF PASS is signed
  off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, and the
  IHP SG13G2 PDK in `$PDK_ROOT`. The flow reads the kit's own cell Liberty
  (revision 0.1.4), not the platform's older copy.
- yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus
  Verilog, Python 3 with NumPy.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: `signoff` lock, design, bench, coverage and mutants beside the flow through placement, then `signoff --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage, under `build/flow` |
| `make eco` | the scripted ECO round on the routed block (`flow/eco.tcl`), then its final report and GDS (variant `eco`, which sign-off reads) |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC), with their check |
| `make signoff` | every stage from a clean checkout, the views, the whole sign-off run and the own checks; it takes about two hours |
| `make check-xprop`, `check-power`, `check-clock`, `check-scan`, `flat-timing` | the project's own checks |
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
| `runs/` | the run table, a record of each run that decided something, and the sign-off record |
