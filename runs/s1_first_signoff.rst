Run s1: first whole sign-off run
================================

The routed layout of commit 2057ee2 (run-ahead scheduler, 24 staging
entries, clock tree, routing on M1 to M7, GDS) went through the whole
sign-off run in both modes and all three corners.

.. code-block:: text

   FAIL  gatesim      final/test=workload: BENCH FAIL scan_out 9e in functional mode (time 4000)
   FAIL  rtl          random: 5 differences from the RTL in 64 random runs of 20000 cycles:
                      sts_data[11] in cycle 0, ... sts_data[15] in cycle 0
   FAIL  structure    unread_input: 18 unread inputs not listed: pkt_data[100], pkt_data[101], ...
   ERROR power, ir    the workload test=workload fails on the final netlist: BENCH FAIL scan_out ...
   ERROR record       runs/signoff.csv has no row for zevio_tex
   PASS  slack, clocks, electrical, sdc, constrained, exceptions, crossings,
         placement, macros, grid, routing, drc, lvs, equiv, size, coverage, mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +29.8 ps
   * - Hold slack, FF
     - +2.7 ps
   * - Clock insertion at SS, skew
     - 271 ps, 32 ps
   * - Port-register skew at SS
     - 12.8 ps (limit 50 ps)
   * - Placed cells, utilization
     - 48,941, 61.8%
   * - Router violations, DRC markers judged
     - 0, 0

Three causes. The stitching ended each chain on a flop output with a plain
buffer, so ``scan_out`` toggled in functional mode, against the interface
specification. The fix gates each chain's end with ``scan_en`` in the
stitching script. Synthesis had dropped the spare copies of ``sts_data[15:11]``
(a count never exceeds 1,024), so the netlist and the RTL differed only in
their power-up value; the RTL now keeps no register there. Bits 113:96 of a
packet are used by no format and are listed as unread inputs with that
reason. The run was not recorded, so ``runs/signoff.csv`` had no row yet.

Staging report
--------------

The staging report was not taken on this layout. Commit 2057ee2 holds the
layout scripts only up to placement; the clock tree, routing and GDS scripts
that made the routed layout of s1 were committed later, with changes (the
scan_out gate among them), so that layout cannot be rebuilt from its commit.
The placement of 2057ee2 was rebuilt from a clean clone with its own
``make place staging-report`` and is recorded as run s1r:

.. code-block:: text

   worst slack max -14.1
   tns max -27.3
   staging_worst_slack_ps 92.2
   staging_cell_area_um2 1436.2
   staging_cells 7724
   staging_slvt_pct 0.0
   design_cells 40280
   design_slvt_pct 3.7

These are placement figures, before the clock tree, and are not comparable
with the routed figures of s2 and later.
