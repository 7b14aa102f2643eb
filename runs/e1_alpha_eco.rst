Runs e1 to e7: the alpha-test ECO on the layout of release 1.0.1
================================================================

The ECO stage (``make ECO=1 netlist``) edits the routed layout of release 1.0.1
as make rebuilds it in ``build/flow`` (the layout of run r12). Each run below is
one ECO layout and one whole sign-off run of ``zevio_tex_eco1``, on the
working tree of the session; e7 is the layout of commit 659f1d4, which the
release run r13 rebuilt.

What the ECO did in e7
----------------------

``scripts/eco_patch.py`` found 405 endpoints whose function changed (384 with
4,096 patterns, 402 with 16,384, 405 once ``test_mode`` was left free) and 178
new registers, and copied 1,122 cells from the new netlist, cut at 185 nets of
the start. The layout stage added 56 leaf clock buffers and swept 953 cells
that drove nothing any more. 50 released flops moved to a shorter scan chain,
each beside a flop of its own leaf, and the chains came out at 1,091 and
1,092 flops.

.. list-table:: Frozen check, run e7
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - e7
     - Goal
   * - cells added
     - 2,182
     - at most 2,200
   * - cells removed
     - 953
     - at most 1,000
   * - nets rerouted
     - 6,829
     - at most 7,500
   * - start cells moved
     - 0
     - 0
   * - start cells resized
     - 0
     - 0

Of the cells added, 1,356 come from the patch (1,122 copied, 178 flops, 56
leaf buffers) and 826 from the repairs of the copied logic, which arrives from
synthesis unsized and unbuffered. The router also moved the wires of nets
next to the touched ones: 2,408 nets were touched and 6,829 were rerouted.

Before and after
----------------

Sign-off figures of release 1.0.1 (run r12) and of the ECO layout (run e7).
The rows by register group are the flow's timer on the parasitics that each
sign-off run extracted (``make setup-groups``, ``make hold-classes``), without
sign-off's on-chip variation, so they read a few ps above sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 1.0.1 (r12)
     - 1.2 (e7)
     - Source
   * - setup at SS, registers
     - +38.0 ps
     - +8.6 ps
     - sign-off
   * - setup at SS, the reset's 500 ps bound
     - +18.3 ps
     - +11.8 ps
     - sign-off
   * - setup into the tile write requests (``write_q``)
     - +178.8 ps
     - +8.5 ps
     - setup groups
   * - setup into the tile write data
     - +57.5 ps
     - +35.6 ps
     - setup groups
   * - setup into the post units' registers
     - +36.9 ps
     - +40.4 ps
     - setup groups
   * - setup into the packet input's registers
     - +66.9 ps
     - +35.5 ps
     - setup groups
   * - hold at FF, functional, worst register
     - +11.2 ps
     - +10.8 ps
     - sign-off
   * - hold at FF, shift, ``rst_n`` to the synchronizer
     - +5.0 ps
     - +5.4 ps
     - sign-off
   * - hold by class: register, macro input, output port (func)
     - +11.8, +17.7, +32.0 ps
     - +10.8, +17.0, +29.3 ps
     - hold classes
   * - hold by class: scan input, input port, ``scan_en`` (shift)
     - +11.2, +15.3, +13.0 ps
     - +11.5, +17.0, +20.2 ps
     - hold classes
   * - clock slew at TT, worst pin
     - 33.5 ps
     - 58.0 ps (limit 60)
     - sign-off
   * - clock skew over all registers at SS
     - 33.8 ps
     - 67.1 ps
     - sign-off
   * - port-register skew at SS, functional
     - 19.3 ps
     - 23.4 ps
     - sign-off
   * - insertion at SS
     - 331.7 ps
     - 335.6 ps
     - sign-off
   * - workload power at TT, leakage
     - 67.6 mW, 1.094 mW
     - 68.1 mW, 1.096 mW
     - sign-off
   * - IR drop, worst rail
     - 1.29%
     - 1.29%
     - sign-off
   * - placed cells, wire length
     - 48,878, 466 mm
     - 50,107, 504 mm
     - sign-off
   * - staging file: read slack, area, SLVT
     - +53.6 ps, 1,475 um2, 0%
     - +46.2 ps, 1,475 um2, 0%
     - staging report

The tile write requests lost most: their cones were copied from the new
netlist, in which synthesis had merged the alpha gate into the depth compare,
so the copy reaches back into the compare rather than stopping at the
released request. The write data registers keep their function, but their
cones now drive the copied compare as well, which cost them 22 ps.

Runs
----

* e1 (4,096 patterns, ``test_mode`` held at 0 in the simulation): SIGNOFF
  FAIL. equiv reported 44 registers and
  rtl 364 whose next state differed: a difference that needs ``test_mode`` high
  (the synchronizer bypassed) had made wrong cuts look right, and 18 changed
  endpoints went unseen. The new flops' names had unescaped brackets in the
  database, so the DEF named them as bus bits and 424 nets read as open
  (parasitics, power and IR failed); four copied cells met a port without
  its buffer (electrical); the frozen table did not yet list the removed
  cells and the new flops.
  gatesim failed two runs on that netlist.
* e2 (partial sign-off): with ``test_mode`` free, 16,384 patterns, escaped
  names and ports taken behind their buffers, equiv, rtl, frozen, parasitics
  and gatesim passed. Eleven new flops on one clock leaf gave 409 ps of
  clock slew.
* e4: new flops dealt out over their clock's leaves (at most six a leaf).
  Clock slew at TT was 173 ps on 207 pins, because the leaves' buffers now
  drove the new flops as well. The stage had also set the macros from FIXED
  to PLACED, which the flow check found.
* e5: leaf buffers of their own for the new flops, copies of the leaf's
  buffer: 64.1 ps on three pins.
* e6: the leaf buffers placed among their flops rather than between trunk and
  flops: detailed routing did not converge over the texel banks (300 to 900
  violations a pass), and the flow read -193 ps of hold. Stopped.
* e7: BUFx12f leaf buffers between trunk and flops: 58.0 ps. Every check
  passed but record, since ``runs/signoff.csv`` had no row for the level yet.

Missed or unchecked
-------------------

* The ECO's own target of hold no worse than 1.0.1 in every class is missed:
  the functional worst register hold is +10.8 ps against +11.2 ps, on a lane
  path that the ECO did not change but whose neighbours' wires it rerouted;
  macro inputs and output ports lost 0.7 and 2.7 ps by the hold classes.
* Clock skew doubled and the worst clock slew is 2 ps under its limit: the
  new flops' leaf buffers are balanced by placement alone.
* DRC ran on the windows that seeds 0 to 10 drew: 164 of the 203 windows
  that the ECO reached, with no violation (``runs/r13_drc_coverage.rst``).
