r1: first full-size layout
==========================

The first run took the full RTL (``TILE_ROWS`` = 8) from synthesis to GDS in
the flow's ``base`` variant, and then through the whole sign-off command
(``build/signoff/full1``). It ran on the working tree after ``af1d2a3``:
``acc_lane.v`` and ``sample_buffer.v`` were edited again before they were
committed, and the sign-off ``rtl`` and ``equiv`` checks passed against the
committed RTL, so the netlist matches it.

Size
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Utilization
   * - Hierarchical synthesis, without ABC buffers
     - 28,983
     - 
   * - Flow synthesis after buffer removal (sign-off ``size``)
     - 23,926
     - 
   * - Floorplan, scan flops swapped in
     - 28,622
     - 50.7%
   * - Detailed placement
     - 31,776
     - 53.9%
   * - Clock tree
     - 33,082
     - 56.0%
   * - Final
     - 34,220
     - 56.8%

The array takes 17,104 of the synthesized cells and 1,664 of the 3,618 flops
(``flow/unit_report.py``). The placed count is 9.6% above the customer's
estimate of 29,000. Sixteen rows would double the array and the enable's
loads and give about 55,000 placed cells, so ``TILE_ROWS`` stays at 8, and the
plan's size is corrected to the measured count.

Timing
------

Placement met the clock with 0.39 ns of slack at the slow corner. An
earlier trial placement had read -6.17 ns on a path from ``test_mode`` to
``s_axi_arready``, which exists only while ``test_mode`` is free; the flow's
constraints now cut it, since ``test_mode`` is static. Global routing ended with no overflow and -0.04 ns. After detailed
routing the sign-off command read:

::

   FAIL  slack  setup/func/slow_1p08V_125C: -1.644 ns, u_lane2.read_data[12]$_DFF_P_/Q
         to u_vis_output.fifo[2][12]$_DFFE_PP_/D; 24 of 7620 endpoints miss, by 10.43 ns in all
   FAIL  slack  hold/func/fast_1p32V_m40C: -0.064973 ns, u_sample_buffer.in_data[54]$_DFF_P_/Q
         to u_sample_buffer.u_buf0.u_macro/A_DIN[54]; 16 of 7618 endpoints miss
   FAIL  electrical  slew/func/slow_1p08V_125C: 153 pins over; worst _40375_/B2 3.911 ns (at most 2.507)
   FAIL  electrical  capacitance/func/slow_1p08V_125C: 92 pins over; worst place11945/X 513.6 fF

The setup misses all run from the lane pin registers to the emission FIFO.
The path has only four gates, but an ``o21ai_1`` drives 0.25 pF with a slew of
3.7 ns: detailed routing made some long nets longer than global routing had
estimated, and no repair ran after it. The capacitance misses are the same
kind of net, among them the output buffers of ``vis_data[24]`` and
``vis_data[21]``, which placement left 330 um from their east-edge pins. The
typical and fast corners also show slew over the SRAM address pins' own limit
(0.476 ns and 0.38 ns) on ``u_lane2``. The hold misses are at the sample
buffer's data inputs, where the fast corner's extraction gives less delay
than the flow's estimate.

Passed at this run: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, crossings, placement, macros, grid, routing, antenna, power, ir,
lvs, corners, parasitics, clocks, sdc, constrained and exceptions. Structure
failed only on the AXI response's constant low bit and the ignored low
address bits, which are now listed with their reasons. Static IR drop was
0.14% on VDD and 0.09% on VSS with the feed points of
``scripts/power_sources.py``.

Clock insertion delay (``scripts/insertion_delay.tcl``) was 2.00 ns at most
at the slow corner for ``clk`` and 1.06 ns for ``aclk``, with the slowest
sinks at ``u_lane2``'s clock pins.

Fix that followed
-----------------

The next run (r2) stitches the scan chains after global placement with the
pins placed (87 mm of scan wire instead of 138 mm) and repairs with slew and
capacitance margins of 30%. A scripted ECO on the routed database repairs
what is left against the sign-off extraction at every corner.
