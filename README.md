# lagcorr

`lagcorr` is the 4-level lag correlator of a radiometer SoC, hardened as one
flat macro on IHP SG13G2 at 115 MHz. It takes 32 receivers of 2-bit
sign/magnitude samples, forms every ordered pair at lags 0, +1 and -1 with
weights of ±1, ±3 and ±9, and integrates the products into 2,048 saturating
32-bit totals. The SoC places four copies, one per sub-band. The block holds
about 34,700 standard cells and six SRAM macros (two single-port 256x64
sample buffers and four two-port 512x32 accumulation lanes).

![Layout](doc/layout.png)

## Targets and results

The block is **not signed off**. The last whole sign-off run, on the release
database `base_eco` (`make final` and `make eco` at commit `7be6755`, sign-off
in `build/signoff/full3`), passed 27 checks. One SRAM address pin is 10% over
its own slew limit, and that item stands open in `signoff/pending` with its
cause. With the pending list of this commit, that run reads SIGNOFF OPEN: it
printed FAIL for `clocks` and `record` only because the list then still held
rows for them, which that run cleared.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C) | 8.696 ns, slack ≥ 0 | +0.190 ns | sign-off `slack`, both modes |
| Hold at the fast corner | slack ≥ 0 | +0.058 ns (+0.196 ns at slow) | sign-off `slack`, both modes |
| AXI4-Lite clock and scan shift | 17.392 ns, 40 ns | met | sign-off `slack` |
| Block cycles without stall | ≤ 4,700 | 4,608 | bench `workload`, `bench_block_cycles` |
| Clock insertion delay, slow corner | ≤ 2.7 ns | 1.94 ns (`clk`), 1.29 ns (`aclk`); 2.10 ns with the port driver | `make insertion-delay` |
| Clock insertion delay, fast corner | reported | 1.00 ns (`clk`), 0.64 ns (`aclk`) | `make insertion-delay` |
| Clock slew at the typical corner | ≤ 150 ps | 91 ps | sign-off `clocks` |
| Utilization (cells and macros over the core) | 54% | 53.9% placed, 57.1% final | flow at placement; sign-off `placement` |
| Outline | rectangle, 1:1 to 1.4:1 | die 1,719.36 x 1,402.38 um, aspect 1.23 | sign-off `placement` |
| Static IR drop per rail | ≤ 3% | 0.18% (2.2 mV) | sign-off `ir` |
| Slew, capacitance, fanout | kit and SDC limits | 1 pin over (SRAM `B_ADDR[4]`, 0.652 ns against 0.595 ns) | sign-off `electrical` (open) |
| DRC, LVS, antennas, routing | clean | clean | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Cells as placed | about 29,000 | 31,833 placed, 34,697 final | flow; sign-off `placement` |
| Scan chains | 8, flushed | 8 chains of 479, 480 and 174 flops pass | `make scan-shift` |
| Line and branch coverage | ≥ 90% | 99.6% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| Power on the workload | reported | 58.9 mW at 115 MHz | sign-off `power` |

## What is closed and what is open

Closed: the specification, the reference model and the testbench; the
full-size RTL (frozen at `087af6a`); the flow from synthesis to GDS with scan,
clock tree and a scripted ECO; lock, design, bench, coverage, mutants,
gatesim, size, structure, equiv, rtl, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
sdc, constrained, exceptions, goals and record of the sign-off command; the
project's own scan-shift, four-state and insertion-delay checks; the hand-off
views (`make views`), built from the release database.

Open: `electrical`, one pin, in `signoff/pending`. Three attempts missed it
(slew margin in the flow, the ECO's repair and SRAM-pin buffering, and a
second ECO round, which OpenROAD stops with RSZ-0074). The views and the
release go on from this database, which is not signed off.

`make signoff` has not yet run end to end as one command. Its parts ran
separately on the commits named above: `make final` (52 minutes on 8
threads), `make eco` (about 35 minutes), the whole sign-off (18 minutes with
`-j 10`) and the script checks and views (about 6 minutes). The kit's extra
DRC rules are left out, as a release of over 10,000 cells does.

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

## The project's own checks

These cover what the sign-off command does not measure. Each is seen to fail
once on a bad input kept under `tests/cases/`.

| Check | Target | Failing case |
|---|---|---|
| `make scan-shift` | every chain flushes after exactly its length | `make scan-shift-fails` (a flop bypassed in chain 3) |
| `make four-state` | no control output unknown after reset, from all-X (Icarus) | `make four-state-fails` (`s_axi_bvalid` never reset) |
| `make insertion-delay` | clock insertion delay over every sink, SRAM pins included, ≤ 2.7 ns at the slow corner, reported at both | `make insertion-delay-fails` (a limit of 0.5 ns) |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, routing layers, chains | `make test-floorplan` (`u_lane1` turned R0) |
| `make check-placed` | no unconstrained endpoint, no constraint that matches nothing, legal macros, every supply connected | `make test-placed` (a port the design lacks) |
| `make model` | the reference model's hand-worked values | a wrong expected value |

Skew at the port registers is measured by the sign-off `clocks` check
(0.336 ns against its bound), so the project has no script of its own for it.
Flat timing across levels does not arise, because the block is one level.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and the clocking
- `doc/interface.rst`: ports, registers and behaviour
- `doc/design_review.rst`: the review findings and the run that covers each
- `doc/verification.rst`: the testbench runs
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
