# cck_demod

`cck_demod` is the channel-matched CCK maximum-likelihood demodulator of a
multipath 802.11b receiver. It builds 64 channel-matched templates from eight
channel taps once per packet, correlates every 8-chip symbol against them for
each of two survivor paths, keeps the best two of 512 path hypotheses, and
decides 8 bits a symbol at 11 Mbit/s. It is hardened as one flat block on IHP
SG13G2 at 143 MHz, with four 64x64 SRAMs, in an L-shaped outline whose
south-west quarter is left to the receive ADC.

![placed block](runs/003-placed.png)

Placed block of run 003: SRAM column in the north arm, correlator array at the
channel mouths, TopMetal1 stripes in green.

## Status

Not signed off. The specification, model, RTL, testbench, constraints and
the flow through placement have landed, and the placed design meets the
143 MHz clock within the 5% allowed before routing. The clock tree meets
timing on estimated parasitics, but global routing still overflows across
the SRAM column (run 004), so there is no routed database, GDS or whole
`signoff run` yet. Figures below are from commit a0d465d unless a row says
otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner 1.08 V 125 C, 5% OCV | 6.993 ns, slack >= 0 | -0.097 ns placed (ideal clock); -0.00 ns after the tree (estimated parasitics) | 003, 004 |
| Hold, fast corner | >= 0 | +0.05 ns after the tree (estimated parasitics) | 004 |
| Setup and hold uncertainty | 210 ps, 50 ps | in the SDC | |
| Port budgets | chips 2.8, taps 3.1, run enable 3.5, decisions 2.8, APB 12.5 ns | in the SDC; `signoff --early` passes on the placed database | 003 |
| Throughput | 104 cycles a symbol | 104 (`bench_symbol_cycles`) | bench |
| Decision latency | <= 80 cycles | 75 (`bench_decision_latency`) | bench |
| Bit-exact to the model | every decision | every decision of ten bench runs | bench |
| Run enable toggled during packets | decisions unchanged | passes (`test=run_enable`, two seeds) | bench |
| Coverage | 90% of lines and branches | 99.3% lines, 98.5% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | signoff mutants |
| Starting utilisation | 52% of the L core | 52.04% | 003 |
| Placed cells | about 30,000 | 31,036 | 003 |
| Idle power | <= 15% of full load | 8.4% (placed netlist, no tree or parasitics, estimate) | own checks |
| Static IR drop | 3% per rail | not run | |
| Scan | eight chains within one flop | 8 chains of 403 and 404, shift passes | own checks |
| SRAM clocks early | 0.6 to 0.9 ns | 0.05 to 0.07 ns, early branch not built | 004 |
| Sign-off | SIGNOFF PASS | no whole run yet | |

Open items, which `signoff/pending` and the run records carry:

- global routing overflow across the SRAM column, and with it detailed
  routing, GDS, the hand-off views and a whole sign-off run;
- the early SRAM clock branch;
- six surviving mutants that want better tests (the bench section of
  `doc/verification.rst` lists them);
- RTL freeze, which waits for the routing fixes.

## Required tools

- `signoff` 1.6, the project's sign-off command. Only SIGNOFF PASS is signed
  off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, and the
  IHP SG13G2 PDK in `$PDK_ROOT`.
- yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
  Python 3 with NumPy.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: `signoff` lock, design, bench, coverage and mutants beside the flow through placement, then `signoff --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage, under `build/flow` |
| `make check-xprop`, `check-power`, `check-clock`, `check-scan`, `flat-timing` | the project's own checks |
| `python3 model/test_model.py` | the model's self-check |
| `python3 model/gen_vectors.py` | regenerates `tests/cases/packets.hex` |

## Layout

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, design review, verification plan |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench |
| `model/` | the NumPy reference model and packet generator |
| `tests/` | test vectors and the harnesses of the own checks |
| `flow/` | ORFS configuration, SDC and the stage scripts |
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the run table and a record of each run that decided something |
