Interface of lagcorr
====================

This page gives everything that can be seen at the ports and registers of
``lagcorr``. You can verify the block from it together with the reference
model (``model/lagcorr_model.py``). Cycle numbers count rising edges of
``clk`` unless ``aclk`` is named. Edge 0 is the edge at which an input is
first sampled.

Ports
-----

All ports are synchronous to the clock named in the table, except the resets
and the scan controls.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 115 MHz (8.696 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 57.5 MHz, divided from ``clk``, rising edges aligned
   * - ``aresetn``
     - in
     - 1
     -
     - AXI4-Lite reset, active low, asserted asynchronously
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - Sample word push, at most one per cycle, no back-pressure
   * - ``smp_frame``
     - in
     - 1
     - ``clk``
     - First word of a 256-word block, qualified by ``smp_valid``
   * - ``smp_data``
     - in
     - 64
     - ``clk``
     - One sample of all 32 receivers. Bit 2i+1 is the sign of receiver i
       (1 is negative), bit 2i its magnitude (1 is 3, 0 is 1)
   * - ``vis_valid``
     - out
     - 1
     - ``clk``
     - Visibility word valid
   * - ``vis_ready``
     - in
     - 1
     - ``clk``
     - Consumer ready
   * - ``vis_data``
     - out
     - 32
     - ``clk``
     - Visibility total, two's complement
   * - ``vis_last``
     - out
     - 1
     - ``clk``
     - Marks word 2,047 of a frame
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 8, 1, 1
     - ``aclk``
     - Write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``aclk``
     - Write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``aclk``
     - Write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 8, 1, 1
     - ``aclk``
     - Read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``aclk``
     - Read data channel
   * - ``irq``
     - out
     - 1
     - ``aclk``
     - Level interrupt, the OR of the enabled ``IRQ_STATUS`` bits,
       registered at each ``aclk`` edge
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``aclk``
     - Scan chain inputs; chain 7 is the ``aclk`` chain
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``aclk``
     - Scan chain outputs; tied low in the RTL, connected when the chains
       are stitched

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``. Only the low 8 address
bits are decoded, and the two lowest are ignored.

Samples and products
--------------------

Each receiver sample is one of four levels. The code (sign, magnitude) maps to
+1 (0, 0), +3 (0, 1), -1 (1, 0) and -3 (1, 1). The product of two samples is
the product of their levels, so it is one of -9, -3, -1, +1, +3 and +9. A
masked receiver, and the column history at the first word of each pass,
contribute a product of 0.

Visibility words
----------------

A block of 256 words gives 2,048 totals. Word ``w`` of a frame (0 to 2,047)
is defined by

* ``pass = w / 128``, the tile, with row group ``A = pass / 4`` and column
  group ``B = pass % 4``;
* ``lane = (w / 32) % 4``, and ``j = w % 32``;
* ``row = 8A + 2 lane + j / 16``, ``col = 8B + (j % 16) / 2`` and
  ``lag = j % 2``.

Its block partial is the sum over the words ``n`` of the block of
``x_row[n] * x_col[n - lag]``, where ``n - lag`` must lie inside the block.
Lag 0 has 256 terms and lag 1 has 255. The total of word ``w`` in an
integration is the block partial of the first block, to which the partial of
every later block is added with saturation to the range -2^31 to 2^31-1. A
saturated add sets ``IRQ_STATUS.SAT``.

Word ``w`` is also the lane word at address ``(pass * 32) + j`` of lane
``lane``, and the window addresses it as ``VIS_ADDR = w``.

Tile ``(A, B)`` therefore gives lags 0 and +1 of the pairs between group
``A`` and group ``B``, and tile ``(B, A)`` gives lags 0 and -1 of the same
pairs. On the diagonal tiles (``A = B``) lag 1 of ``(row, col)`` and lag 1 of
``(col, row)`` are the +1 and -1 lags of one pair.

Sample input
------------

A push is a cycle with ``smp_valid`` high. A block is a push with
``smp_frame`` high followed by 255 pushes with ``smp_frame`` low. Pushes may
have any number of idle cycles between them. The input is never stalled.

The write side is in one of three states for the next push:
waiting for a frame start, filling a buffer, or dropping a block.

.. list-table::
   :header-rows: 1

   * - State
     - Push with ``smp_frame``
     - Push without ``smp_frame``
   * - Waiting
     - Take a free buffer and store word 0. With no free buffer, drop the
       block (``IRQ_STATUS.DROP``, drop count + 1)
     - Ignore. The first such push after a stored or dropped block sets
       ``IRQ_STATUS.FRAME`` and adds 1 to the frame error count
   * - Filling
     - The block so far is short. Discard it (``IRQ_STATUS.FRAME``, frame
       error count + 1) and start again at word 0 in the same buffer
     - Store the word. Word 255 completes the block, which joins the
       queue of blocks to process
   * - Dropping
     - Start a new block as in the waiting state
     - Ignore; after word 255 return to waiting

While the run enable is off (``CTRL.RUN`` at 0, or the block stopped at the
end of an integration), every stored block that has not started is
discarded, every push is ignored, frame starts included, and the write side
then waits for a frame start.
Nothing in this case sets a flag or a count, and the pushes that follow
before the next frame start are ignored without a frame error. The same holds
after a core reset. A new integration therefore uses only blocks whose frame
start came after ``CTRL.RUN`` was set. A push at edge ``t`` is taken or
ignored by the run enable that the core sees at edge ``t + 1``.

Blocks are processed in the order they were completed. A dropped block,
and a discarded one, does not count towards ``INT_LEN``.

A push at edge ``t`` is stored whatever the state of the processing side,
including a freeze of the global enable.

Processing
----------

A stored block starts when the run enable is on and the previous block has
reached the last cycle of its last pass, 32 cycles after its last buffer read.
An earlier start would bring word 0 to the accumulators before the unload has
taken the last partials. When no block is running, a block whose word 255 is
pushed at edge ``t`` starts at edge ``t + 2``. A block takes 4,608 cycles
(16 passes of 288) from its start to the start of the next one when the next
is waiting.

For a block that starts at edge ``s`` and is never frozen, the last buffer
read ends at edge ``s + 4,576``, the next block can start at ``s + 4,608``,
and the last total is written at ``s + 4,616``. The buffer is free from the
edge that ends its last read, so a frame start pushed at that edge or later
can take it, and one pushed earlier finds no free buffer.

The first block of an integration, counted from a core reset, a ``RESTART``
or the end of the previous integration, overwrites the totals. Every later
block adds to them. ``INT_LEN`` and ``RX_MASK`` are taken when the first
block of an integration starts, and hold for the whole integration.

An integration ends when its ``INT_LEN``-th block has written its last total.
Then ``IRQ_STATUS.DONE`` is set, the integration count adds 1, and the lanes
hold a completed integration. ``STATUS.COMPLETE`` shows this until a block
that emits the integration starts, or a window write. When that block starts
before the last total is written, as it does with blocks back to back,
``COMPLETE`` is not set at all. If ``CTRL.STOP_AT_END`` is 1 when the last
block of an integration issues its last buffer read, no further block starts.
The core sets ``STATUS.STOPPED`` at the edge that ends that read, and
``CTRL.RUN`` reads 0 from the second ``aclk`` edge after that.

``RESTART`` makes the next block that starts the first of a new integration.
The integration in progress is abandoned without ``DONE``, emission or a stop.
A ``RESTART`` written while a block is running affects only later blocks, so
when that block is the last of its integration, the integration still ends
with ``DONE`` and, with ``STOP_AT_END``, a stop.

Emission
--------

When a block that is the first of an integration starts and the lanes hold a
completed integration, the block emits it. The 2,048 totals leave in word
order, with ``vis_last`` on word 2,047. ``STATUS.COMPLETE`` is cleared when
such a block starts. The stream is a valid/ready stream: a word is
transferred at each edge where ``vis_valid`` and ``vis_ready`` are both
high, and ``vis_data`` and ``vis_last`` hold while ``vis_valid`` is high and
``vis_ready`` is low.

The emission reads the old totals of each pass during the pass's own
accumulation into a four-entry FIFO. A pass counts its cycles from 0 to 287,
and the count advances only in cycles in which the global enable is high.
Word ``k`` of a pass (0 to 127) is read in the cycle at count 6 + 2k. A word
enters the FIFO at the second edge after the edge that ends its read cycle.
It is presented on ``vis_data`` from the next edge at which ``vis_valid`` is
low or the word on ``vis_data`` is transferred, but never from the edge at
which it enters the FIFO. With ``vis_ready`` high, the words of a pass are
transferred at every other edge, and an emitting block takes exactly as long
as a silent one.

A word is waiting from its read until it is presented on ``vis_data``, so at
most five words of a frame are held at the output: four waiting and one on
``vis_data``. The global enable of each cycle is set at the edge that starts
it, from the cycle before. It is high when at most three words were waiting
then, with a read made in that cycle counted and a word presented at the edge
itself not taken off. The enable therefore drops after a read made while
three words wait, and the whole processing side, the reads included, holds
until it rises again. It rises at the edge after the first edge at which a
new word is presented on ``vis_data``, counting the edge at which it fell.
Every cycle with the enable low delays the rest of the block, and the start
of a next block that is waiting, by exactly one cycle.

For example, when ``vis_ready`` stays low in the middle of a pass, the FIFO
fills and five words are held. If ``vis_ready`` is then high from edge ``r``
on, the stream resumes as follows:

.. list-table::
   :header-rows: 1

   * - Edge
     - At the ports
     - Inside the block
   * - ``r``
     - First held word transferred, second presented
     - Three words wait
   * - ``r + 1``
     - Second held word transferred
     - The enable rises
   * - ``r + 2`` to ``r + 4``
     - Third to fifth held words transferred
     - The next read is made in the cycle that ends at ``r + 3``
   * - ``r + 5``, ``r + 6``
     - ``vis_valid`` low
     - That word enters the FIFO at ``r + 5`` and is presented at ``r + 6``
   * - ``r + 7``
     - Sixth word transferred, then one at every other edge
     -

Throughput
----------

With ``vis_ready`` high and the next block stored in time, consecutive blocks
start 4,608 cycles apart, and so do the first words of consecutive frames at
``INT_LEN`` = 1.

Register map
------------

Registers are 32 bits wide on word addresses. Reserved bits read 0 and
ignore writes. Writes honour ``WSTRB`` byte by byte. An address that is not
in the table answers SLVERR, with read data 0, and changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C43_0208
     - [31:16] 0x4C43, [15:8] version (2), [7:0] tile rows (8)
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``, [1] ``RESTART`` (write 1, reads 0), [2] ``STOP_AT_END``
   * - 0x08
     - ``STATUS``
     - RO
     - 0x01
     - [0] ``IDLE``, [1] ``BUSY``, [2] ``COMPLETE``, [3] ``STOPPED``,
       [4] ``CORE_READY``, [5] ``EMITTING``
   * - 0x0C
     - ``INT_LEN``
     - RW
     - 1
     - [15:0] blocks per integration; 0 acts as 1
   * - 0x10
     - ``RX_MASK``
     - RW
     - 0
     - [31:0] a 1 masks receiver i
   * - 0x14
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0] as ``IRQ_STATUS``
   * - 0x18
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``DONE`` integration done, [1] ``SAT`` saturation,
       [2] ``DROP`` dropped block, [3] ``FRAME`` frame error
   * - 0x1C
     - ``BLOCK_COUNT``
     - RO
     - 0
     - [31:0] blocks started since the core reset, modulo 2^32
   * - 0x20
     - ``INT_COUNT``
     - RO
     - 0
     - [31:0] integrations completed since the core reset, modulo 2^32
   * - 0x24
     - ``ERR_COUNT``
     - RO
     - 0
     - [15:0] dropped blocks, [31:16] frame errors; each stops at 0xFFFF
   * - 0x28
     - ``VIS_ADDR``
     - RW
     - 0
     - [10:0] word index of the window
   * - 0x2C
     - ``VIS_DATA``
     - RW
     - 
     - Lane word at ``VIS_ADDR``; ``VIS_ADDR`` adds 1 (modulo 2,048) after
       each access that answers OKAY

The version field of ``ID`` counts the releases that change what the block
does. Each such release adds 1 to it, whatever masks the change needs, a
metal-only revision included. Software can therefore tell the releases
apart as follows.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Version
   * - 1.0 to 1.3
     - 0x4C43_0108
     - 1
   * - 1.4
     - 0x4C43_0208
     - 2

``STATUS`` fields:

* ``IDLE``: no block is running and every total of the last block is
  written. The inverse of ``BUSY``; 1 after a core reset.
* ``BUSY``: from the edge that starts a block to the edge that writes its last
  total.
* ``COMPLETE``: the lanes hold a completed integration that has not been
  emitted or overwritten.
* ``STOPPED``: processing stopped at the end of an integration because of
  ``STOP_AT_END``. Cleared by a ``CTRL`` write with ``RUN`` at 1.
* ``CORE_READY``: the core is out of reset. It rises at the edge at which
  the core can first take a push, and falls at the first ``clk`` edge after
  ``rst_n`` falls (see Resets). ``STATUS`` reads 0x11 once an idle core is
  out of reset.
* ``EMITTING``: a frame has started and its last word has not been
  transferred. It stays 1 when a new frame starts before the previous one's
  last word has left.

``BLOCK_COUNT`` counts a block at the edge at which it starts. ``DONE`` is
set and ``INT_COUNT`` counts at the edge that writes the last total of the
integration, and ``SAT`` is set at the edge that writes a clamped total.
``DROP`` and ``FRAME`` are set, and ``ERR_COUNT`` counts, at the second edge
after the push that causes them. The counts, ``STATUS`` and
``IRQ_STATUS`` are registers of the core, reset by ``rst_n`` alone. The other
registers belong to the register side and are reset by ``aresetn`` alone.

The window
----------

Let edge ``h`` be the ``aclk`` edge at which the handshake that completes a
``VIS_DATA`` request happens. At edge ``h + 1`` the register side takes the
request: it checks that ``CTRL.RUN`` is 0 and ``STATUS.IDLE`` and
``STATUS.CORE_READY`` are 1, and passes the request to the core. Otherwise
the access answers SLVERR at edge ``h + 1``, reads 0 and changes nothing. A
request that is taken answers at edge ``h + 4``. It answers SLVERR with data
0 if ``CORE_READY`` is 0 at any of the edges ``h + 1`` to ``h + 4``, and a
write may then have reached the lane or not. ``VIS_ADDR`` is unchanged after
a SLVERR.

A window write applies ``WSTRB`` to the bytes of the word and clears
``STATUS.COMPLETE``, so a memory test is never emitted. A window read does not
change ``STATUS.COMPLETE``.

Writing totals through the window in the middle of an integration and then
setting ``RUN`` continues the integration from the written totals.

AXI4-Lite behaviour
-------------------

The slave serves one transaction at a time. ``AWREADY`` and ``WREADY`` are
high while the slave is idle and has not yet taken that channel, so the
address and data may come in either order or together. ``ARREADY`` is high
while the slave is idle and holds neither half of a write. When a complete
write and a read address are both present at one ``aclk`` edge, the write is
served first, then the read. The read is then answered as if its request
completed at the edge of the ``BREADY`` handshake, so ``RVALID`` rises at
the first ``aclk`` edge after that edge. A read and a write of one register
therefore return the value after the write. A read address that arrives at
the same edge as only one half of a write is served first, and the write
waits for its other half. ``BVALID`` and ``RVALID`` hold until ``BREADY``
or ``RREADY``.

A write to a read-only register (``ID``, ``STATUS``, the counts) answers OKAY
and changes nothing. A ``CTRL`` write whose ``WSTRB[0]`` is 0 is no write: it
raises no command.

``BVALID`` or ``RVALID`` rises at the first ``aclk`` edge after the edge that
completes the request. A window access that is taken is answered at the
fourth (see The window). A read returns the value that the register holds
just before the edge at which it is answered.

Let a write request complete at ``clk`` edge ``c``, which is also an ``aclk``
edge. The register takes the new value at ``c + 2``, the edge that answers
the write, and the core first uses it at ``c + 3``. A push at ``c + 2`` or
later and a block that would start at ``c + 3`` or later therefore see a new
``CTRL.RUN``, and a first block of an integration that starts at ``c + 3`` or
later takes a new ``INT_LEN`` and ``RX_MASK``.

Commands reach the core as a pulse one ``aclk`` cycle long, raised at
``c + 2`` and taken by the core at ``c + 3`` alone. They are ``RESTART``, a
``CTRL`` write with ``RUN`` at 1, an ``IRQ_STATUS`` write and a window access
that is taken (``c`` is then the edge that completes the read or write
request). A pulse raised while the core is in reset, or still high when it
leaves reset, is ignored. Writing ``IRQ_STATUS`` clears the bits written with
1 at that edge. An event in the same ``clk`` cycle sets its bit again, so an
event is never lost to a clear.

Resets
------

Each domain's reset is asserted asynchronously and released through a
two-stage synchronizer of its own clock. In ``test_mode`` the synchronizers
are bypassed, so the first edge of each clock after its reset pin rises takes
a push or a handshake. In ``test_mode``, hold each reset low across at least
one rising edge of its own clock, because part of each domain is reset only
at that edge and a shorter pulse leaves it as it was.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - First accepting edge after release
   * - ``rst_n``
     - Pushes are ignored, ``vis_valid``, ``vis_data`` and ``vis_last`` are
       0 from the assertion on, window accesses answer SLVERR, and
       ``STATUS`` reads 0x01. The core's registers that the register side
       reads (``STATUS``, ``IRQ_STATUS`` and the counts) take their reset
       values at the first ``clk`` edge after ``rst_n`` falls, so an access
       answered at that edge, and ``irq`` registered at it, see the values
       from before. The AXI4-Lite slave keeps running
     - The third ``clk`` edge after ``rst_n`` rises takes a push. A window
       access is served once ``CORE_READY`` reads 1
   * - ``aresetn``
     - Every AXI4-Lite ready and valid and ``irq`` are 0 from the assertion
       on, and ``BRESP``, ``RRESP`` and ``RDATA`` from the first ``aclk``
       edge. The registers return to their reset values, so ``CTRL.RUN`` is
       0: the core finishes the block it is running and stops, and discards
       stored blocks
     - The third ``aclk`` edge after ``aresetn`` rises can take an address
       or data handshake

A core reset during an emission ends the frame at once, without
``vis_last``. The next frame is whole. A core reset clears the counts,
``STATUS`` and ``IRQ_STATUS``, and the next block that starts is the first of
an integration with nothing to emit. The lane words are undefined after a
core reset until a block or a window write writes them. A core reset leaves
the register side, including ``CTRL.RUN``, as it was, so the core starts
again at the next frame start if ``RUN`` is 1.

A window access that a core reset cuts answers SLVERR by the rule given in
The window. One in flight when ``aresetn`` is asserted is abandoned with the
rest of the AXI4-Lite state and is never answered. A window write whose
request completed at ``aclk`` edge ``h`` still reaches the lane, and clears
``STATUS.COMPLETE``, when ``aresetn`` was high at edge ``h + 1`` and the
window took it there.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write of one register at one edge
     - The write is served first; the read returns the new value
   * - ``IRQ_STATUS`` write-1-to-clear and a new event in one ``clk``
     - The event wins; the bit stays 1
   * - Window access and emission
     - Can meet at the end of a frame, when ``IDLE`` rises while words are
       still held at the output (``EMITTING`` at 1). The access is served,
       and the held words leave with the totals read before it
   * - Window access and a block start
     - Cannot meet: no block starts while ``RUN`` is 0
   * - ``RESTART`` and ``STOP_AT_END`` together
     - The stop happens at the end of the first integration that completes
       after the ``RESTART``. That is the running integration when its last
       block has started by the edge at which the core takes the
       ``RESTART``, and the new one otherwise
   * - ``RESTART`` and a block start in one ``clk`` cycle
     - The block that starts is not affected; the next one is the first of
       an integration
   * - ``CTRL`` write with ``RUN`` at 0 and a block start
     - A block that would start at the edge at which the core first sees
       ``RUN`` at 0, or later, does not start and is discarded. A block that
       started before runs to its end
   * - Push during a freeze
     - Stored as usual; the write side never freezes
   * - ``CTRL`` write with ``RUN`` at 1 at the edge where the core stops at
       the end of an integration
     - The write wins: ``RUN`` stays 1 and ``STOPPED`` is cleared. If the core
       takes the write at the same ``clk`` edge as the stop, ``STOPPED`` is
       never set and stored blocks are kept. If it takes it later, the run
       enable was off in between, so blocks stored until then are discarded
   * - Frame start with both buffers full
     - The block is dropped whole. A frame start pushed at the edge that ends
       the last read of the running block already finds that buffer free
