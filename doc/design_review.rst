Design review
=============

The plan was reviewed before design work, on the requirements and the plan
alone, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets. A second round of cases on the same
documents followed (rows 16 and 17). The plan and this specification carry
every fix marked below. Bench runs are named as ``+test=NAME`` of
``tb/lagcorr_tb.sv``.

These were checked and found sound: every ordered receiver pair gets lags 0,
+1 and -1 exactly once at 8 and 16 rows; the 13-bit accumulator; 288 cycles a
pass and 4,608 a block; emission and read-modify-write never share lane port
A in one cycle; the lane stack fits 1,380 um; the AXI4-Lite pins fit their
gap; the 2P read path has about 1 ns of setup slack to a pin register and the
1P about 2.4 ns; IR drop is well under 3% with the planned grid.

.. list-table::
   :header-rows: 1
   :widths: 3 20 28 7 24 18

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - The 2-bit code has no zero, so a cleared history and a masked receiver
       still add products
     - All receivers +3: a cleared history reads as +1, so lag 1 adds 3 at
       word 0 and gives 2,298 a block, not 2,295. A masked receiver at code
       00 adds 768 a block at lag 0
     - high
     - Every broadcast operand carries a valid bit; the product is 0 unless
       both are valid
     - ``integrations`` (constant blocks, masked receivers)
   * - 2
     - The accumulators keep adding during the 32 unload cycles
     - With the enable high in the unload, the broadcast registers hold word
       255 and partial j reads 2,304 + 9j
     - high
     - The clock gates open only for a valid word under the global enable
     - Every run compares all 2,048 totals with the model
   * - 3
     - Settings switch at one point while the pipeline holds two blocks
     - ``INT_LEN`` = 2 with the next block waiting: the last partials of a
       lane are written in the next block's first cycles under its overwrite
       flag
     - high
     - Words carry their tags and partials their overwrite flag
     - ``integrations`` (back-to-back blocks at ``INT_LEN`` 2 and 3, mask
       change between integrations)
   * - 4
     - The throughput figure cannot be measured at the ports at 6.0 MS/s
     - Input at 19.17 cycles a word sets a 4,907-cycle interval
     - medium
     - Workload run at ``INT_LEN`` = 1, ``vis_ready`` high, block k+1 pushed
       as a burst on block k's first emitted word
     - ``workload``, figure ``bench_block_cycles``
   * - 5
     - The sizing rule can pick 4 rows, or 16 rows from a synthesized count
     - 4 rows gives 8,704 cycles a block; 17,000 synthesized cells compared
       with an as-placed 29,000
     - high
     - Compare as-placed counts, choose 8 or 16 only, record the reasons
       before moving to 16
     - First synthesis and first placement, in ``runs/``
   * - 6
     - The window is not interlocked, and a memory test is emitted as data
     - A window read between blocks meets an emission read on port A; a test
       pattern written after a completed integration is streamed
     - medium
     - Window only with ``RUN`` at 0 and ``IDLE``; one owner per lane port;
       a window write clears ``COMPLETE``
     - ``axi`` (window while running answers SLVERR; memory test then RUN
       emits nothing)
   * - 7
     - Reading the last integration races the next block
     - ``INT_LEN`` = 4 at 6 MS/s: the next block overwrites the totals 299
       cycles after the integration ends
     - low
     - ``CTRL.STOP_AT_END``
     - ``axi`` (stop at the end, read through the window)
   * - 8
     - Toggle commands lose step after a reset of one domain alone
     - ``aresetn`` alone clears the ``aclk`` toggle while the core's copy is
       1, so the core sees a phantom ``RESTART``
     - high
     - No toggle crosses; commands are one-cycle pulses taken once; an access
       in flight ends with SLVERR
     - ``resets`` (each reset alone in mid-traffic, ``RESTART`` written
       before, window access in flight)
   * - 9
     - Asynchronous assertion of one domain's reset reaches flops of the
       other
     - ``aresetn`` falls 0.2 ns before the ``clk`` edge that samples
       ``CTRL.RUN``
     - medium
     - Every register read by the other domain is reset synchronously from
       its own synchronized reset
     - ``make reset-domains`` on the synthesized netlist: 138 ``clk`` and
       105 ``aclk`` registers are read across, and none has an asynchronous
       reset. No simulation shows the fault, and sign-off does not judge
       reset domains
   * - 10
     - Ports are tied to the reset pin, not to the synchronized release
     - A frame word pushed in the first cycle after ``rst_n`` rises is
       dropped, so the block is lost and a frame error is raised
     - medium
     - The interface description states the first accepting edge of every
       port
     - ``resets`` (a transfer in the first cycle after each reset and in the
       first accepting cycle)
   * - 11
     - A core reset cuts an emission with no ``vis_last``
     - ``rst_n`` at word 1,000: a consumer framing on ``vis_last`` joins
       3,048 words
     - medium
     - The interface description and integration notes state that a core
       reset truncates the frame
     - ``resets`` (reset in mid-emission; the next frame is whole)
   * - 12
     - The limits allow 58,000 cells, twice the estimate
     - The size bar passes 87,000 synthesized cells
     - high
     - No change: the bar is a ceiling against synthesis settings. The sizing
       rule and the as-placed count against 29,000 hold the size
     - The README's size row
   * - 13
     - No limit bounds the 2.7 ns insertion delay
     - A 3.0 ns tree passes every sign-off check
     - high
     - No change in the limits: the sign-off latency figure counts registers
       only. The project's own script measures insertion delay over every
       sink, macros included, at both corners
     - ``scripts/insertion_delay.tcl`` in ``make signoff``
   * - 14
     - The ``clk``/``aclk`` pair is signed off only at zero offset
     - An offset of 0.16 ns against a crossing repaired to +0.03 ns leaves
       -0.13 ns of hold
     - medium
     - Inter-clock uncertainty on both directions (row 16 sets the values)
     - Sign-off timing in both modes
   * - 15
     - The first outline only holds the low end of the cell range
     - 29,000 cells at 10.9 um2 with 3,000 scan flops give 57% at 1,600 x
       1,380 um
     - low
     - First core 1,700 x 1,380 um, fixed again from the measured area at RTL
       freeze
     - First placement's utilization
   * - 16
     - The inter-clock uncertainty replaces the normal uncertainty instead of
       adding to it
     - A same-edge ``clk`` to ``aclk`` path with zero hold slack, on a chip
       whose ``aclk`` arrives 0.35 ns late as allowed, loses the 50 ps that
       hold needs
     - medium
     - 0.61 ns setup and 0.40 ns hold between the clocks in both
       directions; the permitted pin offset stays 0.35 ns
     - Sign-off timing (``sdc`` and ``slack``) in both modes
   * - 17
     - After a pause, a new integration starts with samples stored before it
       was started
     - With ``RUN`` at 0 the buffers fill and hold; after ``RESTART`` and
       ``RUN`` the first two integrations hold samples from a second earlier
     - medium
     - While the run enable is off, stored blocks and incoming words are
       discarded without flags; after ``RUN`` is set, samples are taken from
       the next frame start
     - ``errors`` (discard while stopped, then the first frame after RUN)
