Integration notes
=================

These notes tell you how to place and connect the four ``lagcorr`` instances
in the SoC. The block is a hard macro with its own clock tree, power grid and
timing views. You should need no timing exception of your own to close it.

Views
-----

``make views`` builds the hand-off set from the signed-off database.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/views/lagcorr.gds``
   * - Abstract
     - ``build/views/lagcorr.lef``
   * - Timing, slow corner (1.08 V, 125 C)
     - ``build/views/lagcorr_slow.lib``
   * - Timing, fast corner (1.32 V, -40 C)
     - ``build/views/lagcorr_fast.lib``
   * - Netlist
     - ``build/views/lagcorr.v``
   * - Parasitics
     - ``build/views/lagcorr_slow.spef``, ``build/views/lagcorr_fast.spef``
   * - Constraints
     - ``constraints/lagcorr.sdc``
   * - Insertion delay report
     - ``build/views/insertion_delay.rpt``

Each timing view is written in an OpenROAD session of its own with one corner
loaded, because a session with both corners gives the fast view the slow
clock-to-output and hides hold misses at the top.

Clocks
------

Drive ``clk`` at 115 MHz and ``aclk`` at 57.5 MHz from the same divider, with
rising edges aligned. The two pins may differ by at most 0.35 ns in arrival,
at either corner, in either direction. The block's constraints already carry
that offset on top of the normal uncertainty (0.61 ns setup and 0.40 ns hold
between the clocks), so you add nothing for it.

Both clock pins are at the centre of the south edge. The front end and the
packetizer hang off the same branch of the chip clock tree as the block and
are balanced there. The block's own insertion delay is given for both
corners in the insertion delay report, and it is at most 2.7 ns at the slow
corner. Balance the front end's and the packetizer's registers to it.

Port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``smp_*``
     - West
     - ``clk``
     - 3.5 ns input
   * - ``vis_*``
     - East
     - ``clk``
     - 4.35 ns input and output
   * - ``s_axi_*``, ``irq``
     - North
     - ``aclk``
     - 7.8 ns of 17.392 ns
   * - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``scan_*``, ``test_mode``
     - South
     -
     - 10 ns of 40 ns in scan shift

Drivers are taken as ``sg13g2_buf_4`` and loads as 20 fF at every port.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous and may be asserted at any time.
Each is released through a two-stage synchronizer inside the block.

* The front end's first push after ``rst_n`` rises is taken at the third
  ``clk`` edge after the rise. A push at the first or second edge is lost.
* The bus master's first handshake after ``aresetn`` rises is taken at the
  third ``aclk`` edge.
* A core reset during an emission ends the frame at once, without
  ``vis_last``. The packetizer must discard a frame that a core reset cut
  short. The next frame is whole.
* While ``aresetn`` is asserted, ``CTRL.RUN`` is 0, so the core finishes its
  block and stops.

Sample input
------------

The front end pushes a 64-bit word per sample time, with ``smp_frame`` on the
first word of each 256-word block, and never waits. At 6.0 MS/s one word
arrives every 19.17 cycles, and the block takes 4,608 cycles to process 256
words, so two buffers always suffice. Set ``CTRL.RUN`` before the frame start
of the first block you want: stored blocks are discarded while ``RUN`` is 0.

Power
-----

The block's supply pins are its vertical TopMetal1 straps. Cross them with
the chip's TopMetal2 straps and via them down at every crossing. The static
IR-drop figure of the block is computed with a feed point at each crossing of
a TopMetal1 strap with a TopMetal2 strap at the pitch given in the sign-off
configuration (``[power]`` sources). The drop at chip level adds to the
block's, so the chip's share of the 3% budget is what the block leaves.

Scan
----

Eight chains: chains 0 to 6 on ``clk``, chain 7 on ``aclk``. Shift at 25 MHz
with ``scan_en`` and ``test_mode`` at 1. The chain lengths are in
``build/flow/.../scan_chains.txt`` after a build.
