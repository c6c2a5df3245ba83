Runs
====

One row per run of the flow that decided something. WNS, TNS and hold are in
ns, at the slow corner for setup and the fast corner for hold, from the
sign-off command where it ran and from the flow's own report otherwise. Area
is cell area plus macros, over the core. A record of each run stands beside
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Utilization
     - Record
   * - r1 placement
     - working tree after ``af1d2a3``
     - detailed placement
     - 31,776
     - +0.39
     - 0
     - -0.69 (before hold repair)
     -
     -
     - 53.9%
     - ``r1-first-layout.rst``
   * - r1 routed
     - working tree after ``af1d2a3``
     - GDS, full sign-off
     - 34,220
     - -1.64 (sign-off)
     - -10.43 (sign-off)
     - -0.065 (sign-off)
     - 0
     - pending
     - 56.8%
     - ``r1-first-layout.rst``
   * - r2 routed
     - ``863ea34``
     - GDS
     - 34,521
     - +0.589 (flow extraction, func)
     - 0
     - +0.054 (flow extraction, func)
     - 0
     - 0 (router)
     - 56.9%
     - ``r2-release.rst``
   * - release (ECO on r2)
     - ``863ea34`` and the ECO script
     - GDS, full sign-off
     - 34,638
     - +0.212 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 57.0%
     - ``r2-release.rst``
   * - base_eco (ECO on r2, current ECO script)
     - ``7be6755``
     - GDS, full sign-off
     - 34,697
     - +0.190 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 57.1%
     - ``r2-release.rst``
   * - base (rebuilt)
     - ``1948be2``
     - GDS
     - 34,521
     - +0.562 (flow extraction)
     - 0
     - -0.087 (flow extraction)
     - 0
     - 0 (router)
     - 56.9%
     - ``r3-closure.rst``
   * - fix1 (repeaters on every net over 250 um)
     - working tree after ``19fc0a3``
     - global route, stopped
     - 34,814 (after the tree)
     -
     -
     -
     - 6,679
     -
     -
     - ``r3-closure.rst``
   * - fix2 and fix2_eco (buffers at distant macro inputs)
     - working tree after ``a1e285c``
     - GDS, full sign-off
     - 34,763 (flow), ECO'd
     - +0.164 (sign-off)
     - 0
     - +0.074 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 57.1%
     - ``r3-closure.rst``
   * - base_eco2 (second ECO round on base_eco)
     - working tree after ``e2d7223``
     - GDS
     - 34,720
     - +0.190 (ECO extraction)
     - 0
     - +0.052 (ECO extraction)
     - 0
     - 0 (router)
     -
     - ``r3-closure.rst``
   * - closure (``make signoff``, clean checkout)
     - ``fcdd624``
     - GDS, full sign-off, SIGNOFF PASS
     - 34,869
     - +0.113 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 57.2%
     - ``r3-closure.rst``
   * - release 1.0 (``make signoff``, clean checkout, and ``--release``)
     - ``e34b22d``
     - GDS, full sign-off, SIGNOFF PASS, release bars passed
     - 34,883
     - +0.162 (sign-off)
     - 0
     - +0.009 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 57.2%
     - ``r4-release-1.0.rst``
   * - port buffers (``make signoff``, clean checkout)
     - ``25a2182``
     - GDS, full sign-off, SIGNOFF FAIL (electrical)
     - 34,852
     - +0.201 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 57.2%
     - ``r5-release-1.1.rst``
   * - Metal5 estimate, restart from the tree of ``25a2182``
     - ``9eb194c``
     - GDS, sign-off ``electrical``, ``slack``, ``clocks``
     -
     - +0.234 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0 (router)
     -
     - ``r5-release-1.1.rst``
   * - release 1.1 (``make signoff``, clean checkout, and ``--release``)
     - ``9eb194c``
     - GDS, full sign-off, SIGNOFF PASS, release bars passed
     - 34,811
     - +0.234 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 57.2%
     - ``r5-release-1.1.rst``
   * - base_eco2 of release 1.1 (second ECO round, global-route estimates)
     - ``9eb194c``
     - GDS
     -
     - +0.234 (ECO extraction)
     - 0
     - +0.081 (ECO extraction)
     - 0
     - 0 (router)
     -
     - ``r5-release-1.1.rst``
   * - ``buf_4`` tree, ``aclk`` delayed (``make signoff``, clean checkout)
     - ``70dce80``
     - GDS, full sign-off, SIGNOFF FAIL (clocks, electrical)
     - 34,838
     - +0.349 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 55.9%
     - ``r6-release-1.2.rst``
   * - ``buf_4`` tree, every group balanced (``make signoff``, clean checkout)
     - ``1356472``
     - GDS, full sign-off, SIGNOFF FAIL (clocks, electrical)
     - 34,697
     - +0.392 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 55.8%
     - ``r6-release-1.2.rst``
   * - release 1.2 (``make signoff``, clean checkout, and ``--release``)
     - ``faacb06``
     - GDS, full sign-off, SIGNOFF PASS, release bars passed
     - 34,551
     - +0.183 (sign-off)
     - 0
     - +0.079 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 55.7%
     - ``r6-release-1.2.rst``
   * - r13b, shared ties and spares (``make signoff``, clean checkout)
     - ``2b84d80``
     - global route; the ECO stopped on GRT-0116
     - 31,375 (global route)
     - +0.063 (flow, global route)
     - 0
     - +0.100 (flow, global route)
     - 0
     -
     - 54.9%
     - ``r7-release-1.3.rst``
   * - r13c, with ``buf_8`` at ``vis_ready`` (``make signoff``, clean checkout)
     - ``12fb587``
     - GDS, full sign-off, SIGNOFF PASS; spares report failed its first tie bound
     - 31,451
     - +0.521 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 54.9%
     - ``r7-release-1.3.rst``
   * - release 1.3 (``make signoff``, clean checkout, and ``--release``)
     - ``461055d``
     - GDS, full sign-off, SIGNOFF PASS, release bars passed
     - 31,451
     - +0.521 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 54.9%
     - ``r7-release-1.3.rst``
   * - p14a, first patch on release 1.3's database (development, 4 threads)
     - working tree after ``4900212``
     - GDS and sign-off; ``electrical`` failed on a fanout of 9 at ``place11325/X``
     - 31,451
     - +0.521 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     -
     - 54.9%
     - ``r8-release-1.4.rst``
   * - p14b, gates replaced by spares with their inputs tied (development, 8 threads)
     - ``1e198f6``
     - GDS, full sign-off, SIGNOFF OPEN (bench, coverage, mutants, gatesim on the locked resets line)
     - 31,451
     - +0.522 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 54.9%
     - ``r8-release-1.4.rst``
   * - r14a (``make signoff``, clean checkout)
     - ``ede21c1``
     - patch routed; stopped at its GDS step (``do-gds`` before ``do-6_report`` under ``make -j 2``); start database's sign-off passed its 23 checks
     - 31,451
     - +0.521 (start database, sign-off)
     - 0
     - +0.085 (start database, sign-off)
     - 0
     - 0 (start database, sign-off ``drc``)
     - 54.9%
     - ``r8-release-1.4.rst``
   * - r14, release 1.4 (``make signoff``, clean checkout, and ``--release``)
     - ``1b3bb2e``
     - GDS, full sign-off, SIGNOFF OPEN (bench, coverage, mutants, gatesim on the locked resets line); release bars failed on the same
     - 31,451
     - +0.522 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 54.9%
     - ``r8-release-1.4.rst``
   * - r14 rebuilt (``make final``, ``make eco`` and ``make patch`` at 8 threads, no sign-off)
     - ``1b3bb2e``
     - GDS; every ``6_final.def`` equal to r14s's, every GDS equal but for its dates
     - 31,451
     -
     -
     -
     -
     -
     - 54.9%
     - ``r8-release-1.4.rst``
   * - release 1.4 signed off, r14s (``make signoff``, clean checkout, and ``--release``)
     - ``c01f2d4``
     - GDS, full sign-off, SIGNOFF PASS; release bars passed (SIGNOFF PASS); database equal to r14's
     - 31,451
     - +0.522 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0 (sign-off ``drc``; ``make drc-full``, 862 rules)
     - 54.9%
     - ``r8-release-1.4.rst``

The tree runs of release 1.2 restart the tree stage alone from release
1.1's placement. Their table, with clock buffers, power, insertion and hold
figures from ``make tree-report``, is in ``r6-release-1.2.rst``.
