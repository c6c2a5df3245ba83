# lagcorr

`lagcorr` is the 4-level lag correlator of a radiometer SoC, hardened as one
flat macro on IHP SG13G2 at 115 MHz. It takes 32 receivers of 2-bit
sign/magnitude samples, forms every ordered pair at lags 0, +1 and -1 with
weights of ±1, ±3 and ±9, and integrates the products into 2,048 saturating
32-bit totals. The SoC places four copies, one per sub-band. The block holds
about 34,600 standard cells and six SRAM macros (two single-port 256x64
sample buffers and four two-port 512x32 accumulation lanes).

![Layout](doc/layout.png)

## Targets and results

The block is **not signed off yet**. The last whole sign-off run (`make
signoff-run` on the `release` database of commit `863ea34`, in
`build/signoff/full2`) ended with SIGNOFF FAIL: 27 checks passed, and
`clocks`, `electrical` and `record` failed on seven pins and a missing record
file. Each stands in `signoff/pending` with its figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C) | 8.696 ns, slack ≥ 0 | +0.212 ns | sign-off `slack`, both modes |
| Hold at the fast corner | slack ≥ 0 | +0.051 ns (+0.202 ns at slow) | sign-off `slack`, both modes |
| AXI4-Lite clock, scan shift | 17.392 ns, 40 ns | met in both modes | sign-off `slack` |
| Block cycles without stall | ≤ 4,700 | 4,608 | bench `workload`, `bench_block_cycles` |
| Clock insertion delay, slow corner | ≤ 2.7 ns | 1.93 ns (`clk`), 1.05 ns (`aclk`); 2.09 ns with the port driver | `make insertion-delay` |
| Clock insertion delay, fast corner | reported | 0.99 ns (`clk`), 0.50 ns (`aclk`) | `make insertion-delay` |
| Utilization (cells and macros over the core) | 54% | 53.9% placed, 57.0% final | flow at placement; sign-off `placement` |
| Outline | rectangle, 1:1 to 1.4:1 | die 1,719.36 x 1,402.38 um, aspect 1.23 | sign-off `placement` |
| Static IR drop per rail | ≤ 3% | 0.18% (2.19 mV) | sign-off `ir` |
| Slew, capacitance, fanout | kit and SDC limits | 3 pins over | sign-off `electrical` (open) |
| Clock slew at the typical corner | ≤ 150 ps | 367 ps at 4 pins | sign-off `clocks` (open) |
| DRC, LVS, antennas, routing | clean | clean | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Cells as placed | about 29,000 | 31,776 placed, 34,638 final | flow; sign-off `placement` |
| Line and branch coverage | ≥ 90% | 99.6% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| Power on the workload | reported | 58.9 mW at 115 MHz | sign-off `power` |

## What is closed and what is open

Closed: the specification, the reference model and the testbench; the
full-size RTL (frozen at `087af6a`); the flow from synthesis to GDS with scan,
clock tree and a scripted ECO; lock, design, bench, coverage, mutants,
gatesim, size, structure, equiv, rtl, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, sdc,
constrained, exceptions and goals of the sign-off command; the project's own
scan-shift, four-state and insertion-delay checks; the hand-off views.

Open, each with its reason in `signoff/pending`:

- `electrical`: one SRAM enable pin 4% over its slew limit and two lane
  registers driving up to 353 fF against 300 fF.
- `clocks`: four clock pins with 367 ps of slew at the typical corner.
- `record`: no whole run with `--record` on the release database yet.

Each pending row names the fix. The block is not signed off, and the views in
`build/views` are built from the database above.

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
