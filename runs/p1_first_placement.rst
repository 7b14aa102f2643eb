Run p1: first full-size placement
=================================

The first synthesis of the whole RTL (staging depth 16) was placed at
1.0 GHz with scan flops, clock gates, 5% OCV and 30 ps setup uncertainty at
SS, on estimated parasitics with an ideal clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 34,591 (8,016 registers)
   * - Outline (die)
     - 269.68 x 70.74 um, core 265.36 x 66.42 um, 52.0% at the floorplan
   * - Placed cells (no taps or macros)
     - 37,291
   * - Placed WNS, TNS at SS
     - -44.1 ps, -864.4 ps
   * - Staging group worst slack
     - +134.2 ps
   * - SLVT share
     - 6.2% of cells, 0% in the staging file
   * - Scan chains
     - 8 chains of 1,001 to 1,002 flops

All 47 failing endpoints are the plane sums of the lanes
(``u_lane*/color_sum_s2``, ``depth_sum_s2``), which start at the decoded packet
in ``u_pkt_in`` and compute ``c0 + dcdx * x + dcdy * y`` in one cycle, 26 to 34
cells deep. The plane values are needed only by cycle 12, so the products are
moved one stage earlier in the next RTL change.

Holding the aligner inside the staging file's region cost about 40 ps on the
lane paths, so only the staging file and the post units keep regions. The
placer then put the aligner east of the banks, and the staging file, filters
and post units where the plan puts them.

The block came out at about two thirds of its planned 51,000 cells. The
filters and post units are about half their estimates, because every lerp is
built as ``a * 256 + (b - a) * w + 128``, one 9x8 multiply instead of two.

Not run: clock tree, routing, hold, the FF corner and slack in shift mode.
