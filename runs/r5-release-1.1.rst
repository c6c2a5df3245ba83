r5: release 1.1
===============

Release 1.0 passed sign-off, but its views failed one of the project's own
checks: the fast model's clock-to-output arc of ``vis_data[25]`` was 15.5 ps
off flat timing, against a tolerance of 15 ps. Release 1.1 removes the
cause, and a second cause that the first fix uncovered, and is the first
``make signoff`` run in which sign-off and every own check passed.

Long port nets
--------------

``vis_data[25]`` was driven by a ``buf_8`` that the ECO had put 460 um from
the east edge, with 0.279 pF of wire on the port net at the fast corner.
``write_timing_model`` lumps that wire into the output pin's capacitance,
and a lumped load cannot give the delay of a distributed RC wire, so the
model's arc came out 15.5 ps early. The ECO's buffer only split the net.
The flow's ``buffer_ports`` adds one buffer to each port, and global
placement leaves it wherever its two nets balance. In release 1.0 it sat up
to 470 um from its pin (25 ports over 300 um, 9 over 400 um).

``flow/post_global_place.tcl`` now moves every port buffer to its pin,
before resizing, so that the long net lies inside the block and is repaired
with the others. At placement every port net is then under 100 um, and the
model check agrees with flat timing to within 1.0 ps on every arc.

Metal5 read at 0.4 of its load
------------------------------

The first ``make signoff`` with that fix (``25a2182``) failed sign-off on
one pin:

::

   FAIL  electrical   13 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_vis_output.vis_data[16]$_DFFE_PN0P_/Q 387.3 fF (at most 300)
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_vis_output.vis_data[16]$_DFFE_PN0P_/Q 307 fF (at most 300)

The register now drove its port buffer itself, 630 um away, over a route of
1,458 um (1,083 um on Metal5, around the lanes' SRAMs). Neither the flow's
repair at global route nor the ECO saw a violation, because both estimate
wires from the platform's layer values, which give Metal5 0.086 fF/um. A
fit of 676 routed nets over 300 um against their extracted capacitance gave
0.207 fF/um on Metal5, and 0.11, 0.18 and 0.13 fF/um on Metal2 to Metal4,
where the platform's 0.17, 0.18 and 0.17 are close or above. Estimates
therefore read a Metal5-heavy net at 0.35 of its extracted load.

``flow/set_rc.tcl`` sources the platform's values and sets Metal5 to
0.207 fF/um. The flow reads it through ``LAYER_PARASITICS_FILE``, and the
ECO, the placed check and the timing reports source it as well. Placement
and the tree estimate from the wire values, which are unchanged, so the
runs are the same up to global routing. A restart of the ``25a2182``
database from the tree with the new values (6 threads) gave sign-off's
``electrical``, ``slack`` and ``clocks`` checks a pass before the full run
started.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``e34b22d``)
     - Port buffers (``25a2182``)
     - Release 1.1 (``9eb194c``)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS
   * - Own checks
     - views model check failed
     - all passed
     - all passed
   * - Largest model arc off flat timing
     - 15.5 ps
     - 0.8 ps
     - 1.0 ps
   * - Slew, capacitance and fanout misses at the ECO's start (slow)
     - not recorded
     - 16, 25, 1
     - 0, 0, 1
   * - Worst setup, func, slow
     - +0.162 ns
     - +0.201 ns
     - +0.234 ns
   * - Worst hold, func, fast
     - +0.009 ns
     - +0.083 ns
     - +0.075 ns
   * - Cells, final
     - 34,883
     - 34,852
     - 34,811
   * - Wire length, Metal5 share
     - 1.858 m, 11.7%
     - not recorded
     - 1.860 m, 12.4%

The fanout miss that the ECO's own count keeps is a net with an antenna
diode among its loads. Sign-off counts diodes as capacitance and not as
fanout, and passed it.

The run
-------

``make signoff JOBS=10 FLOW_THREADS=8 ECO_THREADS=8 RECORD=1`` in a clean
checkout of ``9eb194c`` (``build/`` empty) gave SIGNOFF PASS. Its bench
includes the cases of ``c4c0991`` (frame starts on both sides of the edge
that frees a buffer, and a window write cut by ``aresetn`` read back), and
every own check passed: scan shift, four-state, insertion delay, floorplan and placed
checks, reset domains, and ``make views`` with ``make views-fails``.

::

   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        39 of 39 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 183 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lagcorr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_model: PASS, every setup, hold and clock-to-output arc of lagcorr_fast.lib within 0.015 ns of flat timing
   views: every check passed
   views-fails: every bad view failed as expected

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - ``make final``, synthesis to GDS on 8 threads
     - 44 min 23 s
   * - ``make eco``, one round on 8 threads, stored routes and GDS
     - 13 min 33 s
   * - Sign-off (``-j 10``), script checks and views
     - 23 min 36 s
   * - ``make signoff``
     - 81 min 32 s

The flow ran beside the restart above, so it took longer than the 38 min of
the ``25a2182`` run.

Worst slack per mode and corner, from sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, slow
     - +0.234 ns
     - +0.197 ns
   * - func, typical
     - +1.904 ns
     - +0.126 ns
   * - func, fast
     - +2.718 ns
     - +0.075 ns
   * - shift, slow
     - +16.858 ns
     - +0.198 ns
   * - shift, typical
     - +18.048 ns
     - +0.126 ns
   * - shift, fast
     - +18.709 ns
     - +0.075 ns

``make insertion-delay`` over every sink, SRAM clock pins included:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Least
     - Mean
     - Most
     - Spread
   * - ``clk``, slow
     - 0.759 ns
     - 1.617 ns
     - 1.953 ns
     - 1.194 ns
   * - ``aclk``, slow
     - 0.959 ns
     - 0.974 ns
     - 1.303 ns
     - 0.343 ns
   * - ``clk``, fast
     - 0.345 ns
     - 0.736 ns
     - 1.014 ns
     - 0.669 ns
   * - ``aclk``, fast
     - 0.436 ns
     - 0.445 ns
     - 0.623 ns
     - 0.187 ns

Sign-off read 0.487 ns of skew among the registers and 0.358 ns at the port
registers (at most 0.5 ns) at the slow corner, and 41.4 ps of clock slew at
the typical corner. Utilization is 54.1% placed (32,064 cells) and 57.2%
final (34,811 cells). Static IR drop is 0.17% (2.0 mV), power 59.4 mW on the
workload. The worst SRAM input slew is 0.255 ns at the slow corner, against
0.595 ns.

The ECO added 59 hold buffers (``dlygate4sd3_1``), 11 wire repeaters and 2
load buffers (``buf_8``), 1 fanout and 1 load buffer (``buf_1``), 17
antenna diodes, and no clock-pin or SRAM-pin buffer. No stored route missed
a pin. The integration check of the views found no unconstrained endpoint
among 880, with a worst slack of +0.727 ns setup and +0.449 ns hold at the
slow corner and +2.846 ns and +0.156 ns at the fast corner.

Worst paths
-----------

The worst setup path (functional mode, slow corner) runs from the
``aclk`` register ``u_axi_regs.run`` to the address of the sample buffer's
SRAM ``u_sample_buffer.u_buf0``, with 0.234 ns of slack. Its launch clock
arrives at 1.197 ns and the capture clock at 10.521 ns (one ``clk``
period on), and the 0.61 ns of uncertainty between the clocks and the
macro's 0.568 ns setup come off the required time. Of the 9.049 ns of data
path, 5.537 ns lie in eight hold buffers (``dlygate4sd3_1``, up to 0.811 ns
each), 1.45 ns in five repeaters and 0.365 ns in the register. The hold
buffers are there because, at the fast corner, the ``aclk`` registers were
clocked about 0.3 ns before the ``clk`` registers, and the SRAM input carries
the flow's 0.30 ns hold margin.

::

   Startpoint: u_axi_regs.run$_SDFFE_PN0P_ (clocked by aclk)
   Endpoint: u_sample_buffer.u_buf0.u_macro (clocked by clk)
     1.197  launch clock at the register, 9 stages
    10.246  data arrival (8 x dlygate4sd3_1: 5.537 ns)
     9.911  after 0.610 ns of inter-clock uncertainty
    10.480  data required time (0.568 ns library setup)
     0.234  slack (MET)

The worst hold path (functional mode, fast corner) is a scan connection
inside lane 1, from ``u_lane1.read_data[18]`` to the scan input of
``u_lane1.sum[20]``, with 0.075 ns of slack. Both clocks arrive through 14
stages, at 0.901 ns and 1.101 ns, and the data path is the register's
clock-to-output alone (0.162 ns). The 0.2 ns of skew between the two leaves
is what the path spends.

::

   Startpoint: u_lane1.read_data[18]$_DFF_P_
   Endpoint: u_lane1.sum[20]$_DFFE_PP_ (SCD)
     0.901  launch clock, 14 stages
     1.064  data arrival (clock to Q 0.162 ns)
     1.101  capture clock, 14 stages
     0.990  data required time (0.050 uncertainty, -0.062 pessimism, -0.099 library hold)
     0.075  slack (MET)

Release checks
--------------

``signoff run signoff/lagcorr.toml --release -j 6 -D flow_variant=base_eco
--out build/signoff/release`` on the same database, in the same checkout,
gave SIGNOFF PASS with the release bars (30 checks passed, 15 minutes).

::

   PASS  drc          3 of 3 items passed, 761 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 858 s
   SIGNOFF PASS lagcorr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make drc-full`` ran the kit's extra DRC rules once on the same database,
with their own ``--out`` (``build/signoff/drc_full``, ``-j 4``), beside the
release run. All six parts and the standard deck finished with no marker:

::

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 5729 s

The 862 rule categories of the result databases hold no item. The run took
95 minutes.

A second ECO round
------------------

Later ECO rounds estimate the nets that they repair from placement, because
a second round on the release 1.0 work stopped in ``repair_design`` on
RSZ-0074 with global-route estimates (``r3-closure.rst``). On this database
a second round with global-route estimates forced (``make eco
ECO_FROM=base_eco ECO_VARIANT=base_eco2 ECO_ESTIMATE=global_routing
ECO_THREADS=6``) ran to a routed database and GDS without that error. It
added 2 hold buffers, 1 wire repeater and 1 fanout buffer, and read +0.234 ns
of setup and +0.081 ns of hold in its own extraction, with no slew,
capacitance or fanout miss. The cause of the earlier stop is still not
known, so later rounds keep the placement estimates. Sign-off was not run
on this round.
