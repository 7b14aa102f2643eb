Run s4: closure inside the frozen outline
=========================================

Commit 7d4a07e was cloned afresh beside the specification's lock, built
from synthesis to GDS and the views with ``make gds lef lib netlist spef sdc
picture`` (3 min 30 s), put through the whole sign-off run with ``--record``
(17 min 15 s), and then through ``make -k project-checks``, which all passed.
The RTL is the frozen RTL of runs s2 and s3. Against s3 the run changes the
outline into fixed boxes, the shift mode's constraints, the scan chain order,
the extraction of vias, the hold repair of the shift mode and the supply
grid, each for a cause found in a report.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 251 s
   PASS  gatesim      22 of 22 items passed, 400 s
   PASS  drc          3 of 3 items passed, 447 s
   PASS  ir           2 of 2 items passed, 727 s
   FAIL  rtl          5 of 6 items passed, 1026 s
         fail registers: 88 of 8387 registers' next states differ from the RTL:
         u_aligner.s7_table[0], u_aligner.s7_table[10], ... and 83 more
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... setup_slack_ns=0.032234 hold_slack_ns=0.011308 power_mw=67.109 ...
   SIGNOFF FAIL zevio_tex (not signed off): 27 passed; failed: rtl

The rtl check is the only failure. Its register proof ran out of time, and
its second reading of the RTL named the aligner's and the lanes' array
registers differently from the netlist, so 88 registers had no partner; the
same check on the layout of 50927ca had passed. ``signoff run --only rtl``
on the same build failed the same way alone, and passed with
``patience = 2`` in the configuration (11 min 59 s), with the same 674
points on random cycles as in s2 and s3. The project's equivalence step
proved the final netlist equal to the RTL (``make equiv-final``, 18 s).
The configuration now sets ``patience = 2``; the release run that follows
repeats the whole check with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - s3
     - s4
   * - Setup slack, SS
     - +43.0 ps
     - +32.2 ps
   * - Hold slack, FF (flow's final report)
     - +8.6 ps (+12.0 ps)
     - +11.3 ps (+12.1 ps)
   * - Hold cells
     - about 6,900
     - 4,119
   * - Static IR drop VDD, VSS, TT
     - 2.75%, 1.50%
     - 1.11%, 1.29%
   * - Power, workload at TT
     - 67.1 mW
     - 67.1 mW
   * - Placed cells, utilization
     - 49,961, 62.1%
     - 47,139, 61.2%
   * - Clock insertion and skew at SS, port-register skew
     - 273 ps, 26.1 ps, 13.2 ps
     - 275 ps, 31.1 ps, 10.7 ps
   * - Staging read slack, area, SLVT
     - +81.8 ps, 1,452.0 um2, 0%
     - +76.9 ps, 1,452.0 um2, 0%
   * - Die area (goal at most 19,978.75 um2)
     - 19,978.74 um2
     - 19,978.74 um2

Outline
-------

The floorplan script writes the die (0 0 276.102 72.36) and core
(2.16 2.16 273.942 70.2) as fixed boxes and prints beside them the outline
that 52% of the synthesized area gives, which is the same. The floorplan
check compares both boxes; with the core moved east by 0.054 um it failed.

Scan enable
-----------

With ``scan_en`` left free in the shift mode, sign-off found two faults on
the layout of 703bda7: the gates that held ``scan_out`` low with ``scan_en``
made a path from pin to pin that missed setup by 145 ps against the
half-period budgets at both ends, and ``scan_en`` met the reset
synchronizer's scan enable without a buffer and missed hold by 40 ps at SS.
The scan outputs are now gated by ``test_mode``, ``scan_en`` has a buffer at
its pin, and hold is repaired in scenes of the shift mode too. ``make
check-scan-enable`` on s4: setup slack from ``scan_en`` 3,826.8 ps and hold
53.6 ps at SS, 4,329.4 ps and 22.8 ps at FF; the pin must settle 1,173.2 ps
(SS) and 670.6 ps (FF) before the clock edge.

Hold
----

The flow's final report read hold 3.4 ps better than sign-off in s3. On one
path (``u_lane0.weights_s5[11]`` to ``weights_s6[11]``), in the same timer
with the same constraints, the flow's parasitics gave +12.2 ps and
sign-off's +8.5 ps. The whole difference lay on the capture clock's last leaf
buffer, 30.7 ps against 34.2 ps: sign-off gives each via the kit's
resistance, and the flow's extraction took the vias as shorts, because the
technology LEF gives them none. With the kit's cut resistances set before
extraction, the flow read +12.1 ps and sign-off +11.3 ps in s4.

``make hold-cells`` counts the hold cells by the worst hold path through
each, in both modes at FF. On the layout of b45d11d rebuilt, 4,032 of 6,881
served scan inputs: the chains had been stitched by location before the
tree, and 3,483 of 4,939 flop pairs on different clock leaves needed a cell,
against 5 of 3,520 on one leaf. Each chain is now restitched after the tree
with each leaf's flops in a row.

.. list-table::
   :header-rows: 1

   * - Endpoint served
     - b45d11d rebuilt
     - s4
   * - scan input
     - 4,032
     - 870
   * - register data input, from a register
     - 1,244
     - 1,688
   * - macro input
     - 1,152
     - 1,057
   * - register data input, from an input pin
     - 451
     - 490
   * - output pin
     - 0
     - 11
   * - scan enable
     - 0
     - 3
   * - on no timed path
     - 2
     - 0
   * - total
     - 6,881
     - 4,119

A first version of the shift-mode repair added 770 cells for six missed
ends. Its scenes had no wire values, and a repair at the full margin pads far
more than the ends that miss; with wire values set and only missed ends
padded, it added 9.

Static IR drop
--------------

Sign-off's worst drop in s3 was 19.3 mV on VDD at the east colour tile macro,
against about 11 mV at the other three tile macros. The own analysis
(``make ir-breakdown``) solves the grid of the routed layout at sign-off's
workload power and follows the worst node's main current to the M9 pins: no
VDD strap on M7 crossed that macro, so its current ran 9 um along M6 to the
nearest one. The M7 straps now stand 5.0 um from the core's edge instead of
1.0 um, as many as before, so a pair crosses the tile macros at each end, and
the M8 straps, which carry no signals, are doubled. Global routing stayed
without overflow and detailed routing without violations. Sign-off in s4:
7.8 mV on VDD (1.11%) and 9.0 mV on VSS (1.29%), both at ``u_color1``. The
own analysis, with each memory fed at one node as sign-off does, read 8.03 mV
and 9.25 mV, of which the memory's own M4 stripes and the V4 vias to the M5
straps are about 70%; at the worst standard cell, 5.3 mV on VDD, three
quarters lie on the M1 and M2 rails. The IR map of s4 is
``doc/ir_map.png``.

Left as before: the kit has no antenna rules; the DRC deck ran on 45 of the
die's 224 windows; power and IR drop rest on the memories' typical-only
views and an added estimate of 22 mW.
