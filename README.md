# lagcorr

`lagcorr` is the 4-level lag correlator of a radiometer SoC, hardened as one
flat macro on IHP SG13G2 at 115 MHz. It takes 32 receivers of 2-bit
sign/magnitude samples, forms every ordered pair at lags 0, +1 and -1 with
weights of ±1, ±3 and ±9, and integrates the products into 2,048 saturating
32-bit totals. The SoC places four copies, one per sub-band. The block holds
about 31,500 standard cells, 660 of them spare cells for metal-only changes,
and six SRAM macros (two single-port 256x64 sample buffers and four two-port
512x32 accumulation lanes).

![Layout](doc/layout.png)

## Targets and results

The block is **signed off** as release 1.3. `make signoff JOBS=10
FLOW_THREADS=8 ECO_THREADS=8 RECORD=1`, run end to end as one command in a
clean checkout of `461055d` with `build/` empty, gave SIGNOFF PASS at the
frozen outline, and every one of the project's own checks passed, the
hand-off views' checks and the spares report included. The figures below
are of that run (`runs/r7-release-1.3.rst`). Later commits change only
documents, records, the layout picture with its script and target, and the
tie table of the spares report.

| Target | Limit | Result | Source |
|---|---|---|---|
| Power on the workload (release target) | ≤ 47 mW | 45.92 mW at 115 MHz (46.06 mW in release 1.2) | sign-off `power`, `power_mw` |
| Clock network power (release target) | ≤ 10 mW | 9.29 mW (9.42 mW in release 1.2) | sign-off `power`, `clock_power_mw` |
| Core clock, setup at the slow corner (1.08 V, 125 C) | 8.696 ns, slack ≥ 0 | +0.521 ns | sign-off `slack`, both modes |
| Hold at the fast corner | slack ≥ 0 | +0.085 ns (+0.226 ns at slow) | sign-off `slack`, both modes |
| AXI4-Lite clock and scan shift | 17.392 ns, 40 ns | met (shift setup +16.166 ns) | sign-off `slack` |
| Block cycles without stall | ≤ 4,700 | 4,608 | bench `workload`, goal `bench_block_cycles` |
| Die area | ≤ 2,411,200 um2 | 2,411,196 um2 (1,719.36 x 1,402.38 um, aspect 1.23) | goal `die_area_um2` |
| Clock insertion delay, slow corner | ≤ 2.7 ns | 1.881 ns (`clk`), 1.536 ns (`aclk`) | `make insertion-delay` |
| Clock insertion delay, fast corner | reported | 0.884 ns (`clk`), 0.659 ns (`aclk`) | `make insertion-delay` |
| Port-register skew, slow corner | ≤ 0.5 ns (`clk`), ≤ 0.52 ns (`aclk`) | 0.365 ns, 0.272 ns | sign-off `clocks` |
| Clock slew at the typical corner | ≤ 150 ps | 81.0 ps | sign-off `clocks` |
| Utilization (cells and macros over the core) | 54% | 53.4% placed, 54.9% final | flow at placement; sign-off `placement` |
| Static IR drop per rail | ≤ 3% | 0.10% (1.2 mV) | sign-off `ir` |
| Slew, capacitance, fanout | kit and SDC limits | met | sign-off `electrical` |
| DRC, LVS, antennas, routing | clean | clean, and no marker from the kit's extra DRC rules | sign-off `drc`, `lvs`, `antenna`, `routing`; `make drc-full` |
| Cells as placed | about 29,000 | 28,317 without spares, 28,977 with them; 31,451 final | flow; sign-off `placement` |
| Tie cells (release target) | ≤ 8 loads each, within the plan's distance | 941 (4,688 in release 1.2); farthest load 55.3 um (cell pin, bound 60) and 73.2 um (SRAM pin, bound 80) | `make spares-report` |
| Spare cells (release target) | every logic cell ≤ 150 um from a group; about 1 to 2% of the cell area | 60 groups of 11, 660 cells, 1.94% of the cell area; farthest logic cell 143.3 um | `make spares-report` |
| Scan chains | 8, flushed | 8 chains of 480, 479 and 174 flops pass | `make scan-shift` |
| Line and branch coverage | ≥ 90% | 99.6% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| Timing models against flat timing | within 15 ps | passed at both corners | `make views` |

## Release 1.3

Version 1.3 is the database of the `make signoff` run at `461055d`. It
readies the block for changes after it is frozen in the chip, with the RTL,
the ports, the outline, the bench and the sign-off configuration unchanged
(`doc/plan.rst`, Ties and spares).

- Tie cells are shared right after global placement, up to 8 loads each
  within 40 um of a seed pin (25 um at the SRAM pins), so 941 tie cells
  remain of 4,688.
- 60 groups of spare cells are placed after detailed placement and fixed:
  a scan flop, a `buf_8`, `nand2`, `inv`, `xor2`, `nor2`, `o21ai`,
  `a21oi` and three tie cells each, all inputs tied low by the group's own
  tie cells. They are named `spare_gNN_*` in the netlist and the views, and
  shown green in the layout picture.
- The input port buffer of `vis_ready`, whose loads lie beyond `u_lane1`
  from its pin, is now a `buf_8`. The route detours 1,687 um round the SRAM
  while placement estimated 508 um, and the repairs had left a `buf_2` at
  351 fF. The path went from +0.183 to +1.001 ns.

That run took 86 min 25 s on this machine (15 cores of an AMD EPYC,
47 GiB): the flow 45 min 10 s, beside another run's ECO and sign-off, the
ECO 19 min 25 s, and sign-off with the project's own checks 21 min 50 s.
Release 1.2's run took 79 min 12 s here (45:11, 11:51, 22:10).

The same database passed `signoff run signoff/lagcorr.toml --release`
(SIGNOFF PASS, 30 checks, 12 min 45 s).

## Hand-off views and releases

`make views FLOW_VARIANT=base_eco` writes the hand-off set to
`build/views/` after `make insertion-delay FLOW_VARIANT=base_eco` (both run
inside `make signoff`):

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
time the four instances from these views, what the spare cells are, and
what the views were checked against.

| Release | Commit | Verdict | What changed |
|---|---|---|---|
| 1.0 | `e34b22d` | SIGNOFF PASS, release bars passed; the fast model missed flat timing by 15.5 ps at `vis_data[25]` | first release of the full-size block with scan, clock tree, ECO and hand-off views |
| 1.1 | `9eb194c` | SIGNOFF PASS, release bars passed, every own check passed | port buffers at their pins, so the models match flat timing; Metal5 estimated at its extracted capacitance |
| 1.2 | `faacb06` | SIGNOFF PASS, release bars passed, every own check passed | clock tree of `buf_4`, balanced between its groups; 46.06 mW, clock network 9.42 mW (`runs/r6-release-1.2.rst`) |
| 1.3 | `461055d` | SIGNOFF PASS, release bars passed, every own check passed | shared tie cells (941 of 4,688), 60 spare groups, `buf_8` at `vis_ready`; 45.92 mW, setup +0.521 ns |

Each release rebuilds from its own commit with the same command.

## What is closed and what is open

Closed: the specification, the reference model and the testbench; the
full-size RTL (frozen at `087af6a`); the flow from synthesis to GDS with scan,
a clock tree planned for power, shared tie cells, spare cells, and a scripted
ECO that takes further rounds; every check of the sign-off command; the
project's own scan-shift, four-state, insertion-delay, reset-domain, spares
and view checks; the hand-off views (`make views`); the power targets of
release 1.2 and the tie and spare targets of release 1.3.

Open: nothing in `signoff/pending`, and no own check fails. The kit's
extra DRC rules are left out of the sign-off configuration, as a release of
over 10,000 cells may; `make drc-full` ran them once on the database of
release 1.3, with no marker (862 rules, 119 minutes on four cores). Known weaknesses, each in its
record: in a trial run of release 1.3 (r13b, without the `vis_ready`
change) the ECO's incremental global route ended with overflow over
`u_lane1` and `u_lane2` (GRT-0116), for a reason not found; the other stream
ports share the detour of `vis_ready` (26 port nets, all of the stream,
route 1.6 to 1.9 mm at 2.2 to 4.6 times their bounding box, within every
limit), which only a floorplan change would remove; tie cells at the SRAM pin rows are pushed up to 73 um
from their pins by the legalizer, which the plan bounds at 80 um; the tree
is finished after the builder by `flow/post_cts.tcl`, because the builder
balances each clock alone and places its branch points without regard to
the SRAM rows; the placement estimate reads those long clock branches at a
third of their routed load, so the tree is judged at global route; a second
ECO round estimates repaired nets from placement, because estimates from
global routes stop there on RSZ-0074 for a reason not found; the flow's
Metal5 value is a fit to this design's routes, and Metal2 and Metal4 stay at
the platform's values, which read 30 to 50% above extraction (on the safe
side); the survivors of the mutant draws are listed in
`doc/verification.rst`.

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
| `make spares-report` | The spare groups with their cells and places, the spares that a patch has used, the distance from every logic cell to its nearest group and to an unused cell of each kind, each group's nearest `clk` and `aclk` leaf for a spare flop, and the tie cells by load |
| `make patch` | The metal-only patch of release 1.4 (`flow/patch_1.4.txt`) on release 1.3's final database, routed without placement, with a check that no cell moved, changed or appeared (`PATCH_STOP=global_route` stops after global routing) |
| `make patch-registers` | The registers whose next state the present RTL changes against the start database (sign-off's `equiv` on the unpatched layout) |
| `make gds-layers` | The GDS layers that differ between two releases (`GDS_BEFORE`, `GDS_AFTER`), as a report |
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
| `make spares-report` | every logic cell within 150 um of a spare group; every spare fixed; an unused spare tied low by its group and unloaded, a used one driven on every input and loaded; every tie cell at most 8 loads, within 60 um (cell pins) and 80 um (SRAM pins) | `make spares-report-fails` (the group nearest the core's middle removed; five faulty uses of group 53's spares; a group without its `nand2`; no insertion-delay timing) |
| `make cases-check` | the committed cases equal the model's, but the lines listed in `tests/cases/locked_differences.txt` | the same comparison with no line listed |
| `make gds-layers` | a report, not a check: the layers that differ between two GDS files | `make gds-layers-case` (a Metal3 square added and a Via2 cut removed: exactly those two layers), `make gds-layers-fails` (a missing, a truncated and a renamed file) |
| `make views` | the standalone constraints against the block's own, the models against flat timing, four instances timed from the views | `make views-fails` (a missing budget, the wrong corner, a late output, swapped pins, an insertion report without the register mean) |

Skew at the port registers is measured by the sign-off `clocks` check (0.365
ns against its bound of 0.5 ns at the slow corner, release 1.3), so the
project has no script of its own for it.
Flat timing across levels does not arise, because the block is one level.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and the clocking
- `doc/interface.rst`: ports, registers and behaviour
- `doc/design_review.rst`: the review findings and the run that covers each
- `doc/verification.rst`: the testbench runs
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
