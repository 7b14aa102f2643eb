Run s2: sign-off passes, RTL freeze
===================================

Commit cf4bc72 was cloned afresh, built from synthesis to GDS and the
hand-off views with ``make gds lef lib netlist spef sdc picture`` (4 min 18 s),
and put through the whole sign-off run with ``--record`` (20 min 21 s). It
carries the three fixes that run s1 called for: each scan chain ends in an
AND gate with ``scan_en``, the always-zero status count bits have no spare
register, and the unused packet bits are listed as unread inputs.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 719 s
   PASS  rtl          7 of 7 items passed, 868 s
   PASS  power        3 of 3 items passed, 1001 s
   PASS  ir           2 of 2 items passed, 1138 s
   PASS  clocks       10 of 10 items passed, 1213 s
   PASS  slack        36 of 36 items passed, 420 s
   PASS  drc          3 of 3 items passed, 805 s
   PASS  lvs          7 of 7 items passed, 455 s
   SIGNOFF PASS zevio_tex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s1
     - s2
   * - Setup slack, SS
     - +29.8 ps
     - +39.2 ps
   * - Hold slack, FF
     - +2.7 ps
     - +4.5 ps
   * - Clock skew, port-register skew at SS
     - 32.5 ps, 12.8 ps
     - 26.5 ps, 11.2 ps
   * - Static IR drop, TT
     - not run
     - 2.75% (19.3 mV)
   * - Power, workload at TT
     - not run
     - 67.1 mW, of which 55.4 mW in the macros
   * - Placed cells, utilization
     - 48,941, 61.8%
     - 48,388, 61.6%
   * - SLVT share
     -
     - 1.0% of cells
   * - Staging read slack, area, SLVT
     -
     - +82.1 ps, 1,456.8 um2, 0%

The project's own checks passed on the same build: flow and floorplan
checks, clock insertion 273 ps and skew 28 ps at SS with port registers
within 12.4 ps of the mean, latency 15 cycles, equivalence of the placed
netlist with the RTL, scan shift through all eight chains (1,069 or 1,070
flops each), the four-state reset simulation on the RTL and the routed
netlist, and no latch or macro in the staging file.

The IR drop of 2.75% leaves 0.25% below the limit. It rests on the macros'
typical-only Liberty power plus the specification's added macro power, so it
is an estimate, pessimistic by about 33 mW of macro power. The fast-corner
hold slack of 4.5 ps is thin. Antenna rules were not checked, because the kit
has none, and the DRC deck ran on 45 of the die's 224 windows.

RTL freeze
----------

The runs call for no further RTL change, so the RTL is frozen at commit
4853dfe, its last change. The outline that 52% utilization gives at the
floorplan is fixed: die 276.102 x 72.36 um, core 271.782 x 68.04 um (a 3.99:1
strip). The floorplan check now fails on any other outline. From here an RTL
change needs a reason from a report, a review or a failing test, recorded
here.
