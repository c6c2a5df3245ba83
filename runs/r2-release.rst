r2 and release: scan stitched after placement, margins, and the ECO
===================================================================

Run r2 rebuilt the block from synthesis with the settings of ``863ea34``: the
scan chains stitched after the full global placement, with the pins placed,
slew and load repair with 30% margin, a hold margin of 0.10 ns and an extra
0.30 ns of hold uncertainty on the SRAM clock pins in the flow's own mode.
It took 52 minutes on 8 threads. The release database is r2 after one round
of the scripted ECO (``make eco ECO_FROM=base ECO_VARIANT=release``). The ECO
script that made it is the committed one before its last edit, which changed
only the extraction that reports the result after the database is written.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r1 (sign-off)
     - r2 (flow extraction)
     - release (sign-off)
   * - Setup WNS, slow corner
     - -1.644 ns
     - +0.589 ns
     - +0.212 ns
   * - Setup TNS, slow corner
     - -10.43 ns
     - 0
     - 0
   * - Hold WNS, fast corner
     - -0.065 ns
     - +0.054 ns
     - +0.051 ns
   * - Slew and capacitance misses, slow corner
     - 153 and 92
     - 5 and 13
     - 1 and 2
   * - Scan chain wire
     - 138 mm
     - 87 mm
     - 87 mm
   * - Cells
     - 34,220
     - 34,521
     - 34,638

The ECO read the extracted parasitics of r2 and reported:

::

   eco: before, setup WNS ... hold WNS -0.113 ns TNS -0.211 ns (fast)
   eco: after repair_design, fast corner: 1 slew, 0 capacitance, 0 fanout violations
   eco: after hold repair, setup WNS 0.230 ns TNS 0.000 ns (slow), hold WNS 0.081 ns TNS 0.000 ns (fast)
   eco: 285 nets to route again

Sign-off on the release database (``build/signoff/full2``) passed 27 checks,
among them slack in both modes at all three corners, drc, lvs, antenna,
routing, ir (0.18%) and gatesim, and failed three:

::

   FAIL  electrical  slew/func/slow_1p08V_125C: 1 pins over; worst u_lane3.u_sram.u_macro/A_MEN 0.6203 ns (at most 0.5952)
                     capacitance/func/slow_1p08V_125C: 2 pins over; worst u_lane2.read_data[14]$_DFF_P_/Q 353 fF (at most 300)
   FAIL  clocks      slew/func/typ_1p20V_25C: 366.74 ps (at most 150), u_lane1.sum[20]$_DFFE_PP_/CLK; 4 of 3536 pins over
   FAIL  record      runs/signoff.csv has no row for lagcorr

The four clock pins hang directly on ``clknet_6_40_0_clk_regs``, an upper
net of the tree, 250 to 340 um from its ``buf_16``. The two capacitance misses
are lane pin registers whose emission wires the ECO's reroute made longer. A
second ECO round on the sign-off parasitics stopped in ``repair_design``:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_vis_output.vis_data\[16\]$_DFFE_PN0P_/Q' and net 'net4867' at grid
   (1422000, 1033200): found route to 2 pins, expected 3

Not run on this database: the kit's extra DRC rules, which the configuration
leaves out as a release does.

Second ECO database
-------------------

The ECO script then gained two steps: a ``buf_4`` at each SRAM input that is
still over its slew limit after ``repair_design``, and a ``buf_4`` at each
register clock pin with more than 0.12 ns of slew at the slow corner (a pin
left on an upper tree net). ``make eco`` on r2 with it gives ``base_eco``,
the release database. Sign-off (``build/signoff/full3``, with ``--record``)
passed 27 checks, clocks among them (91 ps of clock slew at the typical
corner), with +0.190 ns of setup and +0.058 ns of hold. One pin stays over:

::

   OPEN  electrical  slew/func/slow_1p08V_125C: 1 pins over; worst
         u_lane2.u_sram.u_macro/B_ADDR[4] 0.6517 ns (at most 0.5952)

Its net runs 500 um from a ``buf_8`` to the macro pin and to a ``buf_1``
another 200 um on, with seven antenna diodes on it. The ECO's own extraction
read it under the limit, so the SRAM-pin step did not buffer it. A second ECO
round on ``base_eco`` with the sign-off parasitics stopped where the round on
``release`` had:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_vis_output.vis_data\[16\]$_DFFE_PN0P_/Q' and net 'net4867'

The remaining fix is a buffer at that pin placed by an ECO that skips
``repair_design``. It is not done.
