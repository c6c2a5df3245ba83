# lagcorr

`lagcorr` is the 4-level lag correlator of a radiometer SoC, hardened as one
flat macro on IHP SG13G2 at 115 MHz. It takes 32 receivers of 2-bit
sign/magnitude samples, forms every ordered pair at lags 0, +1 and -1 with
weights of ±1, ±3 and ±9, and integrates the products into 2,048 saturating
32-bit totals. The SoC places four copies, one per sub-band. The block holds
about 32,000 standard cells and six SRAM macros (two single-port 256x64
sample buffers and four two-port 512x32 accumulation lanes).

![Layout](doc/layout.png)

## Targets and results

Figures from the runs named in the last column, on the commit given there.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 8.696 ns | pending | |
| Hold at the fast corner | ≥ 0 | pending | |
| Block cycles, no stall | ≤ 4,700 | 4,608 | bench `workload` |
| Clock insertion delay, slow corner | ≤ 2.7 ns | pending | |
| Utilization (cells and macros over core) | 54% | 53.9% placed | first placement |
| Aspect ratio | 1:1 to 1.4:1 | 1.23 | floorplan |
| Static IR drop per rail | ≤ 3% | pending | |
| Cells as placed | about 29,000 | 31,776 | first placement |
| Line and branch coverage | ≥ 90% | 99.6% and 98.9% | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |

## What is closed and what is open

Closed: the specification, reference model and testbench; the full-size RTL;
lock, design, bench, coverage and mutants of the sign-off command.

Open: routing, GDS and the full sign-off run. Every item that does not pass
stands in `signoff/pending` or `tb/pending` with its reason.

## Using the repository

The tools are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make check` | The test command that CI runs |
| `make model` | The reference model's self-checks |
| `make bench` | The testbench under `signoff` |
| `make place` | Synthesis through placement |
| `make final` | The whole flow to GDS |
| `make signoff` | Rebuilds every result from a clean checkout and runs the whole sign-off and the project's own checks |

`build/` holds every result. It can be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and the clocking
- `doc/interface.rst`: ports, registers and behaviour
- `doc/design_review.rst`: the review findings and the run that covers each
- `doc/verification.rst`: the testbench runs
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
