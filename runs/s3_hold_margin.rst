Run s3: sign-off passes with a 12 ps hold repair margin
=======================================================

Commit b45d11d was cloned afresh, built from synthesis to GDS and the
hand-off views with ``make gds lef lib netlist spef sdc picture`` (4 min
46 s), put through the whole sign-off run with ``--record`` (18 min 19 s),
and then through ``make -k project-checks``. The RTL is the frozen RTL of
run s2. Against s2 it changes three things:

* the testbench: the shader core's stream ends are reset with ``rst_n``, a
  pair waits behind each interrupted fill, load and flush and must be
  dropped, and ``test=conflicts`` measures the alternating conflict stream
  of the interface specification;
* the layout scripts take the place-and-route tool's own options and steps
  from a hook file; rebuilt before the next change, every stage's DEF, the
  final netlist and the SPEF were byte for byte those of s2;
* hold is repaired to a margin of 12 ps at FF, where s2 used 5 ps.

The clone had no specification lock beside it, so the lock check reported
not applicable there; ``signoff run --only lock`` in the working repository,
with the same configuration and limits, passed 2 of 2 items.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 101 s
   PASS  mutants      2 of 2 items passed, 291 s
   PASS  slack        36 of 36 items passed, 404 s
   PASS  gatesim      22 of 22 items passed, 563 s
   PASS  drc          3 of 3 items passed, 776 s
   PASS  rtl          7 of 7 items passed, 949 s
   PASS  ir           2 of 2 items passed, 1088 s
   PASS  clocks       10 of 10 items passed, 1090 s
   figures: bench_pair_rate=1 bench_alternate_pair_rate=1 setup_slack_ns=0.042975 hold_slack_ns=0.008552 power_mw=67.107
   SIGNOFF PASS zevio_tex: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s2
     - s3
   * - Setup slack, SS
     - +39.2 ps
     - +43.0 ps
   * - Hold slack, FF
     - +4.5 ps
     - +8.6 ps
   * - Clock skew, port-register skew at SS
     - 26.5 ps, 11.2 ps
     - 26.1 ps, 13.2 ps
   * - Static IR drop, TT
     - 2.75% (19.3 mV)
     - 2.75% (19.3 mV)
   * - Power, workload at TT
     - 67.1 mW
     - 67.1 mW
   * - Placed cells, utilization
     - 48,388, 61.6%
     - 49,961, 62.1%
   * - SLVT share
     - 1.0% of cells
     - 1.4% of cells
   * - Staging read slack, area, SLVT
     - +82.1 ps, 1,456.8 um2, 0%
     - +81.8 ps, 1,452.0 um2, 0%
   * - Alternating conflict stream
     - not measured
     - 1.000 pairs a cycle

The flow's own final report read hold at +12.0 ps and setup at +35.5 ps;
sign-off, with its own extraction and 5% OCV, read hold 3.4 ps lower. The
wider margin cost 1,573 placed cells and 100 um2 of cell area.

The project's own checks passed on the same build: flow and floorplan
checks, clock insertion 273 ps and skew 28 ps at SS on the final wires with
port registers within 13.8 ps of the mean, latency 15 cycles (25 with two
banks asked twice in every pair), equivalence of the placed netlist with the
RTL, scan shift through all eight chains (1,069 or 1,070 flops each), the
four-state reset simulation on the RTL and the routed netlist, and no latch
or macro in the staging file.

Left as in s2: the IR drop of 2.75% rests on the macros' typical-only power
and is an estimate; the kit has no antenna rules.

The sign-off DRC check runs the deck on 45 of the die's 224 windows, drawn
by a seed. On the same layout (the DEF of b45d11d, rebuilt in the working
repository), ``signoff run --only drc --seed N`` ran for seeds 2 to 19, and
each passed 3 of 3 items with no judged marker (between 32,857 and 36,091
markers of the rules that stock blocks break too). The draws overlap.
Counted from the windows' extents, where two windows may fall on one count,
the nineteen draws cover at least 139 distinct windows of the 224; the others
have not been checked.
