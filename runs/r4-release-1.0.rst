r4: release 1.0
===============

The release database comes from ``make signoff`` run end to end as one
command in a clean checkout of ``e34b22d`` (``build/`` empty), with the
thread counts pinned: ``make signoff JOBS=10 FLOW_THREADS=8 ECO_THREADS=8
RECORD=1``. Against the closure run (``r3-closure.rst``) it adds the clock
tree's branch buffer for a distant register group (``a1c5128``) and the
10 ps tolerance of the constraints check (``e34b22d``). It gave SIGNOFF PASS.
The script checks passed, and ``make views`` failed in its model check (see
below), which is a listed miss of this release. ``signoff run
signoff/lagcorr.toml --release -j 6 -D flow_variant=base_eco --out
build/signoff/release`` on the same database, in the same checkout, gave
SIGNOFF PASS with the release bars (30 checks passed, 14 minutes).

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lagcorr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - ``make final``, synthesis to GDS on 8 threads
     - 37 min 37 s
   * - ``make eco``, one round on 8 threads, stored routes and GDS
     - 23 min 8 s
   * - Sign-off (``-j 10``), script checks and views
     - 23 min 15 s, to the views' stop

The stages ran beside other jobs on the machine (the kit's extra DRC rules
and the release run), so they took longer than in the closure run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First release (``base_eco`` of ``7be6755``)
     - Closure run (``fcdd624``)
     - Release 1.0 (``e34b22d``)
   * - Verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS, views check failed
     - SIGNOFF PASS, views model check failed
   * - Worst SRAM input slew, slow corner
     - 0.652 ns
     - 0.262 ns
     - 0.254 ns
   * - Clock pins buffered by the ECO
     - 4 (up to 367 ps at typical without them)
     - 1
     - 0
   * - SRAM inputs buffered by the ECO
     - not recorded (4 on the rebuilt ``base``)
     - 0
     - 0
   * - Setup, func, slow corner
     - +0.190 ns
     - +0.113 ns
     - +0.162 ns
   * - Hold, func, fast corner
     - +0.058 ns
     - +0.065 ns
     - +0.009 ns
   * - Clock slew, typical corner
     - 91 ps
     - 52.7 ps
     - 45.1 ps
   * - Cells, final
     - 34,697
     - 34,869
     - 34,883
   * - Utilization, final
     - 57.1%
     - 57.2%
     - 57.2%

Worst slack of the release database per mode and corner, from sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, slow
     - +0.162 ns
     - +0.260 ns
   * - func, typical
     - +1.921 ns
     - +0.148 ns
   * - func, fast
     - +2.722 ns
     - +0.009 ns
   * - shift, slow
     - +16.868 ns
     - +0.260 ns
   * - shift, typical
     - +18.051 ns
     - +0.148 ns
   * - shift, fast
     - +18.711 ns
     - +0.009 ns

Hold at the fast corner is met by 9 ps. The flow's own margin of 0.10 ns
and the ECO's 0.08 ns are set against its own estimates, and sign-off read
less. Integration times the block from its models and loses none of this.

``make insertion-delay`` over every sink, SRAM clock pins included:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Least
     - Mean
     - Most
     - Spread
   * - ``clk``, slow
     - 0.758 ns
     - 1.623 ns
     - 2.048 ns
     - 1.290 ns
   * - ``aclk``, slow
     - 0.962 ns
     - 0.978 ns
     - 1.308 ns
     - 0.346 ns
   * - ``clk``, fast
     - 0.345 ns
     - 0.743 ns
     - 1.076 ns
     - 0.731 ns
   * - ``aclk``, fast
     - 0.438 ns
     - 0.447 ns
     - 0.625 ns
     - 0.187 ns

The spread is over every sink, clock gates and SRAM clock pins included.
Sign-off read 0.586 ns of skew among the registers and
0.460 ns at the port registers (at most 0.5 ns) at the slow corner. The
``aclk`` maximum is the reset synchronizer behind its two new buffers.

The ECO added 66 hold buffers (``dlygate4sd3_1``), 27 wire repeaters and 6
load buffers (``buf_8``), 5 fanout buffers (``buf_1``) and 1 (``buf_2``),
36 antenna diodes, and no clock-pin or SRAM-pin buffer. Its stored-route
step routed one net again (``net4870``).

The views
---------

``make views`` wrote every view and passed the constraints check in both
modes at both corners (largest change at one endpoint 4.7 ps, within 10 ps)
and the model check of the slow corner. The model check of the fast corner
failed:

::

   check_model: vis_*     35 ports, model minus flat: setup -0.0025, hold +0.0025, clock to output +0.0155 ns
   check_model: FAIL, vis_data[25] max slack 7.426 ns in the model, 7.410 ns flat

The fast model gives ``vis_data[25]`` a clock-to-output arc 15.5 ps shorter
than flat timing of the routed block, against a tolerance of 15 ps. The
slack there is 7.4 ns, so no path at the chip depends on it, but the check
is failed and stays so; its cause is not found. ``make views`` stopped
there, so the integration check and ``make views-fails`` were run by hand on
the same views (``make views-check-integration views-fails
FLOW_VARIANT=base_eco``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Endpoints
     - Worst setup
     - Worst hold
   * - slow
     - 880, none unconstrained
     - +0.782 ns (``vis_*`` inputs)
     - +0.425 ns (``s_axi_*`` outputs)
   * - fast
     - 880, none unconstrained
     - +2.862 ns (``vis_*`` inputs)
     - +0.152 ns (``s_axi_*`` outputs)

All 888 pins of the four instances were on their edges and all 180
TopMetal1 straps met the TopMetal2 straps. Every bad view of ``make
views-fails`` failed as required.

Not checked
-----------

The kit's extra DRC rules ran on the closure database with no marker
(``r3-closure.rst``), not on this one, which differs from it by two clock buffers and the ECO's
repairs. Sign-off was not run on a second ECO round of this database.
