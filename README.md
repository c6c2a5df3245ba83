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

The block is **signed off** as release 1.2. `make signoff JOBS=10
FLOW_THREADS=8 ECO_THREADS=8 RECORD=1`, run end to end as one command in a
clean checkout of `faacb06` with `build/` empty, gave SIGNOFF PASS at the
frozen outline, and every one of the project's own checks passed, the
hand-off views' checks included, and the same database passed `signoff run
--release`. The figures below are of that run
(`runs/r6-release-1.2.rst`). Later commits change only documents, records,
the `make tree-report` target and one more bad input of `make views-fails`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Power on the workload (release 1.2 target) | ≤ 47 mW | 46.06 mW at 115 MHz (59.44 mW in release 1.1) | sign-off `power`, `power_mw` |
| Clock network power (release 1.2 target) | ≤ 10 mW | 9.42 mW (22.63 mW in release 1.1) | sign-off `power`, `clock_power_mw` |
| Core clock, setup at the slow corner (1.08 V, 125 C) | 8.696 ns, slack ≥ 0 | +0.183 ns | sign-off `slack`, both modes |
| Hold at the fast corner | slack ≥ 0 | +0.079 ns (+0.227 ns at slow) | sign-off `slack`, both modes |
| AXI4-Lite clock and scan shift | 17.392 ns, 40 ns | met (shift setup +16.207 ns) | sign-off `slack` |
| Block cycles without stall | ≤ 4,700 | 4,608 | bench `workload`, goal `bench_block_cycles` |
| Die area | ≤ 2,411,200 um2 | 2,411,196 um2 (1,719.36 x 1,402.38 um, aspect 1.23) | goal `die_area_um2` |
| Clock insertion delay, slow corner | ≤ 2.7 ns | 1.954 ns (`clk`), 1.573 ns (`aclk`) | `make insertion-delay` |
| Clock insertion delay, fast corner | reported | 0.928 ns (`clk`), 0.677 ns (`aclk`) | `make insertion-delay` |
| Port-register skew, slow corner | ≤ 0.5 ns (`clk`), ≤ 0.52 ns (`aclk`) | 0.455 ns, 0.300 ns | sign-off `clocks` |
| Clock slew at the typical corner | ≤ 150 ps | 86.0 ps | sign-off `clocks` |
| Utilization (cells and macros over the core) | 54% | 54.1% placed, 55.7% final | flow at placement; sign-off `placement` |
| Static IR drop per rail | ≤ 3% | 0.14% (1.7 mV) | sign-off `ir` |
| Slew, capacitance, fanout | kit and SDC limits | met; worst SRAM input 0.408 ns against 0.595 ns at slow | sign-off `electrical` |
| DRC, LVS, antennas, routing | clean | clean, and no marker from the kit's extra DRC rules | sign-off `drc`, `lvs`, `antenna`, `routing`; `make drc-full` |
| Cells as placed | about 29,000 | 32,064 placed, 34,551 final | flow; sign-off `placement` |
| Scan chains | 8, flushed | 8 chains of 480, 479 and 174 flops pass | `make scan-shift` |
| Line and branch coverage | ≥ 90% | 99.6% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (30 of 30 with `--seed 2`) | sign-off `mutants` |
| Timing models against flat timing | within 15 ps | passed at both corners | `make views` |

## Release 1.2

Version 1.2 is the database of the `make signoff` run at `faacb06`. It
rebuilds the clock tree for power with the RTL, the ports, the outline and
the sign-off configuration unchanged. The tree is built from `buf_4` in
place of `buf_16`, with a repeater every 300 um in place of 100 um, and
every register group of both clocks is balanced to the registers behind the
clock gates (`doc/plan.rst`, Clock tree). The clock network fell from 22.63
to 9.42 mW and the workload's power from 59.44 to 46.06 mW.

That run took 79 minutes on this machine (15 cores of an AMD EPYC, 47 GiB,
nothing else running): the flow 45 min 11 s, the ECO 11 min 51 s, and
sign-off with the project's own checks 22 min 10 s. Release 1.1's run took
81 min 32 s here (44:23, 13:33, 23:36), and the same command took 1 h 55 min
on another machine of this kind. `make views FLOW_VARIANT=base_eco` writes
the hand-off set to `build/views/` after `make insertion-delay
FLOW_VARIANT=base_eco` (both run inside `make signoff`):

| View | File |
|---|---|
| Layout | `lagcorr.gds` |
| Abstract | `lagcorr.lef` |
| Netlist | `lagcorr.v` |
| Timing models, slow and fast corners | `lagcorr_slow.lib`, `lagcorr_fast.lib` |
| Parasitics | `lagcorr_slow.spef`, `lagcorr_fast.spef` |
| Constraints, functional and scan shift | `lagcorr_func.sdc`, `lagcorr_shift.sdc` |
| Insertion delay report | `insertion_delay.rpt` |

`doc/integration.rst` tells chip integration how to place, power, clock and
time the four instances from these views, and gives what the views were
checked against.

| Release | Commit | Verdict | What changed |
|---|---|---|---|
| 1.0 | `e34b22d` | SIGNOFF PASS, release bars passed; the fast model missed flat timing by 15.5 ps at `vis_data[25]` | first release of the full-size block with scan, clock tree, ECO and hand-off views |
| 1.1 | `9eb194c` | SIGNOFF PASS, release bars passed, every own check passed | port buffers at their pins, so the models match flat timing; Metal5 estimated at its extracted capacitance |
| 1.2 | `faacb06` | SIGNOFF PASS, release bars passed, every own check passed | clock tree of `buf_4`, balanced between its groups; 46.06 mW, clock network 9.42 mW |

Each release rebuilds from its own commit with the same command.

## What is closed and what is open

Closed: the specification, the reference model and the testbench; the
full-size RTL (frozen at `087af6a`); the flow from synthesis to GDS with scan,
a clock tree planned for power, and a scripted ECO that takes further rounds;
every check of the sign-off command; the project's own scan-shift,
four-state, insertion-delay, reset-domain and view checks; the hand-off
views (`make views`); the power targets of release 1.2.

Open: nothing in `signoff/pending`, and no own check fails. The kit's
extra DRC rules are left out of the sign-off configuration, as a release of
over 10,000 cells may; `make drc-full` ran them once on the database of
release 1.2, with no marker (862 rules, 99 minutes on four cores). Known weaknesses, each in its
record: the port-register skew of `clk` is 0.455 ns against 0.5 ns, the
tightest margin of the release; the tree is finished after the builder by
`flow/post_cts.tcl`, because the builder balances each clock alone and
places its branch points without regard to the SRAM rows; the placement
estimate reads those long clock branches at a third of their routed load,
so the tree is judged at global route; a second ECO round estimates repaired
nets from placement, because estimates from global routes stop there on
RSZ-0074 for a reason not found; the flow's Metal5 value is a fit to this
design's routes, and Metal2 and Metal4 stay at the platform's values, which
read 30 to 50% above extraction (on the safe side); the survivors of the
mutant draws are listed in `doc/verification.rst`.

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
| `make signoff` | Rebuilds every result from a clean checkout and runs the whole sign-off and the project's own checks (`RECORD=1` writes `runs/signoff.csv`) |
| `make views` | The hand-off views and their checks |
| `make tree-report` | The clock tree after the tree stage: cells by role and size, insertion by sink group at both corners, power with the workload's activity, hold misses and buffers by group, from placement and from global routes |
| `make drc-full` | The kit's extra DRC rules, once, on the release database |
| `make picture` | The layout picture from the final GDS |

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
| `make reset-domains` | no register read by the other clock has an asynchronous reset (review row 9) | `make reset-domains-fails` (`STATUS.STOPPED` reset from `core_rst_n`) |
| `make views` | the standalone constraints against the block's own, the models against flat timing, four instances timed from the views | `make views-fails` (a missing budget, the wrong corner, a late output, swapped pins, an insertion report without the register mean) |

Skew at the port registers is measured by the sign-off `clocks` check (0.455
ns against its bound of 0.5 ns at the slow corner, release 1.2), so the
project has no script of its own for it.
Flat timing across levels does not arise, because the block is one level.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and the clocking
- `doc/interface.rst`: ports, registers and behaviour
- `doc/design_review.rst`: the review findings and the run that covers each
- `doc/verification.rst`: the testbench runs
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
