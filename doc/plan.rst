lagcorr: specification and plan
===============================

``lagcorr`` is one sub-band instance of the SoC's cross-correlator. It takes
32 receivers of 2-bit sign/magnitude samples at 6.0 MS/s, forms every ordered
pair of receivers at lags 0, +1 and -1 with 4-level weights (products of
-9, -3, -1, +1, +3 and +9), and integrates the products into 2,048 saturating
32-bit totals. The SoC places four copies, one per sub-band of the front
end's channelizer. The block is hardened as one flat macro on IHP SG13G2 at
115 MHz.

The ports, registers and the behaviour seen at them are given in the
interface description (*Interface of lagcorr*). This page gives the
structure, the pass schedule, the clocking and the floorplan, and derives the
main sizes and margins. The reference model is ``model/lagcorr_model.py``.

The design is one level. A partition boundary would cut the global enable
and the operand broadcast, which both span the array, so no budget is split
between levels and the IR-drop limit of 3% applies to the block alone.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Derivation
   * - Receivers
     - 32
     - Fixed by the front end
   * - Block
     - 256 samples
     - One sample buffer word holds one sample time of all receivers
   * - ``TILE_ROWS``
     - 8, the only value that the RTL supports
     - Chosen from the placed cell count (see Size)
   * - Tile columns
     - 8
     - Fixed
   * - Cells
     - 8 x 8 x 2 = 128
     - One product and one 13-bit accumulator each
   * - Passes per block
     - (32 / 8) x (32 / 8) = 16
     - One per tile (row group, column group)
   * - Partials per lane per pass
     - 2 rows x 8 columns x 2 lags = 32
     - Sets the unload mux at 32:1
   * - Accumulator
     - 13 bits signed
     - 256 x 9 = 2,304 fits in -4,096 to 4,095
   * - Totals
     - 4 lanes x 512 = 2,048
     - 32 x 32 ordered pairs x 2 lags

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - a
     - ``sample_buffer``
     - Input registers, frame alignment and write address, two
       ``sram_256x64`` (``u_buf0``, ``u_buf1``) in ping-pong, the block queue,
       the replay address, read-data registers at each macro's pins
   * - b
     - ``operand_select``
     - Ping-pong read mux, row group and column group select, receiver mask,
       one word of column history, a valid bit with every operand, broadcast
       registers replicated per array row
   * - c
     - ``corr_array``, ``corr_cell``
     - 8 x 8 x 2 cells; each forms the product of its row operand and its
       column operand (current for lag 0, previous for lag 1) and adds it to
       its accumulator; the first product of a pass loads instead of adding
   * - d
     - ``acc_lane`` (``u_lane0`` to ``u_lane3``)
     - 32:1 unload mux over two array rows, read-modify-write on one
       ``sram_512x32`` (port A reads, port B writes), 32-bit saturating add,
       saturation flag; the emission and window reads on port A, window
       writes with byte strobes on port B
   * - e
     - ``pass_scheduler``
     - Block and pass sequencing, the fill and unload timing, integration
       count, run enable, the global enable, status and counts of the core,
       command edge detection, window request timing and read data
   * - f
     - ``axi_regs``
     - AXI4-Lite slave on ``aclk``, the configuration registers, the window
       handshake, the interrupt
   * -
     - ``vis_output``
     - Emission read sequence, FIFO, the ``vis_*`` stream
   * -
     - ``sram_256x64``, ``sram_512x32``, ``clock_gate``, ``reset_sync``
     - Wrappers of the kit's SRAM macros, of ``sg13g2_slgcp_1`` and of the
       two-stage reset synchronizer

Pass schedule
-------------

The scheduler counts the cycles of a pass from 0 to 287. Every count below
advances only while the global enable is high. Word ``n`` of a pass has its
replay address registered at count ``n`` (0 to 255). It reaches the
accumulators five edges later, through these registers:

#. replay address register;
#. the macro's own input latch (access, 5.2 ns clock to data at the slow
   corner);
#. read-data register at the macro's pins;
#. group-select register (row group, column group, mask, column history);
#. broadcast register, replicated per array row;
#. the accumulator.

Nothing but a register sits between a macro's data pins and the next edge.

The accumulators take word 255 of pass ``p`` at count 260. The unload then
selects partial ``j`` (0 to 31) in each lane at count 261 + ``j``, which runs
over into counts 0 to 4 of the next pass. The next pass's word 0 reaches the
accumulators at its count 5, the cycle after the last partial is selected, and
loads instead of adding. A pass therefore takes 256 + 32 = 288 cycles and a
block 16 x 288 = 4,608 cycles, against the limit of 4,700 and the 4,907
cycles that 256 samples take at 6.0 MS/s. The accumulators' clock gates open
only for a valid word under the global enable, so they hold through the
unload.

The lane's read-modify-write has four stages: partial select and total read
on port A; read-data register at the macro's pins (6.6 ns clock to data at
the slow corner); saturating add; write on port B. Partial ``j`` of pass
``p`` is written to lane address ``32p + j`` three edges after it is
selected. Each total is touched once a block, so the stages never meet on one
address. Every partial carries its own overwrite flag, the one of the block
that formed it.

Emission reads word ``k`` of the emitting pass ``p`` (``k`` = 0 to 127) at
count ``6 + 2k``, from lane ``k / 32`` at address ``32p + k % 32``. The
unload of the previous pass reads port A up to count 4 and the unload of this
pass from count 261, so port A has one owner in every cycle. The read data passes the
pin register into the FIFO two edges after the read.

Each word in the fill carries its own tags (valid, first of pass, buffer,
mask), so a setting changes at the stage that uses it even when the pipeline
holds the end of one block and the start of the next.

Blocks follow each other without a gap: when a stored block is waiting and
the run enable is on at count 287 of pass 15, its pass 0 starts at the next
count 0. Otherwise it starts at the first enabled cycle after that point. A
first block of an integration that starts while the previous, last block is
still unloading emits that integration.

Global enable
-------------

The global enable is one register in the scheduler. It is computed from
registered status only, the FIFO words plus the reads in flight, and drops in
an emitting block when the FIFO could not take an emission read that the next
cycle would make. It never drops with ``vis_ready`` held high. When it is low,
every replay address, macro read enable, hold, broadcast and history
register, accumulator, unload select and port A read, and emission read holds
in the same cycle, so a freeze may fall on any cycle of a pass. A read that
has been issued completes whatever the enable does: the lane's pin register,
saturating add and port B write, and the emission path into the FIFO, run
free.

The kit's memories hold their read data between reads only by a timing
diagram, so the design does not rely on it. Each 1P macro's pin register
loads only at the edge after a read, through a clock gate of its own, and a
64-bit hold register in ``operand_select`` keeps a word that a read pushes out
of the pin register when a freeze starts right after that read. The fill
latency is then exactly five enabled edges under any freeze pattern. The 2P
pin registers load at every edge. The
write side of the sample buffer never freezes. The accumulators take the
enable through ``clock_gate`` cells (``sg13g2_slgcp_1``, one per cell pair,
64 in all, test enable from ``scan_en``), and the other loads take it as a data enable,
about 2,500 flops in all. The path has no pipeline stage, because a stage
would let one register run a cycle ahead of the others.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 8.696 ns (115 MHz)
     - Core clock; 40 ns in scan shift
   * - ``aclk``
     - ``aclk``
     - 17.392 ns (57.5 MHz)
     - Divided from ``clk`` by the chip's clock generator, rising edges
       aligned with ``clk``; 40 ns in scan shift

The two clocks are timed together as one synchronous pair, with no exception
between them. The chip's divider differs by 0.17 ns in clock-to-output
between corners, and the integration notes allow an offset of 0.35 ns between
the two clock pins. The constraints add that offset to the normal
uncertainty, so paths between the clocks carry 0.61 ns of setup and 0.40 ns
of hold uncertainty.

Crossings between the domains follow two rules, because ``aclk`` samples
only every other ``clk`` edge:

* A command from ``aclk`` to ``clk`` is a pulse one ``aclk`` cycle long. The
  core takes it at the first ``clk`` edge that sees it, by comparing it with
  its own copy from the previous edge. No toggle crosses, because a reset of
  one side would leave a toggle pair out of step.
* An event from ``clk`` to ``aclk`` is held in a sticky register of the core
  until software clears it. Configuration is held in ``aclk`` registers that
  change only on an AXI4-Lite write.

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer of its own clock behind the
``reset_sync`` wrapper. Every register that the other domain reads is reset
synchronously from its own domain's synchronized reset, so the other domain
never sees an asynchronous change. In ``test_mode`` the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 8.696 and 17.392 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns each

Core and register side
----------------------

The register side (``axi_regs``, on ``aclk``) and the core (on ``clk``)
exchange only these signals.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Kind
     - Meaning
   * - ``cfg_run``, ``cfg_stop_at_end``
     - ``aclk``
     - level
     - ``CTRL.RUN`` and ``CTRL.STOP_AT_END``
   * - ``cfg_int_len[15:0]``, ``cfg_rx_mask[31:0]``
     - ``aclk``
     - level
     - ``INT_LEN`` and ``RX_MASK``
   * - ``win_addr[10:0]``, ``win_wdata[31:0]``, ``win_wstrb[3:0]``
     - ``aclk``
     - level
     - Window address, data and byte strobes, stable from the request until
       the response
   * - ``cmd_restart``, ``cmd_resume``, ``cmd_win_read``, ``cmd_win_write``,
       ``cmd_irq_clear[3:0]``
     - ``aclk``
     - pulse
     - ``RESTART``; a ``CTRL`` write with ``RUN`` at 1; window requests;
       ``IRQ_STATUS`` write-1-to-clear
   * - ``sts_idle``, ``sts_busy``, ``sts_complete``, ``sts_stopped``,
       ``sts_core_ready``, ``sts_emitting``
     - ``clk``
     - level
     - ``STATUS`` fields
   * - ``irq_status[3:0]``
     - ``clk``
     - sticky
     - ``IRQ_STATUS``
   * - ``block_count[31:0]``, ``int_count[31:0]``, ``drop_count[15:0]``,
       ``frame_count[15:0]``
     - ``clk``
     - level
     - The counts
   * - ``win_rdata[31:0]``
     - ``clk``
     - level
     - Window read data, held until the next window read

A window request is taken by the core at edge ``e``. The lane macro samples
the request at ``e + 1``, the read data reaches the pin register at ``e + 2``
and ``win_rdata`` at ``e + 3``. The register side answers at the third
``aclk`` edge after it raised the request, and answers SLVERR if it saw
``sts_core_ready`` low at any ``aclk`` edge while it waited. ``CTRL.RUN`` is
cleared at each ``aclk`` edge that sees ``sts_stopped`` high, unless
``CTRL`` is written at that edge.

Scan
----

Scan is inserted by the flow: flops are swapped for scan flops after the
floorplan and stitched by location after global placement into 8 chains. The
``aclk`` flops form chain 7 alone. No chain crosses a clock domain, and none
ends on a synchronizer's first stage. The four flops of the reset synchronizers stay
plain flops: ``test_mode`` bypasses their output in test, and a plain first
stage feeds only the second. Chains 0 to 6 each take one of seven strips of
equal flop count from west to east, running north up one half of the strip
and back south down the other, so that every chain starts and ends near the
scan pins on the south edge. The scan ports stand in the RTL with the outputs
tied low, and are listed in the sign-off configuration as inserted.

Floorplan
---------

The data flows west to east: samples, buffers, array, lanes, stream.

The macros take 2 x 93,181 + 4 x 150,650 = 788,962 um2. With about 29,000
placed cells at 11 um2 on average, scan flops included, the standard cells
take about 320,000 um2, and with the 3,000 scan flops at 64 um2 counted at
their full size about 475,000 um2. At 54% utilization (cells and macros over
the core) the core is then about 2.34 mm2, which is first set at 1,700 x
1,380 um (aspect 1.23). The outline is fixed at RTL freeze from the measured
area.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Place
     - Orientation
   * - ``u_buf0``
     - 784.48 x 118.78
     - North-west corner
     - R0, pins face south
   * - ``u_buf1``
     - 784.48 x 118.78
     - South-west corner
     - MX, pins face north
   * - ``u_lane0``
     - 685.49 x 219.77
     - North-east corner
     - R0, pins face south
   * - ``u_lane1``
     - 685.49 x 219.77
     - Below ``u_lane0``, 230 um channel
     - MX, pins face north
   * - ``u_lane2``
     - 685.49 x 219.77
     - Below ``u_lane1``, 40 um gap
     - R0, pins face south
   * - ``u_lane3``
     - 685.49 x 219.77
     - South-east corner, 230 um channel to ``u_lane2``
     - MX, pins face north

The lane stack is 4 x 219.77 + 230 + 40 + 230 = 1,379.1 um high, which fits
the 1,380 um core. Every kit macro has all its pins on one long edge, so each
faces open logic. The sample input and write control sit on the west edge
between the buffers, and each buffer's read registers sit along its pin row.
The array fills the centre-west, with row 0 at the top, rows broadcast west
to east and columns north to south. Lanes 0 and 1 share the north channel
and serve array rows 0 to 3, lanes 2 and 3 the south channel and rows 4 to
7. The unload muxes, the scheduler and ``vis_output`` stand between the
array and the lanes, and the stream leaves through the 40 um gap to the east
pins. The AXI4-Lite pins and ``axi_regs`` use the 230 um gap between
``u_buf0`` and ``u_lane0`` on the north edge. Clock, reset and scan pins are
at the centre of the south edge.

Each data and control port has its buffer placed at its pin, so the chip
drives and loads only a short stub, and the long net from the pin to the
logic lies inside the block, where the flow repairs it. An input whose loads
lie beyond a macro from its pin gets a ``buf_8``, because its route detours
round the macro while placement estimates a straight wire. ``vis_ready`` is
the one such input. Its pin is at the closed east end of the gap between
``u_lane1`` and ``u_lane2`` and its loads are north of ``u_lane1``.

Signals route on Metal1 to Metal5. The grid uses the Metal1 rails, vertical
TopMetal1 straps, which are the block's supply pins, and Metal5 straps across
each macro's upright Metal4 supply pins. TopMetal2 is left to the chip.

Timing
------

.. list-table::
   :header-rows: 1

   * - Path
     - Why it binds
   * - Lane read data to its pin register
     - 6.6 ns access leaves about 1 ns after derate, uncertainty and a scan
       flop's setup
   * - Unload mux and saturating add to port B
     - 32:1 mux of 13 bits, then a 32-bit add and clamp, across the channel
   * - Global enable
     - One register to about 2,500 loads across the die in one cycle
   * - Buffer read data and broadcast
     - 5.2 ns access, then 64 bits to the whole array
   * - Clock insertion
     - At most 2.7 ns at the slow corner, which leaves little useful skew

Setup uncertainty is 0.26 ns and hold 50 ps, with 5% OCV at the slow
(1.08 V, 125 C) and fast corners. Placed timing at the slow corner with scan,
clock gates, OCV and uncertainty must come within 5% of the period (WNS no
worse than -0.43 ns) before routing starts.

Clock tree
----------

After the registers themselves, the clock network is the largest user of
power in the block, so the tree is built from the smallest buffer that meets
the clock slew limit, and it is balanced between its sink groups and not
only within each clock. Every group has the same latency target, the mean
arrival of the registers behind the clock gates (called T below). The two
clocks leave the chip's generator with aligned rising edges, and every group
exchanges data with the others within one period, so no skew between groups
is planned.

.. list-table::
   :header-rows: 1

   * - Sink group
     - Sinks
     - Reached through
     - Latency target
   * - Array registers
     - 1,664
     - 64 clock gates, 26 registers each
     - T
   * - Sample buffer registers
     - 128
     - 2 clock gates, 64 registers each
     - T
   * - Other ``clk`` registers
     - 1,568
     - the register tree of ``clk``
     - T
   * - ``aclk`` registers
     - 176
     - the tree of ``aclk``
     - T
   * - Clock gates
     - 66
     - the macro tree of ``clk``
     - T less the gate and its sub-tree, about 0.55 ns at the slow corner
   * - SRAM clock pins
     - 10
     - the macro tree of ``clk``
     - as the tree builder balances them, up to 0.2 ns before T

The SRAM clock pins are left where the tree builder's own latency balancing
puts them. A pin that is early helps the read path, which binds (6.6 ns
access), and the write side has 5 ns of setup to spare. The write side needs
hold buffers in any case, because the macros' hold time is 0.34 ns at the
fast corner.

The tree is built from ``sg13g2_buf_4``: the root, the repeaters, the
branch points, the leaves and the tree builder's delay buffers. A leaf drives
at most 8 sinks, the library's default fanout limit, which binds the tree
too, within a cluster 60 um across. Its load is 8 clock pins of about
2.9 fF and about 90 um of wire, near 40 fF, which a ``buf_4`` drives with
0.06 to 0.14 ns of slew at the slow corner and under 0.09 ns at the typical
corner, against the 150 ps that sign-off allows. A ``buf_16`` takes four
times the internal energy of a ``buf_4`` per cycle (0.153 against 0.038 pJ at
the typical corner) and has 4.6 times its input capacitance (17.0 against
3.7 fF). A ``buf_2`` leaf saves about 0.6 mW more, but at the slow corner
its slew reaches 0.16 ns at the registers and 0.30 ns at the SRAM clock
pins, and the latency grows by 0.2 ns. A repeater goes every 300 um, where a ``buf_4``
drives about 60 fF of Metal4 or Metal5 and the next buffer. Two kinds of
buffer are larger: a ``buf_8`` drives each branch with a load over 250 um
away, and a ``buf_16`` the branch to a distant group, the ``aclk`` reset
synchronizer beside the ``aclk`` pin, over about 1,000 um.

The tree builder balances each clock on its own and treats a clock gate as a
sink. With ``buf_4`` its latency balancing leaves the array registers spread
over 0.7 ns at the slow corner, although the gates' sub-trees differ by
under 50 ps (tree run t17 in ``runs/r6-release-1.2.rst``). It places the
branch points of its H-trees without regard to the SRAM rows, so some
branches run from the 40 um channel between two lanes to leaves beyond the
next row. Judge the tree from the global-route reports of ``make
tree-report``, because the placement estimate misses those detours. The
flow therefore finishes the tree after the builder (``flow/post_cts.tcl``),
in this order:

#. Each register that the builder leaves on an upper net, or over 200 um
   from its leaf, gets a leaf buffer of its own.
#. A tree buffer with a load over 250 um away becomes a ``buf_8``. Such a
   branch crosses or skirts one of the lanes' SRAM rows, and global routing
   gives it about three times the load that the placement estimate reads.
#. A tree net with more than 8 loads is split in two by location, each half
   behind a ``buf_4``. At a 300 um repeater distance the builder drives the
   16 leaves of a sample buffer gate's tree from one buffer.
#. A clock gate whose registers end more than 0.1 ns after the median gate's
   is fed from the earlier level of the tree that brings them nearest the
   median. One that ends more than 0.1 ns early gets buffers ahead of its
   clock pin.
#. The ungated register tree of ``clk`` and the tree of ``aclk`` get buffers
   ahead of their roots until their means are within half a buffer of T.
#. The branch to a distant group is fed from the level of the tree that
   brings the group nearest T.

The flow repairs hold into the SRAMs' inputs with 0.30 ns of clock
uncertainty, in place of 0.05 ns, and the margin is kept. In release 1.1,
the hold slack of the 486 timed SRAM inputs fell between the repaired tree
(wires estimated) and sign-off by 0.10 ns at the median, 0.28 ns at the
90th percentile and 0.47 ns at most, at the fast corner and counted with
the same uncertainty. With the margin the lowest ended at +0.081 ns.
Without it, about half of them would reach the ECO with a hold miss.

Ties and spares
---------------

Constant pins are driven by ``sg13g2_tiehi`` and ``sg13g2_tielo`` cells. In
release 1.2 the block held 4,696 of them, one for each load. 3,368 hold the
reset pin of the scan flops that the RTL gives no reset (every kit flop has
one), 1,328 hold the SRAMs' unused mask, BIST and data pins and their
``A_DLY`` and ``B_DLY`` pins, and two are the D inputs of the reset
synchronizers' first stages.

The floorplan step still makes one tie cell for each load, because the loads
have no place yet. Right after global placement, the loads of each tie kind
are gathered into clusters and every cluster is driven by one tie cell, the
one that global placement put beside the cluster's seed.

.. list-table::
   :header-rows: 1

   * - Load
     - Cluster
     - Why
   * - Flop or cell pin
     - At most 8 pins within 40 um (Manhattan) of the seed pin
     - 8 is the kit's fanout limit, which sign-off holds. 40 um spans about
       eight flops of one register at this density, and keeps each tie net
       local to Metal2 and Metal3, so that a later change can cut one load
       off in metal without a long detour.
   * - SRAM pin
     - At most 8 pins within 25 um of the seed pin
     - The tie cell is legalized out of the 10 um keep-out at the pin edge,
       which adds that much to every load's distance.

Seeds are taken from the west, so a seed is the westmost load not yet in a
cluster. The loads of the SRAMs and of the cells are never mixed.
Legalization then moves the tie cells a little, and the cells at the SRAM
pin rows further, because the pin buffers and the hold buffers of the SRAM
inputs crowd those rows. On the final database every cell load must be
within 60 um of its tie cell and every SRAM pin within 80 um, and ``make
spares-report`` fails otherwise. The first layout with shared ties reached
54 um and 68 um.

Spare cells
~~~~~~~~~~~

Metal-only changes after the base layers are frozen need gates, flops and
buffers already placed. The spares stand in groups of 11 cells in two
abutting rows, 23 um wide.

.. list-table::
   :header-rows: 1

   * - Cell
     - Instance
     - Use in the netlist
     - Why
   * - ``sg13g2_sdfrbpq_1``
     - ``spare_gNN_flop``
     - 3,532 flops
     - A scan flop, so that a new register can join a chain by metal
   * - ``sg13g2_buf_8``
     - ``spare_gNN_buffer``
     - 34
     - The buffer that the ECO uses for long wires
   * - ``sg13g2_nand2_1``
     - ``spare_gNN_nand2``
     - 3,752
     - Most used function
   * - ``sg13g2_inv_1``
     - ``spare_gNN_inv``
     - 2,203
     - Inversion of any signal or spare output
   * - ``sg13g2_xor2_1``
     - ``spare_gNN_xor2``
     - 2,128
     - Adders and parity in the array and lanes
   * - ``sg13g2_nor2_1``
     - ``spare_gNN_nor2``
     - 2,101
     - Second most used two-input gate
   * - ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``
     - ``spare_gNN_o21ai``, ``spare_gNN_a21oi``
     - 2,038 and 1,560
     - Multiplexer and enable terms, which the kit's flops lack
   * - ``sg13g2_tielo``
     - ``spare_gNN_tie_0`` to ``_2``
     - 
     - Hold the group's 19 inputs low, at most 8 each

Every input of a spare is tied low by its group's own tie cells, over nets
named ``spare_gNN_low_N``. With all inputs low, each gate's output is
constant, and the flop is held in reset with its clock low, so its Q stays
at 0 from power-up. A change cuts the tie net at the spare's pin in metal
and wires the pin to its new net. The flop's clock pin is tied low as well,
so it is on no clock tree and no scan chain until a change wires it in.

The groups are placed after detailed placement, on the legal places of the
logic. The core is tiled with diamonds of 143 um radius (Manhattan), on the
lattice offset that needs the fewest diamonds to hold every logic cell, and
one group is placed at the middle of each, snapped to rows and sites away
from macros and hard blockages. A group is added at any logic still more
than 146 um from every group. The cells around the groups are then
legalized again. Every logic cell must lie within 150 um of a group's
middle, and the 4 um left over cover the cells that the tree and the repairs
add later. On release 1.3 this gave 60 groups (57 from the tiling and 3 at
logic left beyond reach), 660 cells and 9,689 um2, which is 1.94% of the
final standard-cell area, and the farthest logic cell is 143.3 um from its
nearest group. The logic is spread thinly near the core's edges and between
the SRAMs, so the groups cover the whole free core and not only the dense
middle.

Every spare is placed as fixed (``FIRM``), so no legalization moves it, and
every spare but the flop, and every spare tie net, is ``dont_touch``, so
that no repair resizes, removes or buffers them. The flop stays free of
``dont_touch``, because OpenROAD's tree builder is known to stop on a
``dont_touch`` flop (ODB-0370; not tried here). It has no net on its output
and a constant clock, so neither repair nor the tree touches it. The ECO locks and unlocks only cells that were ``PLACED``,
so the spares stay fixed through it, and filler cells are placed around
them. ``make spares-report`` checks on the final database that every spare
is still fixed. An unused spare must be tied low by its own group, have no
load and be ``dont_touch``. A used spare must drive at least one load, and
every input must be on a driven net, which may be a tie net, except the
flop's clock and reset pins. A spare between the two, with an input cut
and left open or an output with no load, fails the report. The report lists
the groups with their cells and places, every used spare with its pins and
loads, and, for each kind that a group has given up, the logic cells that
are then more than 150 um from an unused one. Such cells are reported and
do not fail the report, because a metal-only change cannot add a group.

Metal-only changes
------------------

Once the chip's base layers are frozen, a change to the block's function is
made in Metal1 to Metal5 and their vias alone. The cells stay where they
are, with their masters, and the change is built from spare cells. Release
1.4 is the first such change, and the steps below are the ones that it
took.

Finding the registers
~~~~~~~~~~~~~~~~~~~~~

The new RTL is synthesized on its own (``make patch-synth``, the variant
``metal14_synth``). Its registers are then given the instance names that
the start database's synthesis gave them, matched by the register's output
net (``flow/register_names.py``). Without this step, registers that
synthesis names by number (``_43972_``) are numbered differently after any
change, and the comparison pairs the wrong ones. ``make patch-registers``
then runs sign-off's ``equiv`` check of the unpatched start database
against that netlist. The registers whose next state differs are its
failing points, and they are what the patch must reach. For release 1.4
they were exactly ``u_axi_regs.rdata[8]`` and ``u_axi_regs.rdata[9]``.

Mapping the change onto spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fan-in of each register is read in the start database's netlist, to
the point where the old and the new function part. The change is written
as a few gates of the kinds that the groups hold, and the nearest group
with those kinds is taken. A spare replaces a gate of the old logic
wherever it can, with the same inputs and one term more or less, because
that needs no other gate. The gate that it replaces stays in place with
its inputs moved to the group's tie net, so that every net keeps its
fanout and the dead gate's output is constant.

In release 1.3 the ``ID`` read sets ``rdata[8]`` through the ``a21oi``
``_35928_``, whose ``B1`` is the decode of ``read_index`` 0 (net
``_12143_``), and ``rdata[9]``'s read mux has no such term. The patch
(``flow/patch_1.4.txt``) uses two spares of group 53, which stands
44 to 54 um from those gates.

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
     - Replaces
   * - ``spare_g53_nand2``
     - ``net11324`` (``read_index`` = 4), ``cfg_rx_mask[8]``
     - ``_35931_/B`` (``rdata[8]``'s read mux)
     - ``_35928_`` without the decode, so ``ID`` reads bit 8 as 0
   * - ``spare_g53_a21oi``
     - ``net11326`` (``read_index`` = 4), ``cfg_rx_mask[9]``, ``_12143_``
     - ``_35920_/B`` (``rdata[9]``'s read mux)
     - the ``nand2`` ``_35917_``, with the decode added, so ``ID`` reads bit 9 as 1

The five tie connections of the two spares are cut (two on
``spare_g53_low_0``, three on ``spare_g53_low_2``), and the five inputs of
the two gates replaced go to ``spare_g53_low_2``. The patch file lists
every cut with the net that the pin must be on, so it refuses any database
but the one it was written for.

When the nearest group lacks a kind, or has used it, the next group is
taken. Group 54, the next one with a ``nand2`` and an ``a21oi`` here, is
114 to 142 um away. Each extra 100 um of Metal2 or Metal3 adds 17 to
18 fF and 150 to 250 ohm, which at the slow corner slows a ``nand2_1`` by
about 0.08 ns and an ``a21oi_1`` by about 0.16 ns (the kit's tables at
20 to 40 fF). A register read path such as this one, with 12.6 ns of
slack, never notices that, but a ``clk`` path with 0.5 ns of slack would. Once a group
has given up a kind, the logic around it is further from an unused one:
after release 1.4, 552 logic cells are more than 150 um from an unused
``nand2`` or ``a21oi`` (the farthest at 217.3 um). ``make spares-report``
names those kinds and counts the cells.

Routing without placement
~~~~~~~~~~~~~~~~~~~~~~~~~

``make patch`` (``flow/patch.mk`` and ``flow/patch.tcl``) starts from the
start database's ``6_final.odb`` and never runs placement, legalization,
repair or filler insertion. It opens an incremental global route, makes
the cuts and connections, and removes the wires of each net whose pins
changed. The global route is then closed, which routes only those nets.
The stage writes that database and reports the changed paths from global
routes, and with ``PATCH_STOP=global_route`` it stops there, so that a
patch can be judged before detailed routing. Detailed routing and an
extraction follow, and the stage fails if any cell was added, removed,
moved, resized or given another orientation. It finishes as the flow does,
with ``6_final`` views and the GDS of the variant ``metal14``, and
``flow/patch_wires.py`` reports the wire and vias of every net that
differs from the start.

The detailed router, started on a routed database, also reworks some nets
that the patch did not touch, and writes 63 clock nets back without their
``TAPER`` keyword. The same run on the unchanged release 1.3 database
reworks 54 nets, and the release 1.4 patch 55 besides its own 11. These
nets are counted in ``frozen``'s ``nets_rerouted`` and change the same
metal masks as the patch.

Hold cannot be mended by a delay cell, and an antenna cannot take a diode.
A spare on a path only adds delay, so a patch that replaces a gate of an
existing path keeps that path's hold slack. If a new path is too fast, the
patch must take a slower spare or a longer route, or pass through a spare
buffer. The stage stops on any antenna violation. The router avoids most
of them by its own layer choice, and a net that still breaks the rule must
be taken up to a higher metal near the gate, in a patch of its own.

Clocking a spare flop
~~~~~~~~~~~~~~~~~~~~~

A spare flop's clock pin is tied low. A change that needs a register
connects it to the nearest leaf net of a free-running tree, one that
reaches register clock pins through buffers alone, and never behind a
clock gate. ``make spares-report`` gives, for each group, the nearest such
net of ``clk`` and of ``aclk``, its distance from the flop's clock pin to
the routed wire, its present sinks against the kit's fanout limit of 8,
and the insertion delay of its sinks at both corners.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.3)
     - ``clk``
     - ``aclk``
   * - Largest distance to the nearest leaf net
     - 611.5 um (group 50)
     - 1,222.5 um (group 18)
   * - Median distance
     - 52.9 um
     - 507.2 um
   * - Groups within 50 um, beyond 150 um
     - 29, 14
     - 6, 50
   * - Nearest net already at 8 sinks
     - 20 of 60 groups
     - none
   * - Insertion delay at the tap nets, slow corner (register mean)
     - 1.506 to 1.879 ns (1.550)
     - 1.244 to 1.535 ns (1.506)
   * - The same at the fast corner
     - 0.632 to 0.883 ns (0.661)
     - 0.542 to 0.659 ns (0.646)

A tap adds the flop's clock pin (2.79 fF) and its wire to the leaf. With
the pin alone the leaf buffer slows by at most 3.9 ps at the slow corner,
which every register on that leaf sees as skew against the others and
within the hold margin. With the wire, the leaf's load grows by up to
89 fF on ``clk`` and 188 fF on ``aclk``, and its delay by up to 0.11 and
0.22 ns, which is more than the hold margin of the faster paths. A tap
beyond about 50 um therefore needs a spare ``buf_8`` at the leaf and a
check of hold on every register of that leaf. The ``aclk`` leaves lie
only round the AXI4-Lite registers, so a new ``aclk`` register is best
built from a group there. Where the nearest ``clk`` leaf already has 8
sinks, the next one is at most 278.1 um away. The new register's arrival
is the leaf's insertion delay, so a path to or from it is timed against
the register mean as the report gives it.

Size
----

The first layout (run record *r1: first full-size layout*) gave these counts
at ``TILE_ROWS`` = 8.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells after synthesis
   * - Array (``corr_array``)
     - 1,664
     - 17,104
   * - Lanes (four ``acc_lane``)
     - 496
     - 5,803
   * - Operand select
     - 563
     - 2,518
   * - Sample buffer control
     - 294
     - 755
   * - Scheduler, output, AXI4-Lite, reset synchronizers
     - 601
     - 3,547
   * - Total
     - 3,618
     - 29,727 (28,983 without buffers)

These are hierarchical counts at the slow corner. As placed, with scan flops
and the flow's repair buffers, the block holds 31,776 cells, and 34,220 once
the clock tree and hold repair are in. The array is larger than first
planned (17,100 cells against 11,000), because the kit has no flop with an
enable, so each data-enabled flop carries a multiplexer, and each cell's
13-bit adder maps to about 60 cells.

The customer's estimate is 29,000 cells as placed. ``TILE_ROWS`` is set to 8
or 16, whichever comes nearer 29,000 as placed. 4 rows is excluded, because
32 passes of 272 cycles give 8,704 cycles a block against the limit of
4,700. 16 rows doubles the array and the enable's loads, makes the unload mux
64:1, needs 256 emission reads in each 256-cycle accumulate window, and needs
a larger floorplan. A trial synthesis at 16 rows gave 35,900 cells and 5,770
flops, against 20,500 cells for 8 rows with the same script, which scales to
about 55,000 as placed. 8 rows (31,776 placed) is
much nearer 29,000, so ``TILE_ROWS`` stays at 8, and the planned size is
corrected to the measured one.

RTL freeze
----------

The RTL was frozen at commit ``087af6a``. Later RTL changes need a reason from
a report, a review or a failing test. The one change since then is release
1.4, a metal-only revision that sets the version field of ``ID`` to 2 by
the revision rule of the register map (interface description, Register
map). Its base layers stay those of release 1.3, which the base variant
still builds from release 1.3's RTL (``flow/rtl-1.4.diff`` taken back, and
each file checked against ``flow/rtl-1.3.sha256``).

The outline follows from the measured area. At placement the standard cells
take 475,309 um2 and the macros 788,962 um2. At 54% utilization that asks for
a core of 2.341 mm2. The core is kept at 1,700.16 x 1,379.70 um (2.346 mm2,
53.9% at placement), which holds the lane stack exactly, inside a die of
1,719.36 x 1,402.38 um. The aspect ratio is 1.23 for the core and 1.23 for the
die. The clock tree, hold repair and timing repair raise the final
utilization to about 57%.
