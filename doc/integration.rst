Integration notes
=================

These notes tell you how to place and connect the four ``lagcorr`` instances
in the SoC from the hand-off views alone. The block is a hard macro with its
own clock tree, power grid and timing views, and you should need no timing
exception of your own to close it. Every figure below comes from the release
database of version 1.3 (the ``make signoff`` run at ``461055d``, recorded in
``runs/r7-release-1.3.rst``) unless it names another run. Release 1.4 is a
metal-only revision of 1.3, and the next section says what it changes for
you.

Taking release 1.4
------------------

Release 1.4 changes only the version field of ``ID``, which reads
0x4C43_0208 (interface description, Register map). It is built from release
1.3's final database with two spare cells wired in by metal, and every cell
of 1.3, fill included, keeps its place and master. To take 1.4 in place of
1.3 you need the following (views of the ``make signoff`` run r14 at
``1b3bb2e`` against those of ``461055d``, ``runs/r8-release-1.4.rst``).
Release 1.4 was signed off by the run r14s at ``c01f2d4``, whose DEF equals
r14's byte for byte and whose GDS equals r14's but for the dates written into
the file; its views are made from that database by the same commands, and
were not compared file by file with r14's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 against 1.3
   * - Masks
     - Metal1 to Metal5 and Via1 to Via4 differ (``make gds-layers``). Every
       other layer of the block is the same, TopMetal1 and TopVia1
       included, and no cell or device placement changed.
   * - Abstract (``lagcorr.lef``)
     - Identical, so pins, obstructions and supply pins are unchanged
   * - Netlist (``lagcorr.v``)
     - Two spares used (``spare_g53_nand2`` and ``spare_g53_a21oi``) and two
       nets added (``patch_rdata8_rx_mask``, ``patch_rdata9_id``). Replace
       it for your LVS and netlist simulation
   * - Timing models
     - Every value within 2.2 ps at the slow corner and 0.7 ps at the fast
       corner of release 1.3's. Replace them, and time the top again
   * - Constraints (``lagcorr_func.sdc``, ``lagcorr_shift.sdc``)
     - The same budgets. The reference register for the mean arrival is
       another register of the same arrival
   * - Parasitics, insertion delay report
     - Replace them. The register means move by 1 ps or less
   * - GDS
     - Replace it

The two spares stand in group 53, north of the middle of the block, the
purple mark in the layout picture. ``make spares-report`` lists them with
their pins, and ``runs/r8-release-1.4.rst`` gives the wire that the patch
added on each layer.

Views
-----

``make views`` builds the hand-off set in ``build/views/`` from the routed
database of the flow variant ``FLOW_VARIANT``, and then checks it as chip
integration uses it. Run ``make insertion-delay`` on the same database first,
because its report is part of the set. On four threads the whole target took
6 minutes in the release 1.3 run that gives the figures below, and ``make
views-fails`` took another 26 seconds.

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
       west edges. ``VDD`` and ``VSS`` are the TopMetal1 straps.
   * - Netlist
     - ``lagcorr.v``
     - The final netlist without supply pins or physical-only cells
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
     - ``lagcorr_func.sdc``, ``lagcorr_shift.sdc``
     - The block's constraints of each mode, readable by OpenSTA alone
   * - Insertion delay report
     - ``insertion_delay.rpt``
     - The report of ``make insertion-delay`` at both corners

Each timing model is written in an OpenROAD session of its own with one
corner loaded, because with both corners loaded the fast model gets the slow
clock-to-output and hides hold misses at the top. The session extracts the
routed wires with the kit's OpenRCX rules and reads the block's functional
constraints. The driver of every input is then replaced by the transition
that it gives at the port, and the clock pins get a sharp edge, because
``write_timing_model`` would otherwise count the driver's delay into every
setup, hold and clock-to-output arc, and your netlist has drivers of its own.
No typical-corner model is written, because the specification asks for the
slow and fast corners only.

Every data and control port has a buffer of its own placed at its pin, so
each port net is a short stub. The exceptions are ``clk`` and ``aclk``, the
two low bits of ``s_axi_awaddr`` and ``s_axi_araddr``, which the block does
not read, and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, which tie cells
drive. The models' pin capacitances are therefore those of a buffer input or
output and a few micrometres of wire, and a clock-to-output arc does not
depend on a long wire after the block's last cell.

Each constraints file is written by ``flow/write_sdc.tcl``. It reads
``constraints/lagcorr.sdc`` in the mode on the routed database with both
corners loaded, and writes every command with its arguments as evaluated, so
the file needs no environment variable and sources nothing. The port budgets
keep the form of the block's own constraints: the budget of the
specification against ``clk`` or ``aclk``, with a reference register
(``-reference_pin``) that stands for the mean clock arrival at the block's
registers. The reference register is the one nearest the mean at both
corners. For a tool that takes no reference pin, the header gives the mean
arrivals as numbers, counted from the clock ports with the assumed
``sg13g2_buf_4`` driver included (1.742 ns slow and 0.691 ns fast for
``clk``, 1.679 ns and 0.682 ns for ``aclk``).

Placement
---------

Place each instance in R0 or MX. MX turns the AXI4-Lite pins to the south
and the clock, reset and scan pins to the north, so that two instances can
face each other with their AXI4-Lite edges or with their clock edges. The
views were not checked in MY or R180, which put the sample input on the east
edge. A quarter turn is not allowed, because it would run the signal pins
along their edges and the TopMetal1 straps along the chip's TopMetal2 straps.

Keep at least 100 um between the facing edges of two instances, and a halo
of 20 um free of cells around each instance and towards any other macro. The
north edge carries 99 AXI4-Lite pins within 200 um. Two facing north edges
therefore send 198 signals out of the channel between them, which take about
42 um of Metal3 and Metal5 tracks at the 0.42 um pitch, and 100 um leaves
room for them beside both halos.

The abstract obstructs Metal1 to Metal5 over the whole block. TopMetal1
carries the block's supply straps and nothing else, and the abstract leaves
the space between them open. TopMetal2 is yours.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide at a
pitch of 75.6 um for each net: VSS at x = 23.2 um and every 75.6 um after it,
VDD 37.8 um to the right of each VSS strap, over the whole height of the
die. Run a VDD and a VSS TopMetal2 strap across each instance at most every
200 um of height, with the outermost pair within 110 um of the block's north
and south edges, and via each strap down to every TopMetal1 strap of its net.

The block's static IR drop is computed with a feed point at each such
crossing, for TopMetal2 rows at y = 100 um and every 200 um after it, which
leaves the outermost rows 100 um and 102.38 um from the edges
(``scripts/power_sources.py`` writes these points as the sign-off
``[power]`` sources). The block uses 0.10% (1.2 mV, sign-off ``ir``) of the
3% that the specification allows on each rail, so the chip grid may use the
rest. A denser chip grid only lowers the block's share.

Clocks
------

Drive ``clk`` at 115 MHz and ``aclk`` at 57.5 MHz from the same divider, with
rising edges aligned. The two pins may differ by at most 0.35 ns in arrival,
at either corner, in either direction. The block's constraints already carry
that offset on top of the normal uncertainty (0.61 ns setup and 0.40 ns hold
between the clocks), so you add nothing for it.

Both clock pins are at the centre of the south edge. The front end and the
packetizer hang off the same branch of the chip clock tree as the block and
are balanced there. Balance their registers to the block's mean register
arrival, which the insertion delay report gives for each clock and corner in
the column ``register mean``. The block's port budgets count from the mean
clock arrival at its registers, so the block's port timing is valid only
when your registers are clocked at that arrival. The integration check
balances the chip side to the same figure.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Balance to
     - Latest sink
   * - ``clk``, slow
     - 1.550 ns
     - 1.881 ns
   * - ``clk``, fast
     - 0.661 ns
     - 0.884 ns
   * - ``aclk``, slow
     - 1.506 ns
     - 1.536 ns
   * - ``aclk``, fast
     - 0.646 ns
     - 0.659 ns

The figures count from the block's clock pin, without the port driver that
the block's constraints assume (0.124 ns for both ``clk`` and ``aclk``
at the slow corner). The mean covers the clock pins of the
registers alone (3,360 on ``clk`` and 176 on ``aclk``), which are the
registers among which the block's constraints choose the reference register
of every port budget. The clock gates and the SRAM clock pins are left out.
Together they take the clock earlier than the registers and pull the
report's mean over every sink 12 ps early (1.538 ns for ``clk`` at the slow
corner), so do not balance to that mean. The latest sink may be at most
2.7 ns at the slow corner.

The flow balances the ``aclk`` registers to the same target as the ``clk``
registers, so the two register means are 44 ps apart at the slow corner and
15 ps apart at the fast corner. Each clock's port budgets still count from
its own mean.

The report times the wires at the nominal values of the kit's extraction
rules and without derates. The timing models, sign-off's ``clocks`` check
and the header of the constraints files use the wire capacitance of each
corner instead, and the header and sign-off count the port driver in. Their
means therefore differ from the table by the driver and by up to 68 ps
(``clk`` at the slow corner).

Each budget below counts from the register mean of its clock.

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

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``clk``, 479 or 480 flops each, and chain 7 on ``aclk``, 174 flops. Shift at
25 MHz with ``scan_en`` and ``test_mode`` at 1 and both resets released. The
four reset synchronizer flops are not scanned. A build writes the order of
every chain to ``scan_chains.txt`` beside the flow's results.

Spare cells
-----------

The block holds 60 groups of spare cells for changes that touch only the
metal and via layers after the base layers are frozen. Every logic cell lies
within 150 um (Manhattan) of a group's middle. The groups are the green
marks in the layout picture, and ``make spares-report`` lists each group
with its place and cells in ``build/checks/spares/lagcorr_spares.rpt``.
Release 1.4 uses two of them (previous section).

.. list-table::
   :header-rows: 1

   * - Cell in each group
     - Instance
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - ``spare_gNN_flop``
   * - ``sg13g2_buf_8``
     - ``spare_gNN_buffer``
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_xor2_1``
     - ``spare_gNN_nand2``, ``_nor2``, ``_inv``, ``_xor2``
   * - ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``
     - ``spare_gNN_o21ai``, ``_a21oi``
   * - ``sg13g2_tielo`` (three)
     - ``spare_gNN_tie_0`` to ``_2``

Every input of a spare is tied low by its own group, over the nets
``spare_gNN_low_0`` to ``_2``, and no output has a load. The flop's clock and
reset are among the tied inputs, so it is held at 0 and is on no scan chain.
The spares appear in ``lagcorr.v``, in the GDS and in the SPEF, and the
timing models do not see them, because nothing of theirs reaches a port. A
change inside the block is the block's own ECO, made on its routed database
and followed by its sign-off. You need no action for the spares at the
top, and the abstract obstructs them like the rest of the block.

Limits of the timing models
---------------------------

The models agree with flat timing of the routed block (table under Checks)
on setup, hold and clock-to-output, but they leave out four things:

* They have no arcs for scan shift. ``scan_en`` and ``test_mode`` have no
  arcs, because the functional constraints hold them at 0. Time scan shift
  with ``lagcorr_shift.sdc`` on the netlist, or keep the scan ports to the
  specification's 10 ns of 40 ns. Flat timing of the block in shift mode
  leaves 28.16 ns of setup and 0.085 ns of hold at ``scan_in`` and 27.87 ns
  and 0.206 ns at ``scan_out`` (worst of both corners).
* They leave out the block's 5% derate. A derate that you set scales the
  block's clock-to-output arcs, but not its setup and hold arcs.
* Each output has one clock-to-output arc, the latest. ``irq`` can change up
  to 0.819 ns (slow) and 0.348 ns (fast) before that arc, because its latest
  path starts at the ``aresetn`` synchronizer. Some AXI4-Lite handshake
  outputs can change up to 0.861 ns and 0.358 ns early for the same reason,
  but no earlier than the class's earliest output, so the class's hold slack
  is right.
* They assume a sharp edge at ``clk`` and ``aclk``.

The table gives, for each port class, what the models leave out, the slack
of the integration check with the specification's budgets, and the margin
that is left once the omitted part is taken off. Setup is at the slow corner
and hold at the fast corner, where each is smallest. Keep at least the
omitted part of the slack free at these ports when you time with the models.

.. list-table::
   :header-rows: 1

   * - Ports
     - Left out, setup
     - Left out, hold
     - Slack with the models, setup / hold
     - Margin, setup / hold
   * - ``smp_*`` inputs
     - 0.229 ns
     - 0.077 ns
     - 3.574 / 0.276 ns
     - 3.345 / 0.199 ns
   * - ``vis_ready``
     - 0.294 ns
     - 0.089 ns
     - 1.302 / 0.466 ns
     - 1.008 / 0.377 ns
   * - ``vis_*`` outputs
     - 0.105 ns
     - 0.024 ns
     - 1.796 / 0.352 ns
     - 1.691 / 0.328 ns
   * - ``s_axi_*`` inputs
     - 0.263 ns
     - 0.075 ns
     - 7.068 / 0.195 ns
     - 6.805 / 0.120 ns
   * - ``s_axi_*`` outputs
     - 0.090 ns
     - 0.012 ns
     - 7.390 / 0.127 ns
     - 7.300 / 0.115 ns
   * - ``irq``
     - 0.080 ns
     - 0.014 ns and 0.348 ns of early change
     - 7.584 / 0.489 ns
     - 7.504 / 0.127 ns

The derate columns are the change in the worst slack of each class when
``scripts/check_sdc.tcl`` takes the derates off ``lagcorr_func.sdc``. At the
slow corner the hold margin is larger in every class (0.115 ns is the
smallest above, 0.340 ns the smallest there).

Checks of the views
-------------------

``make views`` checks each view as it writes it, and then the views together.
Every check is seen to fail on a bad view in ``make views-fails``.

.. list-table::
   :header-rows: 1

   * - Check
     - What must hold
     - Bad view that fails it
   * - GDS
     - One top cell, ``lagcorr``
     -
   * - Abstract
     - The size of the die; a pin of the same direction and use for every
       port; each signal pin on its edge; supply pins on TopMetal1 only;
       obstructions on Metal1 to Metal5 only
     - ``smp_valid`` and ``vis_ready`` swapped
   * - Liberty read-back
     - The one cell ``lagcorr`` with a pin for every port
     - A pin that the design lacks
   * - Constraints (``scripts/check_sdc.tcl``)
     - On the final netlist with the view's parasitics, in each mode at each
       corner: the same endpoints with a setup check and with a hold check
       as under ``constraints/lagcorr.sdc``, and the slack of every endpoint,
       the worst included, within 10 ps
     - ``lagcorr_func.sdc`` without the sample input's budget
       (``tests/cases/views_no_sample_budget.sed``)
   * - Models (``scripts/check_model.tcl``)
     - Setup and hold at every input and clock-to-output at every output of
       the four classes within 15 ps of flat timing, with the same drivers,
       loads and clocks and no derates
     - The fast model against slow flat timing
   * - Integration (``scripts/check_integration.tcl``)
     - Four instances, R0, MX, R0 and MX, 100 um apart in one column, from
       the kit's technology LEF and the block's LEF and model at one corner:
       every pin on its edge with its halo clear, every TopMetal1 strap met
       by its net's TopMetal2 straps as above, and the ports timed against
       the specification's budgets with no exception, no unconstrained
       endpoint and no negative slack
     - A model with ``vis_valid`` 3 ns late
       (``tests/cases/views_late_output.py``), and the swapped abstract

The constraints check reads the standalone file in a session of its own,
with nothing else, and the block's constraints in another. Their slack
differs only on port paths, by at most 0.6 ps, because the block's
constraints pick the reference register at the one corner loaded.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Endpoints with setup / hold
     - Worst setup, block / standalone
     - Worst hold
     - Largest change
   * - ``func``, slow
     - 7,870 / 7,864
     - 0.521 / 0.521 ns
     - 0.226 ns
     - 0.6 ps
   * - ``func``, fast
     - 7,870 / 7,864
     - 2.843 / 2.843 ns
     - 0.085 ns
     - 0.4 ps
   * - ``shift``, slow
     - 7,868 / 7,699
     - 16.166 / 16.166 ns
     - 0.226 ns
     - 0.6 ps
   * - ``shift``, fast
     - 7,868 / 7,699
     - 18.469 / 18.469 ns
     - 0.085 ns
     - 0.4 ps

The model check times each port of the four classes alone, in a wrapper
around the model and in the routed block, and gives the largest difference
of any port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow / fast
     - Hold, slow / fast
     - Clock to output, slow / fast
   * - ``smp_*``
     - 0.8 / 0.4 ps
     - 0.8 / 0.5 ps
     -
   * - ``vis_*``
     - 0.6 / 0.3 ps
     - 0.3 / 0.2 ps
     - 0.6 / 0.8 ps
   * - ``s_axi_*``
     - 0.3 / 0.2 ps
     - 0.3 / 0.2 ps
     - 1.0 / 1.0 ps
   * - ``irq``
     -
     -
     - 0.5 / 0.4 ps

The integration check balances the chip's registers to the register mean
of the report (under Clocks) and applies the 5% derate at the chip. It fails
on a report without that column. On the release 1.3 views it found all 888
pins on their edges, all 180 TopMetal1 straps met, and no unconstrained
endpoint among 880. The worst slack was 1.302 ns of setup (``vis_ready``)
and 0.425 ns of hold (``s_axi_*`` outputs) at the slow corner, and 2.938 ns
of setup (``vis_ready``) and 0.127 ns of hold (``s_axi_*`` outputs) at the
fast corner.

The tables of this section and of the models' limits come from ``make
views`` inside the ``make signoff`` run of release 1.3 (``461055d``,
``runs/r7-release-1.3.rst``), on the flow variant ``base_eco``. Every check
of the views passed there, and every bad view of ``make views-fails``
failed. Release 1.0 had long port nets, and its fast model was 15.5 ps off
flat timing at ``vis_data[25]``. Each port now has its buffer at the pin,
and the largest difference of any arc is 1.0 ps.
