Verification of lagcorr
=======================

The self-checking testbench ``tb/lagcorr_tb.sv`` (top module ``lagcorr_tb``)
drives every functional port of ``lagcorr`` and compares each emitted
visibility word and each register answer with the reference model
``model/lagcorr_model.py``. Both were written from the specification, the
interface description (*Interface of lagcorr*) and the plan
(*lagcorr: specification and plan*), and not from the RTL.

Reference model
---------------

The model is plain Python and, apart from the stream's timing, has no clock.
It decodes the 2-bit samples, forms the 2,048 block partials in word order,
and keeps the totals, the integration count, the run enable, the two sample
buffers, the write-side states and every register. A block that has started stays running until the case that drives
the model says it has finished, so the model decides drops and discards at
block granularity, in the order in which the bench makes the events happen.

The stream's timing is the one part that runs cycle by cycle. It follows the
emission rules of the interface description (*Interface of lagcorr*,
Emission): the count of each pass, the emission reads, the four-entry FIFO,
``vis_data`` and the global enable. Given ``vis_ready`` in every cycle of an
emitting block, it gives ``vis_valid`` in every cycle and the number of
cycles in which the block is frozen.

Its self-check compares the model with values worked by hand, which are kept
in ``tests/cases/model_checks.txt``. They include a block with every receiver
at +3 (2,304 at lag 0 and 2,295 at lag 1), a masked receiver, a receiver that
alternates between -3 and +1, and saturating adds at both limits. Two
stalls of the stream are worked by hand as well. ``vis_ready`` low for 3
cycles after word 100 of a frame gives three words at consecutive edges, then
one edge without a word, and no freeze. Low for 500 cycles after word 600, it
gives five words, two edges without a word, and 496 frozen cycles. A second
file, ``tests/cases/model_checks_bad.txt``, holds the 2,298 that a cleared
history read as +1 would give, and the three edges without a word that a
freeze ending one cycle late would give. The self-check must reject both.

How a run works
---------------

Each run reads three files below ``tests/cases``, which
``tests/cases/generate.py`` writes from the model:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.ops.hex``
     - The operations of the run, one 128-bit word each: register writes and
       reads with the expected data and response, block pushes, waits,
       resets, ``vis_ready`` patterns, and stalls with the expected
       ``vis_valid``
   * - ``NAME.vis.hex``
     - Every frame that the run must see on the stream, in order
   * - ``blocks.hex``
     - The sample blocks that all runs push

A pusher and a stream consumer run beside the operations. The pusher sends a
block as a burst, with a fixed gap, or at the input rate of 6.0 MS/s (4,907
cycles a block), and can also raise ``smp_frame`` with every word of a long
push. A push can also be placed at a given edge, counted from the last word
of an earlier push, and the run fails if it starts at any other edge. The
consumer holds ``vis_ready`` high, low, high in every other cycle, or in
random runs from a seeded generator of its own. For a placed stall it holds
``vis_ready`` low for a set number of cycles after a chosen word of a frame,
then follows a set pattern for 32 cycles.

Apart from the stream's timing, the model has no notion of time, so a run
places every register change and every push where its outcome does not
depend on the exact cycle. That is at least 900 cycles from a block boundary,
or just after the first word of a frame, when the buffer of the block before
is already free. A run waits on the stream (the first word of a frame, or
word 1,000) or polls ``STATUS.IDLE`` before it depends on a block being done.
The bench itself times a few cases to the cycle: transfers around the
release of a reset, window accesses cut by either reset, ``STATUS`` read
around a block start, frame starts on both sides of the edge at which a
buffer becomes free, and ``irq`` held through a clear. One
``rst_n`` is placed in the last unload of a block, about 20 cycles before the
next block could emit.

Inputs change a tenth of a ``clk`` period after the rising edge, and the
monitors and the operations read the outputs at the falling edge of ``clk``
before it. This avoids races between the bench and the design, because
Verilator's timing mode may run a resumed bench process before or after the
design's flops at the same edge.

The bench checks these rules in every run:

* Every transferred word equals the expected word, and ``vis_last`` is high
  at word 2,047 of a frame and nowhere else.
* ``vis_data`` and ``vis_last`` hold, and ``vis_valid`` stays high, while
  ``vis_ready`` is low.
* A placed stall starts in the cycle after its word is transferred. At each
  of the 32 edges after the cycles with ``vis_ready`` low, ``vis_valid`` is
  the model's, and the block that holds the stalls lasts 4,608 cycles plus
  exactly the cycles that the model has it frozen.
* ``vis_valid`` is low while ``rst_n`` is low. A core reset in the middle of
  a frame cuts it, and the next expected frame must then come whole.
* Every register read returns the model's value and response. Unmapped
  addresses answer SLVERR with data 0.
* A register access is answered one ``aclk`` edge after the edge that
  completes the request. A window access that the window takes is answered
  exactly four edges after it, and one that it refuses at most four edges
  after it.
* ``BVALID`` and ``RVALID`` hold with their response until ready, and never
  rise without a request outstanding.
* No address or data is taken on a channel while an earlier request on it is
  unanswered.
* Every AXI4-Lite ready and valid and ``irq`` are low while ``aresetn`` is
  low.
* All expected frames, and no more, have arrived at the end.
* A watchdog ends the run with an error past its cycle budget.

The master moves the address and data lines to other values after each
handshake, so the slave must keep what it took.

Runs
----

Each run is selected by ``+test=NAME``. The stalls run takes ``+seed=N`` to
change its random ``vis_ready`` pattern. Findings are those of the design
review (*Design review*), by number. Cycles and seconds are those of the
sign-off bench check on the current cases.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Findings
     - Cycles
     - Seconds
   * - ``workload``
     - ``INT_LEN`` 1 and ``vis_ready`` high. Blocks 0 and 1 fill both
       buffers, and block k+1 is pushed as a 256-word burst when the first
       word emitted during block k arrives. Eight random blocks, seven
       frames, the whole ``STATUS`` in the middle of a block, and a window
       readout at the end. Prints ``FIGURE block_cycles`` and checks that
       consecutive frames start exactly 4,608 cycles apart
     - 2, 4
     - 37,687
     - 0.3
   * - ``stalls``
     - The workload pattern with a seeded random ``vis_ready``, first in runs
       of up to 16 cycles and later in runs of up to 3, so that the global
       enable freezes at many points of each pass's fill. A 3,000-cycle
       stall during which a block is pushed. Receivers 0 and 16 are masked.
       Ten stalls placed on chosen words of one frame, with ``vis_ready``
       low for 3 to 500 cycles and then in a set pattern for 32 cycles, one
       of them near the end of a pass and one in the last pass of the block.
       Each is compared with the model edge by edge, and the next frames
       must start exactly 5,237 cycles (629 frozen) and then 4,608 cycles
       apart. Then ``vis_ready`` high in every other cycle, in each of its
       two phases, with frames exactly 4,608 cycles apart
     - 2
     - 88,145
     - 0.9
   * - ``stalls``, ``+seed=2``
     - The same with another random ``vis_ready`` pattern
     - 2
     - 88,141
     - 0.6
   * - ``integrations``
     - Blocks back to back at ``INT_LEN`` 2, 3, 2, 0 (acts as 1) and 3, with
       ``INT_LEN`` and ``RX_MASK`` written in the middle of the block before
       each new integration. Constant blocks (all +3, all -1, all -3, two
       halves of opposite sign), one receiver that alternates, a whole masked
       row group, and random blocks. ``STATUS`` is read without a pause for
       600 cycles around each of three block starts that follow the end of an
       integration, and ``COMPLETE`` and ``IDLE`` must stay 0. A window read of an open
       integration, then two blocks at the input rate that complete it
     - 1, 2, 3
     - 61,455
     - 0.5
   * - ``errors``
     - Overrun (a third burst with both buffers full is dropped), a missing
       frame start after a dropped and after a stored block, a short block,
       an extra frame start at word 128 (the block restarts in the same
       buffer), pushes during a core reset, a stored block discarded by
       ``RUN`` at 0, pushes while ``RUN`` is 0, and ``RUN`` set in the middle
       of a block whose frame start came before it. Last, with both buffers
       full, a frame start one edge before the running block's last read ends
       (dropped) and one at that edge (taken), as described under Buffer
       release
     - 2, 17
     - 59,839
     - 0.5
   * - ``saturation``
     - ``INT_LEN`` 3. After the first block, 384 totals over all four lanes
       are preloaded through the window near +2^31-1 and -2^31, with byte
       strobes on one word. The second block adds without clamping, the
       third clamps and sets ``SAT`` and ``irq``. The frame emitted by the
       next integration carries the clamped totals, and that first block,
       which overwrites clamped totals, must not set ``SAT`` again
     - 2
     - 25,617
     - 0.2
   * - ``resets``
     - ``rst_n`` alone at word 1,000 of a frame while a block arrives at the
       input rate, after a ``RESTART``, and the next frames must be whole.
       Window writes cut by ``rst_n`` 0, 1 and 3 ``aclk`` edges after the
       request, and window reads cut 0 to 3 edges after it, each answered
       SLVERR with data 0 and ``VIS_ADDR`` unchanged. Window accesses while
       ``rst_n`` is held. A window read in the first ``aclk`` cycle after
       ``rst_n`` rises, answered OKAY at the fourth edge. Frame starts at the
       first and second ``clk`` edge after ``rst_n`` rises (ignored) and a
       block from the third (taken). ``rst_n`` in the last unload of a block
       while the next block waits. ``aresetn`` alone while a block runs and
       emits, after a ``RESTART`` that the block took, and the next block
       must continue that integration. A write from the first ``aclk`` edge
       after ``aresetn`` rises, taken at the third. A window read abandoned
       by ``aresetn`` and a read taken at the third edge. A window write cut
       by ``aresetn`` after the window took it, which must clear
       ``COMPLETE`` and read back after the release, as described under
       Window write cut by ``aresetn``. Last, ``test_mode`` at 1: a frame
       start in the last cycle of ``rst_n`` (ignored) and a block from the
       first edge after it (taken), and a write and a read taken at the
       first ``aclk`` edge after ``aresetn`` rises
     - 2, 8, 10, 11
     - 73,957
     - 0.7
   * - ``axi``
     - Reset values, unmapped addresses, writes to a read-only register,
       byte strobes, AW before W, W before AW, B and R held off for several
       cycles, a write and a read at the same edge (also with B held off,
       so that the read must wait for the write's answer), a second read or
       write presented while the first answer is held off, and a write
       address and a read address at one edge with the data given later (the
       read answers first with the old value). The window while running and
       while a block finishes after ``RUN`` is cleared (SLVERR). A memory
       test of all 2,048 words with single-byte and two-byte strobes on six
       words of each lane, after which ``RUN`` emits nothing.
       ``STOP_AT_END`` at the end of a two-block integration, with all 2,048
       totals read through the window. ``RESTART`` against ``STOP_AT_END``.
       A ``DROP`` clear while a drop happens in every cycle, during which
       ``irq`` must not fall
     - 2, 6, 7
     - 140,195
     - 1.0
   * - ``counts``
     - A block that emits is held by ``vis_ready`` low, so that one buffer
       stays busy. 65,540 frame starts in consecutive cycles restart the
       block in the free buffer and drive the frame error count to 0xFFFF.
       A stored block then fills the second buffer, and 65,540 more frame
       starts drive the drop count to 0xFFFF. ``ERR_COUNT`` must read
       0xFFFF_FFFF, and the held block and the stored one must then finish
       and emit as usual
     - 2
     - 145,823
     - 1.2

Running the bench
-----------------

The sign-off command builds the bench with Verilator and runs it once for each
entry of the plusargs list in the design description:

.. code-block:: text

   +test=workload
   +test=stalls
   +test=stalls +seed=2
   +test=integrations
   +test=errors
   +test=saturation
   +test=resets
   +test=axi
   +test=counts

It adds ``+period_ns=8.696`` last, and ``aclk`` runs at twice that period
with its rising edges on rising edges of ``clk``. The bench needs the
timescale ``1ns/1ps`` and the data folder ``tests/cases``, and it reads its
files by paths relative to the project's root. Run the sign-off from there:

.. code-block:: text

   signoff run signoff/lagcorr.toml --only lock,design,bench

These make targets serve the model and the cases:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make model``
     - Runs the model's self-check, then checks that the wrong values in
       ``tests/cases/model_checks_bad.txt`` are rejected
   * - ``make cases``
     - Writes the cases into ``tests/cases`` from the model
   * - ``make cases-check``
     - Writes the cases into ``build/verif/cases`` and compares them with the
       committed ones
   * - ``make sim TEST=NAME``
     - Builds the bench under Verilator in ``build/verif/sim`` with the kit's
       SRAM models and ``sg13g2_slgcp_1``, and runs one run, for debugging
   * - ``make sim-bad``
     - Runs the workload against a copy of the cases with one wrong word,
       and the stalls run with one wrong ``vis_valid`` level after its first
       placed stall, and checks that the bench fails both

The bench also runs under Icarus Verilog (``iverilog -g2012 -DFUNCTIONAL``),
at about a fortieth of Verilator's speed.

Results
-------

Up to release 1.3 all nine runs pass on the RTL. Together they take 5.8 s
of simulation under the sign-off command, against a budget of 40 s.
Coverage and the first draw of mutants come from ``signoff run
signoff/lagcorr.toml --only mutants,coverage``, and the second draw from the
same command with ``--seed 2``.

From release 1.4, ``ID`` reads 0x4C43_0208, and every case line is the
model's, the reads of ``ID`` in ``axi.ops.hex`` and ``resets.ops.hex``
included; ``make cases-check`` lists no line
(``tests/cases/locked_differences.txt``) and fails on any difference. In the
release run of release 1.4 (r14s at ``c01f2d4``, ``runs/r8-release-1.4.rst``)
the bench passed 13 of 13 items, all nine runs, on the RTL, and gate-level
simulation passed 18 of 18, the nine runs on the synthesized and on the
final netlist (the resets run among them, from all four start states). The
figures below were measured on that run.
The ``--seed 2`` rows come from ``signoff run signoff/lagcorr.toml --only
mutants,coverage --seed 2`` on the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``bench_block_cycles``
     - 4,608
     - 4,700
   * - Line coverage
     - 99.6% (547 of 549)
     - 90%
   * - Branch coverage
     - 99.6% (275 of 276)
     - 90%
   * - Mutants caught, all modules, first draw
     - 30 of 30
     - 26 of 30
   * - Mutants caught, control logic, first draw
     - 19 of 20
     - 14 of 20
   * - Mutants caught, all modules, ``--seed 2``
     - 30 of 30
     - 26 of 30
   * - Mutants caught, control logic, ``--seed 2``
     - 19 of 20
     - 14 of 20

The two uncovered lines are the default arm of a case in ``axi_regs``
(``rtl/axi_regs.v``, lines 219 and 220 from release 1.4), which no run reaches. These mutants survive:

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Why no run catches it
   * - First
     - The pass count of ``pass_scheduler`` is never reset
     - The count is loaded at every block start, and after a core reset no
       block runs until a new one starts. ``rst_n`` in the middle of a pass
       and in the last unload of a block, followed by new blocks, changes
       nothing at the ports
   * - ``--seed 2``
     - The replay pass of ``sample_buffer`` advances under a frozen enable
     - The enable drops only before an emission read (counts 6 to 260 of a
       pass), and the stalls runs freeze it at many of these counts in every
       pass without a change at the ports. No other count can be frozen

The mutant of the second draw that holds ``en & emit_read`` at 1 in the
booking of emission reads lets a read go ahead only while at most two words
wait, one fewer than the interface description allows. A long stall then
holds four words at the output instead of five, and the block stays frozen
longer. The mutant survived while the specification left open the cycle in
which a freeze ends. The interface description now gives that cycle, and the
placed stalls of the stalls run catch the mutant at the first stall.

Reset domains
-------------

A reset of one domain must never reach a register that the other domain reads
(finding 9), and no zero-delay simulation can show a miss. ``make
reset-domains`` checks the rule on the synthesized netlist with
``scripts/reset_domains.py``. Pin directions, flop functions and clock-gate
pins come from the kit's slow-corner Liberty files of the standard cells and
of both SRAM macros.

The check traces the clock pin of every flop, clock gate and SRAM port back to
``clk`` or ``aclk`` through buffers, inverters and clock gates. It then walks
back through logic from the data and enable inputs of each clock's registers.
A register whose output reaches an input of the other clock without passing
another register is read across. Its asynchronous reset and set pins must be
tied to their inactive level, which for the kit's flops means ``RESET_B``
tied high.

No register is exempt by name. The reset synchronizers and the core's copies
of the command pulses (``restart_seen`` and the others) are reset
asynchronously from their own domain, which is allowed, and pass because
their outputs stay in that domain. A register that takes a crossing is judged only by what it
drives. The SRAM macros have no reset pin. The check fails on a netlist line
that it cannot parse, a cell or pin that no Liberty file holds, a register
whose clock does not trace to a clock port, a missing file, and a netlist in
which nothing is read across in one of the two directions. ``make
reset-domains-fails`` writes a copy of the netlist in which the
``STATUS.STOPPED`` flop takes ``core_rst_n`` on ``RESET_B``, and requires the
check to fail on that register.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make reset-domains``
     - Passes in 3.4 s. ``clk`` has 3,360 flops, 166 of them reset
       asynchronously, 66 clock gates and 6 macros, and ``aclk`` has 176
       flops, 2 of them reset asynchronously. 138 ``clk`` flops are read by
       ``aclk`` (status, interrupt status, counts and window read data) and
       105 ``aclk`` flops by ``clk`` (configuration, window address, data
       and strobes, and command pulses). Every one has ``RESET_B`` tied high
   * - ``make reset-domains-fails``
     - Fails as required, naming ``u_pass_scheduler.sts_stopped`` with a path
       to ``u_axi_regs.rdata[3]`` and ``core_rst_n`` as its reset, which
       comes from ``rst_n``, ``test_mode`` and
       ``u_rst_sync_clk.second_stage``

Only the synthesized netlist is checked. The netlists after scan insertion and
after the ECO are not.

Core reset at the ports
-----------------------

The interface description gives the outcome of a core reset at the ports
(*Interface of lagcorr*, The window and Resets), and the runs check it as
follows:

* The window takes an access at the ``aclk`` edge after the one that
  completes the request and answers a taken access at the fourth edge, with
  SLVERR and data 0 if ``CORE_READY`` falls in between. The resets run cuts
  window writes 1 and 3 edges after the request and window reads 1 to 3
  edges after it, and each must answer SLVERR exactly four edges after the
  request.
* ``CORE_READY`` rises at the third ``clk`` edge after ``rst_n`` rises. The
  resets run completes a window read at the first ``aclk`` edge after the
  release, which is the second ``clk`` edge, so the window takes it at the
  fourth ``clk`` edge. It must answer OKAY four ``aclk`` edges after the
  request. Its data are not compared, because nothing keeps the lanes across
  a core reset.
* ``STATUS`` reads 0x01 in a core reset, in a read answered after the first
  ``clk`` edge that follows the fall of ``rst_n``. The errors run reads it
  during the reset that cuts a block being pushed, and the resets run during
  the resets at word 1,000 of a frame, in the last unload of a block and in
  ``test_mode``. The axi run reads 0x11 among the reset values.
* Pushes without a frame start after a core reset are ignored and set no
  ``FRAME``. The errors and resets runs push the rest of a block after the
  release and then compare ``IRQ_STATUS`` and ``ERR_COUNT`` with the model.

Buffer release
--------------

A buffer is free from the edge that ends the last read of the block in it
(*Interface of lagcorr*, Processing). The errors run pushes a block as a
burst while the core is idle, so a block whose word 255 is pushed at edge
``t`` starts at ``t + 2``, and its last read ends at ``t + 4,578``. The next
block follows at once and fills the other buffer. The bench then pushes a
single frame start at ``t + 4,577``, which finds no free buffer, and a whole
block from ``t + 4,578``, which takes the freed one. The run must read
``DROP`` and ``DONE`` in ``IRQ_STATUS`` and one more dropped block in
``ERR_COUNT``. The third block must then start and emit the integration of
the second, and its own totals are read through the window (words 0 to 31)
at the end of the run.

A buffer freed one edge late drops both pushes, so a block and a frame are
missing. A buffer freed one edge early takes the single frame start, and the
block that follows counts a frame error instead of a drop. Either fails the
run. With ``vis_ready`` high the running block is never frozen, which the
edge count above assumes.

Window write cut by ``aresetn``
-------------------------------

A window write whose request completes at ``aclk`` edge ``h`` reaches the
lane and clears ``STATUS.COMPLETE`` when the window takes it at ``h + 1``,
even if ``aresetn`` falls after that edge (*Interface of lagcorr*, Resets).
The resets run holds a completed integration and reads ``STATUS`` as 0x15.
It writes 0xC3A5_5A3C to word 9 and asserts ``aresetn`` 0.3 ``clk`` periods
after edge ``h + 1``. After the release, ``STATUS`` must read 0x11 and the
window must return words 8 to 10 with the written word between the unchanged
totals. A write lost to the reset leaves ``COMPLETE`` at 1 and the old total
in word 9.

What is not covered
-------------------

* ``BLOCK_COUNT`` and ``INT_COUNT`` wrap modulo 2^32, which no run reaches,
  because it takes 2^32 blocks.
* The interface gives the edges at which a register write takes effect (a
  write that completes at ``clk`` edge ``c`` changes the register at
  ``c + 2``, and the core takes it at ``c + 3``). No write is aimed at the
  edge of a block start, a stop or a push, because the model works at block
  granularity. A ``CTRL`` write with ``RUN`` at 1 at the edge where the core
  stops, one with ``RUN`` at 0 at the edge where a block would start, and a
  ``RESTART`` in the cycle in which a block starts are therefore not driven.
* A window access that the window refuses answers at the edge after the
  request, and the bench only requires an answer within four edges. This
  holds for the access cut by ``rst_n`` before the window takes it as well.
* ``SAT`` from a sum that lands exactly on a limit cannot be told apart,
  because other words of the same block clamp.
* A read address that arrives after only one half of a write has been taken
  is not driven, because the specification gives ``ARREADY`` low while the
  slave holds half a write.
* Finding 9 (an asynchronous reset of one domain reaching the other) shows in
  no zero-delay simulation. It is covered by the structural check of the
  synthesized netlist under Reset domains.
* No freeze stops the count while partials are selected for the unload
  (counts 261 to 287, and 0 to 4 of the next pass). The enable drops only
  before an emission read, and these are made at counts 6 to 260, so no run
  can place a freeze there. Freezes early in a fill still hold the last
  partials in the lanes' later stages.
* ``scan_en`` stays at 0, and ``test_mode`` rises only for the reset bypass
  at the end of the resets run. The scan shift simulation covers the chains.
* Every run uses zero-delay models. Timing is left to sign-off.
