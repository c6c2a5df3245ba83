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

Release 1.4 (`c01f2d4`) is the last release **signed off**. It is a
metal-only revision of release 1.3 on its spare cells, and sets the version
field of `ID` to 2 (`doc/plan.rst`, Metal-only changes). `make signoff
JOBS=10 FLOW_THREADS=8 ECO_THREADS=8 PATCH_THREADS=8 RECORD=1`, run end to
end as one command in a clean checkout of `c01f2d4` with `build/` empty
(run r14s), gave **SIGNOFF PASS** with every one of the project's own
checks passing, and `signoff run signoff/lagcorr.toml --release` on the
same database passed the release bars. `signoff/pending` is empty.

The database of r14s is that of r14, the run of the same command at
`1b3bb2e`, which was SIGNOFF OPEN only on one line of a case file then
locked, the read of `ID` just after `aresetn` rises. Its DEF is the same
byte for byte, its GDS the same but for the dates written into the file,
and each sign-off figure the same. The figures below are of r14s
(`runs/r8-release-1.4.rst`, Release 1.4 signed off), with release 1.3's in
brackets where they differ. Later commits change only documents and
records.

| Target | Limit | Result | Source |
|---|---|---|---|
| Metal-only revision (release 1.4 target) | the same cells in the same places with the same masters, fill included; base layers, ports, pins, pin order, outline and clock tree kept | 0 cells added, removed, resized or moved; 0 changes in each kept item; 123 nets rerouted; masks Metal1 to Metal5 and Via1 to Via4 | sign-off `frozen`; `make gds-layers` |
| `ID` | 0x4C43_0208 | read by the bench in the axi and resets runs, on the RTL and on both netlists; the patched netlist proved against the new RTL | bench, `gatesim`; sign-off `equiv`, `rtl` |
| Power on the workload | ≤ 47 mW | 45.92 mW at 115 MHz | sign-off `power`, `power_mw` |
| Clock network power | ≤ 10 mW | 9.29 mW | sign-off `power`, `clock_power_mw` |
| Core clock, setup at the slow corner (1.08 V, 125 C) | 8.696 ns, slack ≥ 0 | +0.522 ns (+0.521 ns) | sign-off `slack`, both modes |
| Hold at the fast corner | slack ≥ 0 | +0.085 ns (+0.226 ns at slow) | sign-off `slack`, both modes |
| AXI4-Lite clock and scan shift | 17.392 ns, 40 ns | met (shift setup +16.166 ns) | sign-off `slack` |
| Block cycles without stall | ≤ 4,700 | 4,608 | bench `workload`, goal `bench_block_cycles` |
| Die area | ≤ 2,411,200 um2 | 2,411,196 um2 (1,719.36 x 1,402.38 um, aspect 1.23) | goal `die_area_um2` |
| Clock insertion delay, slow corner | ≤ 2.7 ns | 1.881 ns (`clk`), 1.536 ns (`aclk`) | `make insertion-delay` |
| Clock insertion delay, fast corner | reported | 0.884 ns (`clk`), 0.659 ns (`aclk`) | `make insertion-delay` |
| Port-register skew, slow corner | ≤ 0.5 ns (`clk`), ≤ 0.52 ns (`aclk`) | 0.365 ns, 0.271 ns (0.272 ns) | sign-off `clocks` |
| Clock slew at the typical corner | ≤ 150 ps | 81.0 ps | sign-off `clocks` |
| Utilization (cells and macros over the core) | 54% | 53.4% placed, 54.9% final | flow at placement; sign-off `placement` |
| Static IR drop per rail | ≤ 3% | 0.10% (1.2 mV) | sign-off `ir` |
| Slew, capacitance, fanout | kit and SDC limits | met | sign-off `electrical` |
| DRC, LVS, antennas, routing | clean | clean, and no marker from the kit's extra DRC rules on the release database | sign-off `drc`, `lvs`, `antenna`, `routing`; `make drc-full` |
| Cells as placed | about 29,000 | 28,317 without spares, 28,977 with them; 31,451 final | flow (release 1.3); sign-off `placement` |
| Tie cells | ≤ 8 loads each, within the plan's distance | 941; farthest load 55.3 um (cell pin, bound 60) and 73.2 um (SRAM pin, bound 80) | `make spares-report` |
| Spare cells | every logic cell ≤ 150 um from a group; about 1 to 2% of the cell area | 60 groups of 11, 660 cells, 1.94% of the cell area; farthest logic cell 143.3 um; 2 used by release 1.4 (group 53), after which 552 logic cells are over 150 um from an unused `nand2` or `a21oi` (farthest 217.3 um) | `make spares-report` |
| Scan chains | 8, flushed | 8 chains of 480, 479 and 174 flops pass | `make scan-shift` |
| Line and branch coverage | ≥ 90% | 99.6% (547 of 549) and 99.6% (275 of 276) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the same with `--seed 2`); survivors listed in `doc/verification.rst` | sign-off `mutants` |
| Timing models against flat timing | within 15 ps | passed at both corners | `make views` |

## Release 1.4

Version 1.4 is the database of the `make signoff` run at `c01f2d4` (r14s),
which equals that of the run at `1b3bb2e` (r14). It is release 1.3's final
database with two spare cells of group 53 wired in by metal, so that `ID`
reads 0x4C43_0208. The RTL differs from release 1.3's in that constant
alone (`flow/rtl-1.4.diff`), and the cases in the four reads of `ID` in
`axi.ops.hex` and the one in `resets.ops.hex`; every case line is now the
model's.

- The base variant builds release 1.3's database from release 1.3's RTL,
  rebuilt by `make base-rtl` and checked against its hashes. In r14 its DEF
  was identical to release 1.3's, and its own sign-off (`make
  signoff-start`) gave the same value in each of its 78 figures; r14s built
  the same DEF again.
- `make patch-registers` found the two registers that the new RTL changes,
  `rdata[8]` and `rdata[9]` of `u_axi_regs`, by sign-off's `equiv` on the
  unpatched layout.
- `make patch` applies `flow/patch_1.4.txt`: a spare `nand2` takes over a
  gate of `rdata[8]`'s read mux without the `ID` decode, a spare `a21oi`
  one of `rdata[9]`'s with it. It cuts five tie connections, makes two
  nets, and adds 245.5 um of wire and 23 vias. It never places, and fails
  if a cell moved, changed or appeared.
- Sign-off's `frozen` check holds the base layers, ports, pins, pin order,
  outline and clock tree of the start database. The masks that differ are
  Metal1 to Metal5 and Via1 to Via4.

r14s took 166 min 34 s (15 cores of an Intel Xeon at 2.00 GHz, 47 GiB,
shared with a rebuild of r14's database and `make drc-full`): the flow
59 min 27 s, the ECO 36 min 38 s, the patch beside the start database's
sign-off 18 min 32 s, and sign-off with the project's own checks 51 min
57 s. r14 took 108 min 28 s on a machine of 15 AMD EPYC cores.
`signoff run signoff/lagcorr.toml --release` on the same database gave
SIGNOFF PASS (31 passed) in 20 min 25 s. `make drc-full` on r14s's
database passed: 862 rules, no marker, 161 min 57 s on four jobs, beside the
rest of the run.

Release 1.3 (`461055d`) shared the tie cells (941 of 4,688), placed 60
spare groups, and gave `vis_ready` a `buf_8` port buffer (`runs/r7-release-1.3.rst`).

## Hand-off views and releases

`make views FLOW_VARIANT=metal14` writes the hand-off set to
`build/views/` after `make insertion-delay FLOW_VARIANT=metal14` (both run
inside `make signoff`; release 1.3's variant was `base_eco`):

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
time the four instances from these views, what the spare cells are, what
release 1.4 changes against 1.3, and what the views were checked against.

| Release | Commit | Verdict | What changed |
|---|---|---|---|
| 1.0 | `e34b22d` | SIGNOFF PASS, release bars passed; the fast model missed flat timing by 15.5 ps at `vis_data[25]` | first release of the full-size block with scan, clock tree, ECO and hand-off views |
| 1.1 | `9eb194c` | SIGNOFF PASS, release bars passed, every own check passed | port buffers at their pins, so the models match flat timing; Metal5 estimated at its extracted capacitance |
| 1.2 | `faacb06` | SIGNOFF PASS, release bars passed, every own check passed | clock tree of `buf_4`, balanced between its groups; 46.06 mW, clock network 9.42 mW (`runs/r6-release-1.2.rst`) |
| 1.3 | `461055d` | SIGNOFF PASS, release bars passed, every own check passed | shared tie cells (941 of 4,688), 60 spare groups, `buf_8` at `vis_ready`; 45.92 mW, setup +0.521 ns |
| 1.4 | `c01f2d4` | SIGNOFF PASS, release bars passed, every own check passed (r14s); the same database at `1b3bb2e` (r14) was SIGNOFF OPEN on one locked case line | metal-only revision on release 1.3's base layers: `ID` version 2 by two spares of group 53 (`runs/r8-release-1.4.rst`) |

Each release rebuilds from its own commit with the same command.

## What is closed and what is open

Closed: the specification, the reference model and the testbench; the
full-size RTL (frozen at `087af6a`, changed since only by release 1.4's
`ID` constant); the flow from synthesis to GDS with scan, a clock tree
planned for power, shared tie cells, spare cells, a scripted ECO that takes
further rounds, and a scripted metal-only patch on the spares; every check
of the sign-off command on release 1.4; the project's own scan-shift,
four-state, insertion-delay, reset-domain, spares and view checks; the
hand-off views (`make views`); the power targets of release 1.2, the tie
and spare targets of release 1.3, and the metal-only targets of release
1.4.

Open: no sign-off item; `signoff/pending` holds no row, and no own check
fails. `make cases-check` lists no line: every case line is the model's.
The kit's extra DRC rules are left out of the sign-off configuration, as a
release of over 10,000 cells may; `make drc-full` ran them once on r14s's
database, with no marker (862 rules, 161 min 57 s on four jobs). The two
SRAM macros are black boxes to the rules, and density is not checked, as
the sign-off command notes.

Known weaknesses, each in its record: the detailed router, started on a
routed database, reworks about 55 nets that a patch did not touch (and
drops the `TAPER` keyword of 63 clock nets), so a metal patch changes more
wires than its own; every spare used leaves the logic round its group
farther from an unused one of that kind (552 cells over 150 um after
release 1.4); a spare flop's nearest `aclk` leaf is over 150 um away for 50
of the 60 groups; in a trial run of release 1.3 (r13b, without the
`vis_ready` change) the ECO's incremental global route ended with overflow
over `u_lane1` and `u_lane2` (GRT-0116), for a reason not found, and it did
not come back in release 1.4's runs; the other stream ports share the
detour of `vis_ready` (26 port nets, all of the stream, route 1.6 to 1.9 mm
at 2.2 to 4.6 times their bounding box, within every limit), which only a
floorplan change would remove; tie cells at the SRAM pin rows are pushed
up to 73 um from their pins by the legalizer, which the plan bounds at
80 um; the tree is finished after the builder by `flow/post_cts.tcl`,
because the builder balances each clock alone and places its branch points
without regard to the SRAM rows; the placement estimate reads those long
clock branches at a third of their routed load, so the tree is judged at
global route; a second ECO round estimates repaired nets from placement,
because estimates from global routes stop there on RSZ-0074 for a reason
not found; the flow's Metal5 value is a fit to this design's routes, and
Metal2 and Metal4 stay at the platform's values, which read 30 to 50% above
extraction (on the safe side); the survivors of the mutant draws are listed
in `doc/verification.rst`.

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
| `make cases-check` | the committed cases equal the model's, but the lines listed in `tests/cases/locked_differences.txt` (none) | a copy of the cases with line 184 of `resets.ops.hex` set back to 0x4C43_0108 |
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
