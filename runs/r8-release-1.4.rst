r8: release 1.4, a metal-only revision on the spare cells
=========================================================

Release 1.4 sets the version field of ``ID`` to 2, by the revision rule of
the register map (interface description, Register map), and makes the
change in metal on release 1.3's final database. No fault of release 1.3
called for it. It is the first use of the spare cells, taken on the
smallest change that software can read, so that the path is known before a
real fix needs it. The procedure is in ``doc/plan.rst`` (Metal-only
changes).

The change
----------

The RTL differs from release 1.3 (``461055d``) in one constant, with its
comment (``flow/rtl-1.4.diff``):

.. code-block:: diff

   -  localparam [31:0] ID_VALUE = 32'h4C43_0108;
   +  // [15:8] counts the releases that change what the block does (interface
   +  // description, Register map): 1 up to release 1.3, 2 from release 1.4
   +  localparam [31:0] ID_VALUE = 32'h4C43_0208;

The model follows, and ``python3 tests/cases/generate.py`` gives new lines
only where a case reads ``ID``. Against release 1.3, ``git diff 461055d --
'tests/cases/*.hex'`` holds the four reads of ``ID`` in ``axi.ops.hex``
(code 0x21 read, and 0x24 read pair) and nothing else:

.. code-block:: diff

   -210000004c430108ffffffff00000000
   +210000004c430208ffffffff00000000
   -210000024c430108ffffffff00000000
   +210000024c430208ffffffff00000000
   -210000004c430108ffffffff00000000
   +210000004c430208ffffffff00000000
   -24001000555555554c43010800000005
   +24001000555555554c43020800000005

The model also gives one new line in ``resets.ops.hex``, line 184, the read
of ``ID`` just after ``aresetn`` rises (code 0x43 with a read probe). That
file is locked, so it keeps 0x4C43_0108, and the resets run fails on that
read. This is the one miss of the release (below, Release 1.4, and What
was not met or not checked).

Finding the registers
---------------------

``make patch-registers`` ran sign-off's ``equiv`` on the unpatched release
1.3 database against the synthesis of the new RTL. Its first form, with
the synthesis as written, reported 102 registers that differ and 30 without
a partner, among them ``cfg_rx_mask[13]``. Synthesis names some registers by
number, and the new RTL shifts the numbers by 32, so the check paired
``_43972_`` (``cfg_rx_mask[13]`` in release 1.3) with the new ``_43972_``
(``cfg_int_len[15]``). ``flow/register_names.py`` now gives the 63 numbered
registers of the new synthesis the names of release 1.3's registers with
the same output net. The check then reported exactly two registers:

.. code-block:: text

   fail registers: 2 of 3536 registers' next states differ from the synthesised netlist:
        u_axi_regs.rdata[8], u_axi_regs.rdata[9]

The patch
---------

In release 1.3, ``rdata[8]``'s read mux is the ``nand4`` ``_35931_``, and its
input ``B`` comes from the ``a21oi`` ``_35928_``, which ORs the decode of
``read_index`` 0 (net ``_12143_``, on ``B1``) with the ``RX_MASK`` term.
``rdata[9]``'s ``nand4`` ``_35920_`` takes the ``RX_MASK`` term from the
``nand2`` ``_35917_``. Group 53 stands 44 to 54 um from both gates.

.. list-table::
   :header-rows: 1

   * - Spare used
     - Type
     - Inputs
     - Output to
   * - ``spare_g53_nand2``
     - ``sg13g2_nand2_1``
     - ``A`` ``net11324``, ``B`` ``cfg_rx_mask[8]``
     - ``_35931_/B``, over the new net ``patch_rdata8_rx_mask``
   * - ``spare_g53_a21oi``
     - ``sg13g2_a21oi_1``
     - ``A1`` ``net11326``, ``A2`` ``cfg_rx_mask[9]``, ``B1`` ``_12143_``
     - ``_35920_/B``, over the new net ``patch_rdata9_id``

Tie connections cut: ``spare_g53_nand2/A`` and ``/B`` from
``spare_g53_low_0``, and ``spare_g53_a21oi/A1``, ``/A2`` and ``/B1`` from
``spare_g53_low_2``. The inputs of ``_35928_`` (``A1``, ``A2``, ``B1``) and
of ``_35917_`` (``A``, ``B``) moved to ``spare_g53_low_2``, and their
outputs drive nothing. Every net keeps its fanout. ``flow/patch_1.4.txt``
holds the 26 pin edits, and ``make spares-report`` lists the two spares as
used.

The first form of the patch left the gates replaced on their inputs and took
``net11324`` for both spares. Sign-off's ``electrical`` check then failed on
fanout (``place11325/X`` drives 9 loads, at most 8) in every mode and corner.
The gates replaced now give up their inputs.

Wire and vias of the 11 nets whose pins changed, from the two DEF files
(``flow/patch_wires.py``, in ``patch_wires.rpt`` of the variant's reports):

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.3 (um)
     - Release 1.4 (um)
     - Added (um)
   * - Metal2
     - 231.24
     - 260.23
     - 28.99
   * - Metal3
     - 407.88
     - 554.19
     - 146.31
   * - Metal4
     - 66.36
     - 82.32
     - 15.96
   * - Metal5
     - 0.00
     - 54.24
     - 54.24
   * - Total
     - 705.48
     - 950.98
     - 245.50

Vias on those nets: 18 more ``Via2``, 1 more ``Via3`` and 4 more ``Via4``
(107 before, 130 after). The DEF text of 118 other nets differs too. 63 of
them, all clock nets, differ only in the ``TAPER`` keyword and have the same
shapes. The other 55 were reworked by the detailed router, started on the
routed database (34.5 um less wire in all). The same router run on the
unchanged release 1.3 database changes 117 nets, the same 63 keywords and
54 reworked nets, so this is the router's own first pass and not the
patch. Sign-off's ``frozen`` counts 123 nets rerouted.

Judged at global route
----------------------

``make patch PATCH_STOP=global_route`` stops after the incremental global
route. The stage reports the worst path from ``read_index`` into each bit,
and the path through the decode ``_12143_``, which is the ``ID`` read. The
global-route figures estimate every net from its global route, and the
extracted ones read the extraction of the database before and after.

.. list-table::
   :header-rows: 1

   * - Path
     - Before, global routes
     - After, global routes
     - Before, extracted
     - After, extracted
   * - ``ID`` read into ``rdata[8]``, setup, slow
     - +13.294
     - none
     - +13.621
     - none
   * - ``ID`` read into ``rdata[8]``, hold, fast
     - +1.028
     - none
     - +0.893
     - none
   * - ``ID`` read into ``rdata[9]``, setup, slow
     - none
     - +13.190
     - none
     - +13.435
   * - ``ID`` read into ``rdata[9]``, hold, fast
     - none
     - +1.062
     - none
     - +0.948
   * - Worst into ``rdata[8]``, setup, slow
     - +12.208
     - +12.048
     - +12.637
     - +12.435
   * - Worst into ``rdata[9]``, setup, slow
     - +12.593
     - +12.585
     - +12.913
     - +12.916
   * - Worst into ``rdata[8]``, ``rdata[9]``, hold, fast
     - +0.952, +1.030
     - +0.952, +1.030
     - +0.823, +0.949
     - +0.823, +0.948

Slacks in ns, ``aclk`` at 17.392 ns. The stage's log holds no message of the
global router, so no overflow, for the 11 nets. The incremental global route that stopped on
GRT-0116 in the trial run r13b of release 1.3 did not come back here, in
either development run or in the release run, so its cause is still not
found.

Release 1.4
-----------

Release 1.4 is the database of ``make signoff JOBS=10 FLOW_THREADS=8
ECO_THREADS=8 PATCH_THREADS=8 RECORD=1``, run as one command in a clean
checkout of ``1b3bb2e`` (r14). A first run of the same command at
``ede21c1`` stopped after 78 minutes, when the patch stage, run beside the
start database's sign-off under ``make -j 2``, let ``do-gds`` start before
``do-6_report`` had written ``6_final.def``. ``1b3bb2e`` runs the two
steps one after the other. The command rebuilt release 1.3's database
from release 1.3's RTL (``make base-rtl``), ran the patch beside the start
database's own sign-off, and then the whole sign-off and the project's own
checks on the variant ``metal14``.

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - Wall time
   * - Flow (release 1.3's base, 8 threads)
     - 08:40:29
     - 47 min 56 s
   * - ECO (8 threads)
     - 09:28:25
     - 19 min 48 s
   * - Patch (8 threads) beside the start database's sign-off (6 jobs)
     - 09:48:13
     - 10 min 26 s
   * - Sign-off (10 jobs) and the project's own checks
     - 09:58:39
     - 30 min 18 s
   * - Total (``make signoff``, exit 0)
     -
     - 108 min 28 s

The machine has 15 cores of an AMD EPYC and 47 GiB. During the flow it
also ran ``make drc-full`` on the development database (until about
09:08), and during the sign-off a layer comparison of that database's GDS
with the release's.

Sign-off gave **SIGNOFF OPEN**: 26 checks passed, and ``bench`` (12 of 13
runs), ``coverage``, ``mutants`` and ``gatesim`` (16 of 18) are open, each
on the read of ``ID`` in the locked resets case, as the four rows of
``signoff/pending`` say. ``rebuilt``, ``levels`` and ``faults`` did not
apply, and ``record`` wrote ``runs/signoff.csv``. ``frozen`` passed all six
kept items (``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``
and ``clock_tree``, 0 changes each), with 0 cells added, removed, resized or
moved and 123 nets rerouted. ``equiv`` proved the final netlist against the
new synthesis with release 1.3's register names (6 of 6 items), and ``rtl``
against the RTL (6 of 6). The bench's axi run reads ``ID`` as 0x4C43_0208
on the RTL, and ``gatesim``'s axi runs pass on the synthesized and the
final netlist.

Every own check passed, each with its failing case: scan shift (8 chains),
four-state, insertion delay, reset domains, the spares report (two spares
used, the lost kinds named), ``make views`` with ``make views-fails``, and
the layer comparison with ``make gds-layers-case`` and ``make
gds-layers-fails``.

``signoff run signoff/lagcorr.toml --release -j 6 -D flow_variant=metal14
--out build/signoff/release`` on the same database gave SIGNOFF FAIL in
12 min 7 s: 27 passed, and ``bench``, ``coverage``, ``mutants`` and
``gatesim`` failed, since the release bars allow nothing open.

``make drc-full`` ran once, on the development database p14b (working tree
of ``1e198f6``, the same patch inputs and thread count). Its
``6_final.def`` is byte for byte the release's, and ``make gds-layers``
found its GDS the same as the release's on all 34 layers and in the
hierarchy. The kit's extra rules passed: 862 rules, 0 markers, 112 min 34 s
on four cores. Running them again on the release database would have taken
as long again, which the session could not hold.

Release 1.4 signed off (r14s)
-----------------------------

The cases of ``c01f2d4`` take the model's read of ``ID`` in the resets case
as well: line 184 of ``tests/cases/resets.ops.hex`` now expects
``43040000000000004c43020800000000`` (0x4C43_0208), and every line of every
case file equals the output of ``tests/cases/generate.py``.
``tests/cases/locked_differences.txt`` lists no line and ``signoff/pending``
holds no row. ``make cases-check`` passed with no line listed, and its
failing case, a copy of the cases with that line set back to 0x4C43_0108,
failed on it as expected (``cases: FAIL, resets.ops.hex line 184 is
...4c430108..., the model gives ...4c430208...``). No RTL, model, bench,
flow, patch or constraint file changed against ``1b3bb2e``; the commits in
between change only the cases, ``signoff/pending``, the failing case of
``make cases-check`` and documents.

Resets run before the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synthesized and final netlists had never run the resets case with the
model's line. ``signoff run signoff/lagcorr.toml --only bench,gatesim -v -j 4
-D flow_variant=metal14 --out build/signoff/resets21``, from a clean checkout
of ``c01f2d4`` on the database of r14 rebuilt (below), gave:

- ``bench``: 13 of 13 items, all nine runs, the resets run BENCH PASS on
  the RTL;
- ``gatesim``: 18 of 18 items, ``synth/test=resets`` and
  ``final/test=resets`` passing from ``seed1``, ``seed2``, ``seed3`` and
  ``ones``; 4 min 16 s.

The same command with ``-j 6``, on r14's own database on the machine of r14,
had given the same verdicts (13 of 13, 18 of 18) before a first attempt of
this release run, which stopped when that machine was shut down. Its logs
were lost with the machine, so this record rests on the run above.

The release run
~~~~~~~~~~~~~~~

``make signoff JOBS=10 FLOW_THREADS=8 ECO_THREADS=8 PATCH_THREADS=8
RECORD=1``, run as one command in a clean checkout of ``c01f2d4`` with no
``build/``, the thread counts of r14:

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - Wall time, r14s
     - Wall time, r14
   * - Flow (release 1.3's base, 8 threads)
     - 11:41:15
     - 59 min 27 s
     - 47 min 56 s
   * - ECO (8 threads)
     - 12:40:42
     - 36 min 38 s
     - 19 min 48 s
   * - Patch (8 threads) beside the start database's sign-off (6 jobs)
     - 13:17:20
     - 18 min 32 s
     - 10 min 26 s
   * - Sign-off (10 jobs) and the project's own checks
     - 13:35:52
     - 51 min 57 s
     - 30 min 18 s
   * - Total (``make signoff``, exit 0)
     -
     - 166 min 34 s
     - 108 min 28 s

The machine is not r14's: 15 cores of an Intel Xeon at 2.00 GHz and 47 GiB,
where r14 had an AMD EPYC. Beside the run it built r14's database again from
``1b3bb2e`` (flow, ECO and patch at 8 threads each, 11:41 to 13:32), then ran
the resets runs above, ``make drc-full`` (from 13:33), a layer comparison
and a second mutant draw. Each stage shared the cores with one of these, so
the wall times are longer than r14's and say nothing of the run alone.

Sign-off gave **SIGNOFF PASS**: 30 checks passed, and ``rebuilt``,
``levels``, ``faults`` and ``record`` did not apply (``record`` wrote 14
figures to ``runs/signoff.csv``, which equals r14's byte for byte, so the
file is unchanged). ``bench`` passed 13 of 13 items (all nine runs), ``gatesim`` 18 of 18,
``coverage`` 3 of 3, ``mutants`` 2 of 2, ``frozen`` 6 of 6, ``equiv`` and
``rtl`` 6 of 6 each. The start database's own sign-off (``make
signoff-start``) gave SIGNOFF PARTIAL with its 23 checks passed, as in r14,
and the 22 of its figures that the section Start database against release
1.3 lists equal those there at the precision given.

Every own check passed, each with its failing case failing as expected:
scan shift (8 chains of 480, 479 and 174 flops; chain 3 bypassed),
four-state (80 checks of 8 control outputs; ``s_axi_bvalid`` never reset),
insertion delay (the limit of 0.5 ns), reset domains (``STATUS.STOPPED``
from ``core_rst_n``), the spares report (two spares of group 53 used, 552
logic cells beyond 150 um of an unused ``nand2`` or ``a21oi``; the four
failing cases), ``make views`` with ``make views-fails`` (the standalone constraints
against the block's own, the models against flat timing at both corners,
four instances timed from the views), and ``make gds-layers`` with ``make
gds-layers-case`` and ``make gds-layers-fails``. The layer report of the
start database against the release is r14's, layer for layer: Metal1 to
Metal5 and Via1 to Via4 differ, with the shape counts, XOR areas and
polygons of the Masks section below, and 204 via placements added and 163
removed in the top cell.

``signoff run signoff/lagcorr.toml --release -j 6 -D flow_variant=metal14
--out build/signoff/release`` on the same database, beside ``make
drc-full``, gave **SIGNOFF PASS** under the release bars in 20 min 25 s:
31 checks passed, ``record`` among them (16 of 16 items, ``runs/signoff.csv``
against the run), and ``rebuilt``, ``levels`` and ``faults`` did not
apply.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

In the release run, coverage was 99.636% of lines (547 of 549) and 99.638%
of branches (275 of 276); the two lines not reached are the default arm of
the case in ``rtl/axi_regs.v``, lines 219 and 220. ``mutants`` caught 30 of
30 of all modules and 19 of 20 of the control logic, one drawn mutant set
aside by the command's rule (a RAM's idle pins, unused reads, word order or
scan mode) and redrawn. The survivor is the listed one of the first draw,
``rtl/pass_scheduler.v:153``, the pass count of ``pass_scheduler`` never
reset, and it stays listed (``doc/verification.rst``). ``signoff run
signoff/lagcorr.toml --only mutants,coverage --seed 2 -v -j 4`` on the same
commit gave 30 of 30 and 19 of 20, with the listed survivor of that draw,
``rtl/sample_buffer.v:171``, the replay pass advancing under a frozen
enable.

``make drc-full`` ran once on this run's database, from 13:36:32 with four
jobs, beside the rest of the run, and passed: 862 rules of the kit's deck,
0 markers (``drc_violations`` 0), 0 shapes of the database missing from the
GDS and 0 cells differing, in 161 min 57 s (the check 9,712 s). One part of
the deck (``extra4``) ran on one core from 13:43 to about 16:18; the other
parts had ended by 15:20. The command notes that the two SRAM macros are
black boxes, not checked inside, and that density was not checked.

The database is r14's
~~~~~~~~~~~~~~~~~~~~~

r14's own files were on the machine that was shut down, so r14's database
was built again from ``1b3bb2e`` on this machine with the same command
steps and thread counts (``make final``, ``make eco ECO_FROM=base
ECO_VARIANT=base_eco``, ``make patch PATCH_FROM=base_eco
PATCH_VARIANT=metal14``, 8 threads each). The release run's files were
compared with it, and its figures with those that r14 recorded:

- ``6_final.def`` of the base, the ECO and the ``metal14`` variant: the same
  SHA-256 in both builds (``metal14``:
  ``886fed35695f70197955796416a7f82b93d954fe60f94f1816a6e9ea426b1fad``).
- ``6_final.gds``: the hashes of the files differ, because each GDS
  carries the time at which it was written in its ``BGNLIB`` and ``BGNSTR``
  records: the two ``metal14`` files differ in 1,320 bytes. Read record by
  record with the dates of those 330 records set to zero, they are the same
  in all 5,261,126 records (SHA-256
  ``66a16191f6a23d45da3f666e66fd80742d476788124784371afc2b4d6a2b346b``), and
  so are the two base and the two ECO files. The comparison was seen to report a difference on a copy with one
  byte changed. It was a short Python reading of the stream, run by hand and
  not kept as a check; its method is only what this paragraph says.
- ``make gds-layers`` of r14 rebuilt against the release run: 34 of 34
  layers the same (XOR 0 on each), no cell added or removed, device and
  routing cells and their placements the same.
- The layout picture, drawn by ``make picture`` from the release run's GDS
  and spares report, equals r14's committed ``doc/layout.png`` byte for
  byte.
- ``runs/signoff.csv`` equals r14's byte for byte, and every figure below
  equals r14's as recorded.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r14 (``1b3bb2e``)
     - r14s (``c01f2d4``)
   * - Verdict
     - SIGNOFF OPEN (26 passed)
     - SIGNOFF PASS (30 passed)
   * - ``setup_slack_func_*``, slow / typ / fast
     - +0.522 / +2.166 / +2.843 ns
     - +0.522125 / +2.166062 / +2.842819 ns
   * - ``hold_slack_func_*``, fast / typ / slow
     - +0.085 / +0.139 / +0.226 ns
     - +0.084815 / +0.139479 / +0.226415 ns
   * - ``setup_slack_shift_*``, slow / typ / fast
     - +16.166 / +17.642 / +18.469 ns
     - +16.165673 / +17.641863 / +18.469155 ns
   * - ``hold_slack_ns`` (shift, fast)
     - 0.084809
     - 0.084809
   * - ``power_mw``; ``clock_power_mw``
     - 45.9221; 9.29
     - 45.9221; 9.2865
   * - ``port_skew_ns``; ``clock_skew_ns``; ``clock_slew_ps``
     - 0.365; 0.585; 81.0
     - 0.36477; 0.58466; 80.975
   * - ``ir_drop_mv``
     - 1.196
     - 1.196
   * - ``placed_cells``; ``utilisation_pct``
     - 31,451; 54.9
     - 31,451; 54.925
   * - ``wire_length_um``; ``vias``
     - 1,846,698; 209,611
     - 1,846,697.58; 209,611
   * - ``cells_added``, ``removed``, ``resized``, ``moved``; ``nets_rerouted``
     - 0, 0, 0, 0; 123
     - 0, 0, 0, 0; 123
   * - ``drc_violations``; ``router_violations``
     - 0; 0
     - 0; 0
   * - ``bench_block_cycles``
     - 4,608
     - 4,608
   * - ``lines_percent``; ``branches_percent``
     - open (99.6; 99.6 on a scratch copy)
     - 99.636; 99.638
   * - ``mutants_percent``; ``control_mutants_percent``
     - open (100; 95 on a scratch copy)
     - 100; 95
   * - Insertion delay, slow, ``clk`` mean / max; ``aclk``
     - 1.538 / 1.881; 1.506 / 1.536 ns
     - 1.538 / 1.881; 1.506 / 1.536 ns
   * - Insertion delay, fast, ``clk``; ``aclk``
     - 0.656 / 0.884; 0.646 / 0.659 ns
     - 0.656 / 0.884; 0.646 / 0.659 ns

r14's figures are as its record gives them, most to three decimals; the
r14s column is read from ``build/signoff/lagcorr/report.json``. No figure
differs where both give it. The verdicts differ only in the checks that
need the resets case, whose one line changed.

Start database against release 1.3
----------------------------------

The release run built the start database from release 1.3's RTL at
``1b3bb2e``, and its ``6_final.def`` is byte for byte the one of release
1.3 (r13d at ``461055d``). Its own sign-off (``make signoff-start``:
release 1.3's RTL, every check that needs no bench, ``build/signoff/start``)
gave SIGNOFF PARTIAL with 23 checks passed and none failed, and each of its
78 figures equals release 1.3's. The main ones, side by side:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.3 (r13d, ``461055d``)
     - Start database (r14, ``1b3bb2e``)
   * - ``setup_slack_func_slow_1p08V_125C_ns``
     - 0.521211
     - 0.521211
   * - ``setup_slack_func_typ_1p20V_25C_ns``
     - 2.1664
     - 2.1664
   * - ``setup_slack_func_fast_1p32V_m40C_ns``
     - 2.84302
     - 2.84302
   * - ``hold_slack_func_fast_1p32V_m40C_ns``
     - 0.084763
     - 0.084763
   * - ``hold_slack_func_typ_1p20V_25C_ns``
     - 0.139185
     - 0.139185
   * - ``hold_slack_func_slow_1p08V_125C_ns``
     - 0.225888
     - 0.225888
   * - ``setup_slack_shift_slow_1p08V_125C_ns``
     - 16.1664
     - 16.1664
   * - ``hold_slack_shift_fast_1p32V_m40C_ns``
     - 0.084757
     - 0.084757
   * - ``power_mw``
     - 45.9232
     - 45.9232
   * - ``clock_power_mw``
     - 9.28752
     - 9.28752
   * - ``port_skew_ns``
     - 0.365463
     - 0.365463
   * - ``clock_skew_ns``
     - 0.585529
     - 0.585529
   * - ``clock_slew_ps``
     - 80.991
     - 80.991
   * - ``ir_drop_pct``
     - 0.09975
     - 0.09975
   * - ``cell_area_um2``
     - 499428
     - 499428
   * - ``placed_cells``
     - 31451
     - 31451
   * - ``utilisation_pct``
     - 54.9253
     - 54.9253
   * - ``wire_length_um``
     - 1.84649e+06
     - 1.84649e+06
   * - ``vias``
     - 209570
     - 209570
   * - ``drc_violations``
     - 0
     - 0
   * - ``router_violations``
     - 0
     - 0
   * - ``timed_endpoints``
     - 15738
     - 15738

The figures of release 1.3 that the start run lacks are those of the bench,
coverage and mutants, which it leaves out because the cases now read
version 2, and ``all_levels_cells``, which only a full run reports.

Masks
-----

``make gds-layers`` compared the GDS of the start database with release
1.4's, layer by layer (flat XOR in 200 um tiles). It is a report for chip
integration; sign-off's ``frozen`` check is what judges the base layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, 1.3
     - Shapes, 1.4
     - XOR (um2)
     - Polygons
   * - Metal1.drawing 8/0
     - 4,458,641
     - 4,458,641
     - 0.68
     - 52
   * - Via1.drawing 19/0
     - 1,577,973
     - 1,577,973
     - 3.10
     - 96
   * - Metal2.drawing 10/0
     - 2,534,570
     - 2,534,578
     - 169.75
     - 197
   * - Via2.drawing 29/0
     - 818,047
     - 818,076
     - 7.61
     - 211
   * - Metal3.drawing 30/0
     - 970,480
     - 970,543
     - 244.80
     - 124
   * - Via3.drawing 49/0
     - 415,098
     - 415,108
     - 1.81
     - 50
   * - Metal4.drawing 50/0
     - 81,952
     - 81,971
     - 41.47
     - 25
   * - Via4.drawing 66/0
     - 237,078
     - 237,080
     - 0.22
     - 6
   * - Metal5.drawing 67/0
     - 30,814
     - 30,817
     - 11.79
     - 3

The other 25 layers of the file are the same: Activ, GatPoly, Cont, pSD,
NWell, DigiBnd, SRAM, Recog.diode, the pin, text and resistor layers of
Metal1 to Metal4, TEXT, TopVia1, TopMetal1 and its pin and text, and
prBoundary. No cell was added or removed in the GDS, and no device
placement changed. In the top cell 204 via placements were added and 163
removed. The mask list for chip integration is therefore Metal1 to Metal5
and Via1 to Via4. Metal1 and Via1 change where new pins were reached and
where the router reworked its 55 other nets.

Targets
-------

The table gives r14's figures. r14s, the signed-off run of the same
database, gave each of them again, with SIGNOFF PASS (section Release 1.4
signed off (r14s)).

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3 (``461055d``)
     - Release 1.4 (``1b3bb2e``)
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN: 26 passed; bench, coverage, mutants, gatesim open on the locked resets line
   * - Metal-only (sign-off ``frozen``)
     - not applicable
     - 6 of 6 kept items unchanged; 0 cells added, removed, resized or moved; 123 nets rerouted
   * - ``ID``
     - 0x4C43_0108
     - 0x4C43_0208 (bench axi run on the RTL and both netlists; ``equiv`` and ``rtl`` passed)
   * - Power on the workload (at most 47 mW)
     - 45.92 mW
     - 45.92 mW
   * - Clock network power (at most 10 mW)
     - 9.29 mW
     - 9.29 mW
   * - Setup, func, slow / typ / fast
     - +0.521 / +2.166 / +2.843 ns
     - +0.522 / +2.166 / +2.843 ns
   * - Hold, func, fast / typ / slow
     - +0.085 / +0.139 / +0.226 ns
     - +0.085 / +0.139 / +0.226 ns
   * - Setup, shift, slow / typ / fast
     - +16.166 / +17.642 / +18.469 ns
     - +16.166 / +17.642 / +18.469 ns
   * - Hold, shift, fast / typ / slow
     - +0.085 / +0.139 / +0.226 ns
     - +0.085 / +0.139 / +0.226 ns
   * - Insertion delay, slow, every sink (at most 2.7 ns)
     - ``clk`` mean 1.538, max 1.881 ns; ``aclk`` 1.506, 1.536 ns
     - the same
   * - Insertion delay, fast
     - ``clk`` 0.656, 0.884 ns; ``aclk`` 0.646, 0.659 ns
     - the same
   * - Register mean, slow / fast
     - ``clk`` 1.550 / 0.661 ns, ``aclk`` 1.506 / 0.646 ns
     - ``clk`` 1.549 / 0.661 ns, ``aclk`` 1.506 / 0.646 ns
   * - Port-register skew, ``clk``, slow / typ / fast (at most 0.5 ns)
     - 0.365 / 0.261 / 0.198 ns
     - 0.365 / 0.260 / 0.198 ns
   * - Port-register skew, ``aclk``, slow / typ / fast (at most 0.52 ns)
     - 0.272 / 0.162 / 0.101 ns
     - 0.271 / 0.162 / 0.101 ns
   * - Register skew; clock slew at typ (at most 150 ps)
     - 0.586 ns; 81.0 ps
     - 0.585 ns; 81.0 ps
   * - IR drop
     - 0.10% (1.197 mV)
     - 0.10% (1.196 mV)
   * - Cells, final; utilization
     - 31,451; 54.9%
     - 31,451; 54.9%
   * - Wire length; vias
     - 1,846,487 um; 209,570
     - 1,846,698 um; 209,611
   * - DRC, LVS, antennas, routing
     - clean; ``make drc-full`` 0 markers
     - clean; ``make drc-full`` 0 markers (development database, identical)
   * - Spare cells
     - 60 groups, none used; farthest logic cell 143.3 um
     - 2 used (group 53); farthest logic cell 143.3 um from a group; 552 cells over 150 um from an unused ``nand2`` or ``a21oi``
   * - Tie cells
     - 941; 55.3 um, 73.2 um
     - 941; 55.3 um, 73.2 um
   * - Own checks, ``make views`` and ``make views-fails``
     - all passed
     - all passed

Worst paths
-----------

Setup, func, slow corner: the same path as in release 1.3, 1 ps better.

.. code-block:: text

   Startpoint: u_pass_scheduler.unload_index[0]$_DFFE_PN0P_ (clk)
   Endpoint: u_lane1.select_partial[1]$_DFFE_PP_ (clk)
        1.8666 ^ u_pass_scheduler.unload_index[0]$_DFFE_PN0P_/CLK
        2.8560 v place12996/X (sg13g2_buf_1)     8 loads, 123.0 fF
        4.0026 ^ _36425_/Y (sg13g2_nor2_1)       8 loads, slew 1.079 ns
        7.6618 ^ place12271/X (sg13g2_buf_1)     seven buf_1 in a chain
        9.3182 ^ u_lane1.select_partial[1]$_DFFE_PP_/D
        9.8403   data required time
        0.5221   slack (MET)

Hold, func, fast corner: the same scan path as in release 1.3.

.. code-block:: text

   Startpoint: u_vis_output.fifo[3][12]$_DFFE_PP_ (clk)
   Endpoint: u_vis_output.fifo[3][4]$_DFFE_PP_ (clk)
        0.6365 ^ u_vis_output.fifo[3][12]$_DFFE_PP_/CLK
        0.7871 v u_vis_output.fifo[3][4]$_DFFE_PP_/SCD
        0.7764 ^ u_vis_output.fifo[3][4]$_DFFE_PP_/CLK
        0.7023   data required time
        0.0848   slack (MET)

What was not met or not checked
-------------------------------

- r14 was not signed off: the locked case file ``tests/cases/resets.ops.hex``
  read ``ID`` at line 184 and expected 0x4C43_0108, so the bench's resets
  run, coverage, mutants and the resets runs of ``gatesim`` stayed open, and
  its release bars failed. That file now holds the model's line, and r14s,
  the same database, signed off (section Release 1.4 signed off (r14s)).
- r14's own files went with the machine that was shut down. r14s was
  compared with a rebuild of r14's database from ``1b3bb2e`` on this
  machine and with the figures that r14 recorded, not with r14's files.
- r14s's views were not compared file by file with r14's, which are lost.
- Density is not checked by ``make drc-full``, and the SRAM macros are
  black boxes to it, as the sign-off command notes.
- The detailed router reworked 55 nets that the patch did not touch and
  rewrote 63 clock nets without their ``TAPER`` keyword. Sign-off passed
  with them, and the clock figures moved by at most 1 ps, but a metal patch
  here changes more wire than its own.
- The two gates replaced, ``_35928_`` and ``_35917_``, stay in place with
  their inputs tied low and their outputs unloaded.
- After the patch, group 53 has no unused ``nand2`` or ``a21oi``, and 552
  logic cells are more than 150 um from an unused one of those kinds
  (farthest 217.3 um). ``make spares-report`` names them and passes, since
  a metal-only change cannot add a group.
- GRT-0116, seen in the trial run r13b of release 1.3, did not come back,
  so its cause is still not found.
