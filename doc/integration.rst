Integration notes
=================

These notes tell you how to place and connect the four ``lagcorr`` instances
in the SoC. The block is a hard macro with its own clock tree, power grid and
timing views. You should need no timing exception of your own to close it.

Views
-----

``make views`` builds the hand-off set in ``build/views/`` from the routed
database of the flow (``FLOW_VARIANT``, by default ``base``). It takes about
two minutes on four threads and stops at the first view that cannot be
written or fails its check. Run ``make insertion-delay`` on the same database
first, because its report is part of the set.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``lagcorr.gds``
     - The flow's final GDS with the memories merged, top cell ``lagcorr``
   * - Abstract
     - ``lagcorr.lef``
     - Macro ``lagcorr`` of class BLOCK, the size of the die. Signal pins are
       on Metal2 at the north and south edges and on Metal3 at the east and
       west edges. ``VDD`` and ``VSS`` are the TopMetal1 straps. Metal1 to
       Metal5 are obstructed over the whole block.
   * - Netlist
     - ``lagcorr.v``
     - The final netlist without supply pins or physical-only cells. The
       supplies join the chip's in the layout at the TopMetal1 straps, so the
       netlist needs no supply connection.
   * - Timing, slow corner
     - ``lagcorr_slow.lib``
     - Library ``lagcorr_slow`` with cell ``lagcorr``. Cells and memories at
       1.08 V and 125 C, wire capacitance 12% above nominal.
   * - Timing, fast corner
     - ``lagcorr_fast.lib``
     - Library ``lagcorr_fast`` with cell ``lagcorr``. Cells at 1.32 V and
       -40 C, memories at 1.32 V and -55 C, wire capacitance 12% below
       nominal.
   * - Parasitics
     - ``lagcorr_slow.spef``, ``lagcorr_fast.spef``
     - The routed wires of the block as each timing model saw them
   * - Constraints
     - ``lagcorr.sdc``
     - A copy of ``constraints/lagcorr.sdc``. It selects the mode from
       ``SIGNOFF_MODE`` and sources ``/opt/signoff/sdc.tcl`` of the sign-off
       installation for the port budgets.
   * - Insertion delay report
     - ``insertion_delay.rpt``
     - The report of ``make insertion-delay`` at both corners

Each timing model is written in an OpenROAD session of its own with one
corner loaded, because a session with both corners gives the fast model the
slow clock-to-output and hides hold misses at the top. The session extracts
the routed wires with the kit's OpenRCX rules. These rules have one nominal
corner, so the capacitance is scaled up for the slow corner, where setup
binds, and down for the fast corner, where hold binds. The constraints are
then read in functional mode with the clocks propagated. The clock ports get
no driving cell, because ``write_timing_model`` would add that driver's delay
to every arc, and the chip times its own clock driver.

Keep these limits of the timing models in mind:

* They cover functional mode only. ``scan_en`` and ``test_mode`` have no
  arcs, because the constraints hold them at 0, and no model is written for
  scan shift.
* They are nominal at their corner, because ``write_timing_model`` leaves out
  the 5% derates of the constraints. A derate that you set at the chip scales
  the block's clock-to-output and clock tree arcs, but not its setup and hold
  arcs. Those lack the block's own variation, which is worth up to 0.13 ns of
  hold at the slow corner and 0.05 ns at the fast corner (both at
  ``vis_ready``). Keep that much hold margin at the block's inputs.
* They assume a sharp edge at ``clk`` and ``aclk``. Each 100 ps of transition
  at those pins adds about 55 ps of latency inside the block at the slow
  corner and 35 ps at the fast corner.

``make views`` checks each view as it writes it. The GDS must have the single
top cell ``lagcorr``. The LEF is read back into OpenROAD beside the routed
database. Its size must equal the die, every port must have a pin of the
same direction and use, each signal pin must lie on the edge that the plan
gives it, the supply pins must be on TopMetal1 only, and the obstructions
must cover Metal1 to Metal5 and no other layer. Each Liberty file is read
back in OpenSTA and must hold the one cell ``lagcorr`` with a pin for every
port. The insertion delay report must be newer than the database and name it
at both corners. ``make views-fails`` shows the LEF check failing on an
abstract with ``smp_valid`` and ``vis_ready`` swapped, and the Liberty check
failing on a model with a pin that the design lacks. The arcs of the models
are not compared with flat timing of the block, and the GDS is left to the
DRC and LVS of sign-off.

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

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide at a
pitch of 75.6 um for each net: VSS at x = 23.2 um and every 75.6 um after it,
VDD 37.8 um to the right of each VSS strap, over the whole height of the
die. Run the chip's TopMetal2 straps across them, one VDD and one VSS strap
at most every 200 um of height, and via them down at every crossing with a
strap of the same net.

The block's static IR drop is computed with a feed point at each such
crossing, for TopMetal2 rows at y = 100 um and every 200 um after it
(``scripts/power_sources.py``, which writes the sign-off ``[power]``
sources). A denser chip grid only lowers the drop. The drop at chip level
adds to the block's, so the chip may use whatever of the 3% the block
leaves.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``clk``, 479 or 480 flops each, and chain 7 on ``aclk``, 174 flops. Shift at
25 MHz with ``scan_en`` and ``test_mode`` at 1 and both resets released. The
four reset synchronizer flops are not scanned. A build writes the order of
every chain to ``scan_chains.txt`` beside the flow's results.
