r6: release 1.2, power in the clock tree
========================================

Release 1.1 spent 22.6 mW of its 59.4 mW in the clock network (sign-off
``power`` on the workload, typical corner), and four instances go into the
SoC. Release 1.2 rebuilds the clock tree for power, with the RTL, the ports,
the outline and the sign-off configuration unchanged. Its targets are a
workload power of at most 47 mW and a clock network of at most 10 mW, with
everything else held as in release 1.1.

The tree of release 1.1
-----------------------

The figures of this section come from ``make tree-report`` (``flow/tree_report.tcl``)
on the release 1.1 database after the tree (``4_cts.odb`` of ``9eb194c``,
wires estimated from placement with the flow's layer values), and from tree
run t0, which repeats the tree stage of release 1.1 on its placement and
keeps the tree before timing repair. The same estimate reads 22.54 mW for the
clock network and 58.95 mW in all where sign-off read 22.63 mW and
59.44 mW, so the tree runs below are judged by it.

Given no buffer list, the tree builder characterised one buffer, the kit's
strongest, and used it for every role:

::

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization used 1 buffer(s) types.

With a repeater every 100 um, a register of ``clk`` sat 14 buffers below the
port. The clock network held 986 ``buf_16``:

.. list-table::
   :header-rows: 1

   * - Role
     - Cells
     - Power at typ (mW)
   * - Register tree of ``clk``, root, branches and repeaters
     - 157 ``buf_16``
     - 4.74
   * - Leaves of the sink clusters (at most 8 registers within 60 um)
     - 280 ``buf_16``
     - 6.45
   * - Sub-trees below the 64 array gates (5 each) and 2 sample buffer gates
     - 394 ``buf_16``
     - 7.92
   * - Tree of ``aclk``
     - 67 ``buf_16``
     - 0.81
   * - Delay buffers of the builder's latency balancing, on the macro tree
       (SRAM clock pins and clock gates)
     - 53 ``buf_16``
     - 1.19
   * - Dummy loads that even out leaf loads (330 in all)
     - 22 ``buf_16``, 31 ``buf_8`` and 277 small cells
     - 0.72
   * - Leaf buffers of ``post_cts`` for registers on upper nets
     - 13 ``buf_16``
     - 0.23
   * - Clock gates
     - 66 ``slgcp_1``
     - 0.43

The delay buffers balance the macro tree, which holds the 10 SRAM clock pins
and the 66 clock gates, against the register tree, taking the gates' own
sub-trees as their insertion delay. The dummy loads (5 on the macro tree,
181 on the register tree, 16 on ``aclk`` and 2 on each gated net) even out
the loads of the leaves of each H-tree.

Insertion delay by sink group, from the clock port without derates:

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Slow, min / mean / max (ns)
     - Fast, min / mean / max (ns)
   * - SRAM clock pins
     - 10
     - 1.851 / 1.910 / 2.027
     - 0.923 / 0.949 / 0.990
   * - Clock gates
     - 66
     - 1.067 / 1.433 / 1.611
     - 0.564 / 0.727 / 0.788
   * - Array registers
     - 1,664
     - 1.831 / 1.944 / 2.107
     - 0.896 / 0.951 / 1.008
   * - Sample buffer registers
     - 128
     - 1.877 / 1.898 / 1.917
     - 0.936 / 0.946 / 0.954
   * - Other ``clk`` registers
     - 1,568
     - 1.847 / 1.906 / 2.148
     - 0.923 / 0.973 / 1.180
   * - ``aclk`` registers
     - 176
     - 1.241 / 1.263 / 1.823
     - 0.628 / 0.646 / 1.022

The hold misses after the tree (tree run t0, 809 endpoints under the flow's
0.10 ns margin at the fast corner, flow constraints) fall into three kinds:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - Mean need (ns)
     - Mean skew (ns)
     - Cause
   * - ``aclk`` to ``clk`` registers and SRAM inputs
     - 360
     - 0.35
     - +0.32
     - the ``aclk`` tree ends 0.32 ns before ``clk``'s, on top of the
       0.40 ns of uncertainty between the clocks
   * - ``clk`` registers to SRAM inputs
     - 229
     - 0.41
     - -0.04
     - the macros' 0.34 ns hold time, and 0.25 ns of the flow's SRAM margin
   * - Other paths inside ``clk``, and ports
     - 220
     - 0.01 to 0.11
     - up to +0.08
     - skew between leaves, and input ports

Skew between the groups thus caused 360 of the misses and the SRAM margin
most of the need of 229 more. The flow's repair inserted 1,157 hold buffers
after the tree, 92 more came at global routing and 59 in the ECO.

Tree runs
---------

Runs t0 to t15 used the post-tree script of ``b0c82f0``, t16 that of
``70dce80`` without its distant-branch step, and t17 and t22 the commits
named. Each tree run restarts the tree stage (``make do-4_1_cts`` with the
builder's arguments given on the command line, 4 threads) from the placement
of release 1.1 and reports with ``make tree-report`` on the tree before
timing repair. Power is at the typical corner with the workload's activity
from the release 1.1 sign-off, insertion at the slow corner without
derates, hold at the fast corner in the flow's constraints. The hold buffers
are the cells that the flow's repair at the tree then inserted, counted in
its database, since the repair's own message counts fewer (331 in t22,
where the database holds 1,005).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Clock buffers
     - Clock / all (mW)
     - Registers, slow (mean / max, ns)
     - Array spread (ns)
     - ``aclk`` mean (ns)
     - Hold misses / buffers
   * - t0
     - release 1.1: ``buf_16`` every 100 um
     - 986 ``buf_16``, 31 ``buf_8``, 4 small
     - 22.54 / 58.95
     - 1.906 / 2.148
     - 0.276
     - 1.263
     - 809 / 1,157
   * - t2
     - ``buf_2``, ``buf_4``, ``buf_8`` listed, root ``buf_8``, leaves ``buf_4``, 200 um
     - 626 ``buf_8``, 293 ``buf_4``
     - 12.05 / 48.17
     - 1.726 / 1.982
     - 0.385
     - 1.032
     - 745 / 1,105
   * - t4
     - ``buf_4`` listed, root ``buf_8``, 200 um
     - 487 ``buf_8``, 407 ``buf_4``
     - 11.39 / 47.50
     - 2.081 / 2.334
     - 0.375
     - 1.233
     - 792 / 1,191
   * - t6
     - as t4, 300 um
     - 497 ``buf_8``, 361 ``buf_4``
     - 11.22 / 47.33
     - 1.831 / 2.085
     - 0.384
     - 1.165
     - 815 / 1,159
   * - t7
     - as t6, root ``buf_4``
     - 868 ``buf_4``
     - 8.90 / 44.95
     - 2.003 / 2.278
     - 0.701
     - 1.257
     - 931 / 1,287
   * - t8
     - as t7, leaves ``buf_2``
     - 565 ``buf_4``, 314 ``buf_2``
     - 8.28 / 44.26
     - 2.200 / 2.435
     - 0.692
     - 1.258
     - 880 / 1,302
   * - t15
     - as t7, builder's latency balancing off (``-no_insertion_delay``)
     - 844 ``buf_4``
     - 8.66 / 44.72
     - 1.868 / 2.200
     - 0.329
     - 2.126
     - 858 / 1,201
   * - t16
     - t7 and ``aclk`` delayed to ``clk``'s register mean
     - 874 ``buf_4``
     - 8.93 / 44.98
     - 2.003 / 2.278
     - 0.701
     - 2.126
     - 885 / 1,206
   * - t17 (``70dce80``)
     - t16 and the distant branch fed from the level nearest the mean
     - 874 ``buf_4``, 1 ``buf_16``
     - 8.92 / 44.98
     - 2.003 / 2.278
     - 0.701
     - 2.135
     - 881 / 1,213
   * - t22 (``1356472``)
     - t17 and every group balanced to the registers behind the gates
     - 937 ``buf_4``, 1 ``buf_16``
     - 9.24 / 45.29
     - 2.251 / 2.526
     - 0.189
     - 2.296
     - 742 / 1,005

What the runs decided:

- The ``buf_16`` tree is the power. Listing smaller buffers was not enough
  while the root buffer stayed ``buf_8`` (t2 to t6), because the builder
  uses the root buffer for the sub-trees of the gated nets as well (320 of
  the ``buf_8`` in t6). With ``buf_4`` everywhere (t7) the clock network
  fell from 22.5 to 8.9 mW. A 300 um repeater distance took 36 buffers off
  against 200 um (t4, t6).
- ``buf_2`` leaves (t8) save 0.6 mW more, but they raise the latency by
  0.2 ns, and the slow-corner slew at the register clock pins from at most
  0.14 to 0.16 ns, and at the SRAM clock pins from 0.18 to 0.30 ns, so the
  leaves stay ``buf_4``.
- The tree builder cannot be told to balance two clocks. Delaying ``aclk``'s
  tree to ``clk``'s mean (t16) removed the 0.32 ns of skew from the 360
  misses between the clocks, but the hold buffers stayed near 1,200,
  because the SRAM inputs take most of them (below). The
  reset synchronizer of ``aclk`` then ended 2.764 ns at the slow corner, on
  a long branch hung from a leaf net, over the limit of 2.7 ns; fed from the
  level nearest the mean (t17) it ends at 2.189 ns.
- With ``buf_4``, the builder's latency balancing spreads the clock gates'
  pins over 0.9 ns and the array registers over 0.7 ns, although the
  gates' sub-trees are 0.52 to 0.57 ns each. Without it (t15) the gates are
  close, but the registers behind them end 0.45 to 0.85 ns after the others,
  and the builder then builds one tree for all ``clk`` sinks, so no root
  remains at which to delay the ungated registers alone (t20 stopped
  there). Finishing the
  balance after the builder (t22) brings the array registers within
  0.19 ns, for 63 more ``buf_4`` (0.32 mW).
- The options ``-balance_levels`` (t10) and ``-delay_buffer_derate`` 0 and
  0.5 (t18, t19) gave exactly the tree of t7 and t17. Macro clusters of 8
  within 200 um (t11) and of 2 within 100 um (t14) spread the gates wider,
  and clusters of 1 stopped the builder with a crash.

Two make signoff runs, and the tree from global routes
--------------------------------------------------------

The trees of t17 (``70dce80``) and t22 (``1356472``) each went through a
whole ``make signoff`` in a clean checkout. Both met the power targets and
both failed sign-off on the same two items:

::

   70dce80:  power_mw 45.76, clock_power_mw 9.03, setup +0.349 ns, hold +0.031 ns
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_sample_buffer.pin_clk1/X 16 (at most 8)
     fail port_skew/func/slow_1p08V_125C/clk: 0.89218 ns (at most 0.5), u_vis_output.vis_data[16]$_DFFE_PN0P_/CLK at 2.908, mean 2.016; 16 of 122 port registers over
   1356472:  power_mw 46.06, setup +0.392 ns, hold +0.078 ns
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_sample_buffer.pin_clk1/X 16 (at most 8)
     fail port_skew/func/slow_1p08V_125C/clk: 0.98126 ns (at most 0.5), u_vis_output.vis_data[16]$_DFFE_PN0P_/CLK at 3.178, mean 2.197; 23 of 122 port registers over

The insertion delay check of ``1356472`` also failed: 2.882 ns at the slow
corner against 2.7 ns.

The late registers sat east, above the SRAM of lane 1. Their leaves were
fed by ``clkbuf_6_46__f_clk_regs`` at (1462, 710) um, in the 40 um channel
between the SRAMs of lanes 2 and 1, and its four leaves stood 260 to 350 um
away beyond lane 1's SRAM. Its net carried 0.305 pF in the sign-off
extraction of ``70dce80`` (slew 0.487 ns on a ``buf_4`` at the slow corner),
and the placement estimate had read 0.083 pF. The fanout of 16 is the root of
a sample buffer gate's tree, which at a 300 um repeater distance drives its
16 leaves directly.

From then on the tree runs also report from a global route of the tree
(``make tree-report``, 28 s a corner). That estimate runs high: on release
1.1's tree it read 23.95 mW for the clock network (sign-off 22.63), on
``70dce80``'s 10.17 mW (sign-off 9.03). The spread of the registers it
gives follows sign-off's port skew: 0.52 ns from the mean to the latest on
release 1.1 (port skew 0.358 ns), 0.91 ns on ``70dce80`` (0.892 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Registers at global route, slow (mean / max, ns)
     - Latest less mean (ns)
     - Largest fanout
     - Clock / all at global route (mW)
     - Hold buffers
   * - t0
     - release 1.1
     - 2.069 / 2.590
     - 0.52
     - 8
     - 23.95 / 61.56
     - 1,157
   * - t17
     - ``70dce80``
     - 2.323 / 3.234
     - 0.91
     - 16
     - 10.17 / 47.39
     - 1,213
   * - t22
     - ``1356472``
     - 2.584 / 3.511
     - 0.93
     - 16
     - 10.51 / 47.73
     - 1,005
   * - t24
     - t22 at 200 um
     - 2.599 / 3.638
     - 1.04
     - 8
     - 10.59 / 47.80
     - 1,104
   * - t26
     - t24 and ``buf_8`` on branches with a load over 250 um away
     - 2.522 / 3.000
     - 0.48
     - 8
     - 10.70 / 47.92
     - 1,035
   * - t30
     - t29 at 250 um
     - 2.278 / 2.824
     - 0.55
     - 8
     - 10.37 / 47.60
     - 976
   * - t29 (``faacb06``)
     - t22, ``buf_8`` on branches with a load over 250 um away, nets over 8
       loads split
     - 2.072 / 2.470
     - 0.40
     - 8
     - 10.54 / 47.76
     - 928

A ``buf_8`` on the 51 buffers whose branch reaches over 250 um brought the
latest registers from 0.93 to 0.40 ns after the mean, for 0.03 mW in the
placement estimate (9.27 against 9.24 mW). Buffers of their own near the far
loads instead (t27, t28) made the tree deeper, the latest registers 2 ns
late, and were dropped. ``-branching_point_buffers_distance 100`` (t23)
raised the latency to 3.1 ns at the slow corner. A shorter repeater
distance did not remove the long branches (t24, t30), so the distance stays
at 300 um, and the one net over 8 loads is split after the builder.

Hold buffers
------------

``make tree-report`` follows each hold buffer to the first endpoint that it
reaches. After the tree (the repair at the tree stage) and in the released
database (with those of global routing and the ECO):

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - 1.1, tree (t0)
     - 1.2, tree
     - 1.1, release
     - 1.2, release
   * - SRAM inputs
     - 719
     - 552
     - 788
     - 638
   * - Other ``clk`` registers
     - 305
     - 228
     - 343
     - 312
   * - Array registers
     - 73
     - 34
     - 101
     - 53
   * - Sample buffer registers
     - 9
     - 2
     - 20
     - 2
   * - ``aclk`` registers
     - 51
     - 112
     - 56
     - 123
   * - In all
     - 1,157
     - 928
     - 1,308
     - 1,128

Balancing removed the skew between the clocks and within the array, but the
hold buffers fell by only 14%, because the SRAM inputs take over half of
them. The macros' hold time at the fast corner (0.34 ns) and the flow's SRAM
margin make that need, and the tree does not change it. Paths from ``clk``
into ``aclk`` now carry the 0.40 ns of hold uncertainty between the clocks
without the 0.32 ns that the early ``aclk`` tree used to give them, so the
``aclk`` registers take more. The hold buffers draw 0.27 mW in release 1.1,
so their number matters for area and routing more than for power.

The SRAM margin stays at 0.30 ns. In release 1.1 the hold slack of the 486
timed SRAM inputs fell between the repaired tree (estimated wires, fast
corner) and sign-off by 0.10 ns at the median, 0.28 ns at the 90th
percentile and 0.47 ns at most, counted with the same uncertainty, and the
lowest ended at +0.081 ns. A margin of 0.05 ns would send about half of them
to the ECO with a miss.

The run
-------

``make signoff JOBS=10 FLOW_THREADS=8 ECO_THREADS=8 RECORD=1`` in a clean
checkout of ``faacb06`` (``build/`` empty) gave SIGNOFF PASS, and every own
check passed: scan shift, four-state, insertion delay, floorplan and placed
checks, reset domains, and ``make views`` with ``make views-fails``.

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   SIGNOFF PASS lagcorr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_model: PASS, every setup, hold and clock-to-output arc of lagcorr_fast.lib within 0.015 ns of flat timing
   views: every check passed
   views-fails: every bad view failed as expected

The run took 79 min 12 s on this machine (15 cores of an AMD EPYC, 47 GiB),
with nothing else running beside it but two short tree reports: the flow
45 min 11 s, the ECO 11 min 51 s, and sign-off with the own checks
22 min 10 s. Release 1.1's run took 81 min 32 s here (44:23, 13:33 and
23:36) beside a restart test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``9eb194c``)
     - Release 1.2 (``faacb06``)
     - Target of release 1.2
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Workload power (``power_mw``)
     - 59.44 mW
     - 46.06 mW
     - at most 47 mW
   * - Clock network (``clock_power_mw``)
     - 22.63 mW
     - 9.42 mW
     - at most 10 mW
   * - Registers, macros, other logic
     - 18.10, 11.27, 7.45 mW
     - 17.95, 11.27, 7.42 mW
     -
   * - Clock buffers in the release
     - 986 ``buf_16``, 31 ``buf_8``, 3 ``buf_1``, 1 ``buf_2``
     - 843 ``buf_4``, 51 ``buf_8``, 1 ``buf_16``
     -
   * - Dummy loads (small inverters)
     - 273
     - 319
     -
   * - Hold buffers: tree, global route, ECO
     - 1,157, 92, 59 (1,308)
     - 928, 123, 77 (1,128)
     -
   * - Setup, func, slow / typ / fast
     - +0.234 / +1.904 / +2.718 ns
     - +0.183 / +1.769 / +2.628 ns
     - at least 0 at slow
   * - Hold, func, fast / typ / slow
     - +0.075 / +0.126 / +0.197 ns
     - +0.079 / +0.141 / +0.227 ns
     - at least 0 at fast
   * - Setup, shift, slow / typ / fast
     - +16.858 / +18.048 / +18.709 ns
     - +16.207 / +17.667 / +18.486 ns
     - at least 0 at slow
   * - Hold, shift, fast / typ / slow
     - +0.075 / +0.126 / +0.198 ns
     - +0.079 / +0.141 / +0.227 ns
     - at least 0 at fast
   * - Insertion, slow, ``clk`` (mean / max over every sink)
     - 1.617 / 1.953 ns
     - 1.536 / 1.954 ns
     - at most 2.7 ns
   * - Insertion, slow, ``aclk``
     - 0.974 / 1.303 ns
     - 1.522 / 1.573 ns
     - at most 2.7 ns
   * - Insertion, fast, ``clk`` and ``aclk`` (max)
     - 1.014, 0.623 ns
     - 0.928, 0.677 ns
     - reported
   * - Register mean, slow, ``clk`` / ``aclk``
     - 1.626 / 0.974 ns
     - 1.547 / 1.522 ns
     -
   * - Skew among registers, slow (sign-off)
     - 0.487 ns
     - 0.628 ns
     -
   * - Port-register skew, slow, ``clk`` / ``aclk``
     - 0.358 / 0.344 ns
     - 0.455 / 0.300 ns
     - at most 0.5 / 0.52 ns
   * - Clock slew, typical
     - 41.4 ps
     - 86.0 ps
     - at most 150 ps
   * - Cells, final; utilization
     - 34,811; 57.2%
     - 34,551; 55.7%
     -
   * - Static IR drop
     - 0.17%
     - 0.14%
     - at most 3%

The insertion figures come from ``make insertion-delay`` (extracted wires,
no derates), the skews and slews from sign-off's ``clocks`` check. The
``aclk`` registers now sit 25 ps from the ``clk`` registers at the slow
corner where they sat 0.65 ns early, and the flow's balance steps put 9
clock gates on an earlier level, 20 buffers ahead of others and 5 ahead of
the ``aclk`` root. What ``flow/post_cts.tcl`` still does after the builder:
12 leaf buffers and 1 ``buf_16`` branch for registers on upper nets, 51
buffers made ``buf_8``, one net split behind 2 buffers, and the balance
buffers above (179 s of the tree stage's 4 min 6 s).

The tree alone brought the block under 47 mW, so no clock gate was added to
the RTL. The operand select's enable registers and the visibility output's
stay on the ungated clock (the two units drew 3.75 and 1.10 mW in all in
release 1.1's power table), and the RTL is the frozen one.

The port-register skew of ``clk`` at the slow corner, 0.455 ns against the
bound of 0.5 ns, is the figure with the least room. Its latest register is
``u_vis_output.vis_data[16]`` at 2.204 ns against a mean of 1.748 ns, at
(1408, 1036) um in the channel between the SRAMs of lanes 0 and 1, the
region whose branches the global route lengthens.

Release checks
--------------

``signoff run signoff/lagcorr.toml --release -j 6 -D flow_variant=base_eco
--out build/signoff/release`` on the same database, in the same checkout,
gave SIGNOFF PASS with the release bars (30 checks passed, 15 min 23 s).

::

   PASS  lvs          11 of 11 items passed, 725 s
   PASS  drc          3 of 3 items passed, 917 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS lagcorr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make drc-full`` (the kit's extra DRC rules, ``-j 4``, own ``--out``) ran
on the same database beside the release checks. All nine parts finished
with no marker in the 862 rule categories, in 99 minutes:

::

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 5934 s

After the run, ``make views-fails`` gained a bad input for the integration
check, an insertion report without the register mean. Run on a copy of the
release 1.2 views it failed as expected ("insertion_delay.rpt gives no
register mean for clk at the slow corner"), with every other case as in
the run.

Worst paths
-----------

The worst setup path (functional mode, slow corner) enters at ``vis_ready``
and ends at ``u_vis_output.vis_data[29]``, with 0.183 ns of slack. The
input budget of 4.35 ns counts from the reference register that the
constraints choose near the mean arrival (1.836 ns). Of the 3.33 ns inside
the block, the port's buffer (``buf_2``, 351 fF, 1.12 ns of slew) takes
0.773 ns and the two gates after it 1.53 ns.

::

   Startpoint: vis_ready (input port clocked by clk)
   Endpoint: u_vis_output.vis_data[29]$_DFFE_PN0P_
     6.186  input external delay (1.836 reference arrival + 4.350 budget)
     6.965  input4820/X (sg13g2_buf_2, 351 fF)
     8.491  _23161_ nand2b_1, _23162_ nand2_1
     9.515  data arrival (2 repeaters and a mux2)
    10.310  capture clock, 9 stages
     9.698  data required time (0.260 uncertainty, 0.352 library setup)
     0.183  slack (MET)

The worst hold path (functional mode, fast corner) runs from the ``clk``
register ``u_pass_scheduler.block_count[2]`` to the ``aclk`` register
``u_axi_regs.rdata[2]``, with 0.079 ns of slack. Both clocks arrive within
60 ps (0.654 and 0.714 ns), and the 0.40 ns of hold uncertainty between the
clocks is what the 0.438 ns data path pays for.

::

   Startpoint: u_pass_scheduler.block_count[2]$_SDFF_PN0_ (clocked by clk)
   Endpoint: u_axi_regs.rdata[2]$_SDFFE_PN0P_ (clocked by aclk)
     0.654  launch clock, 9 stages
     1.092  data arrival (clock to Q 0.159 ns, five gates)
     0.714  capture clock, 10 stages
     1.013  data required time (0.400 inter-clock uncertainty, -0.101 library hold)
     0.079  slack (MET)

The ECO added 77 hold buffers, 12 wire repeaters and 1 load buffer
(``buf_8``), 2 fanout buffers (``buf_1``), 1 SRAM-input buffer and 23
antenna diodes, and no clock-pin buffer.
