Revision C1 trials t19 to t21
=============================

Revision C1 makes a fill command of count 0 malformed on revision C's routed
layout (the DEF of run r15, SHA-256 ``1031c134...``), in metal alone. All
three trials start from the same edit list, derived by
``scripts/metal_eco.py`` from revision C's netlists: the fill decode of stage
1 is the net ``_03375_`` (``_10300_``, an ``AND5x1``), whose two loads
``_10303_/E`` (the malformed decode) and ``_10336_/B`` (the fill start) move to
the decode qualified by a nonzero count. They differ in which spares build
the count's zero test and in how the routing session treats the clock nets.

t19: a short at a spare's pins
------------------------------

The first list took nine spares, eight of them in cluster c04 (15 um north
of the count registers) and the ``AO22x1`` in c03 beside the decode. The
routing session held every other net as special wiring. It ended after 63
rounds with one violation on the edit's nets, the same in three sessions
(with the clock shapes widened, with the edit's nets under the clock rule,
and with neither):

.. code-block:: text

   violation type: Short | srcs: net:_00063_ net:revc1_count_or8 | bbox = (109.0390, 46.2420) - (109.1030, 46.2600) on Layer M2

The short lies between the ``B`` and ``Y`` pins of ``spare_c04_nand23``,
under M2 wires of revision C that pass over the cluster; the router found no
other way into the pins. The spare is left out of the choice since
(``REVC1_AVOID`` in the Makefile). With the clock shapes widened, the
session also reported 12,622 violations among the held nets alone, which the
widened shapes cause; the stage counts only those on the edit's nets.

t20: a slow decode and the rule's spacing missed
------------------------------------------------

Without ``spare_c04_nand23`` and with the edit's nets under the clock rule
in the session (and no widening), the session left no violation and the
spliced layout passed the router's check. Two things failed:

* The flow's timing on the extracted wires read +4.8 ps of setup at SS on the
  fill decode into ``pkt_ready``. The nonzero ``NAND2xp5`` in c04 drove 25 um
  to the ``AO22`` in c03 at a slew of 219 ps (110 ps of delay), and the pair
  of bits 16 and 17, placed 32 um east of the other count bits, took a
  ``NAND2xp5`` in c05 that drove 4.9 fF.
* ``make clock-spacing`` failed with 87 shape pairs closer than the rule's
  spacing, all on the edit's nets, at the LEF's spacing (for instance
  ``revc1_count_or4`` 32 nm from ``clknet_2_1_0_clock_delay_03607`` on M6).
  The router keeps only the LEF's spacing from fixed metal; a rule on the
  edit's own nets does not reach it. The global router also dropped the rule
  on five nets (GRT-0273).

t21: the release layout
-----------------------

The fixes went in together. The count bits are paired nearest first and the
pair farthest from the decode goes straight into the ``AO22``; each gate
takes the spare of its kind nearest its inputs; a spare gate that would drive
more than 10 um drives a spare ``BUFx2`` of its own cluster instead (three
buffers, in c04, c05 and c06); and the held clock nets' shapes are widened by
the rule's extra spacing (18 nm on M2 and M3, 24 nm on M4 and M5, 32 nm on M6
and M7), with the edit's nets on the default rule. The session left no
violation on the 30 edit nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - t20
     - t21
     - Source
   * - Spares used
     - 9
     - 12
     - ``eco_edits.rpt``
   * - Nets rerouted
     - 27
     - 30
     - edit list; sign-off frozen (t21)
   * - Setup at SS, worst register path
     - +4.8 ps
     - +43.0 ps (sign-off +43.1 ps)
     - flow on extracted wires
   * - Hold at FF
     - +12.0 ps
     - +12.0 ps (sign-off +12.0 ps)
     - flow; sign-off
   * - Clock-rule spacing
     - 87 pairs too close
     - none
     - ``make clock-spacing``
   * - Router violations, spliced layout
     - 0
     - 0
     - ``flow/revc1/final.tcl``

The fill decode's path in t21, at SS on the extracted wires:

.. code-block:: text

   517.0 ^ u_pkt_in.s1_packet[16]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   556.7 v spare_c05_nand20/Y (NAND2xp5_ASAP7_75t_L)
   604.1 v spare_c05_buf0/Y (BUFx2_ASAP7_75t_L)
   643.1 ^ spare_c04_nor21/Y (NOR2xp33_ASAP7_75t_L)
   666.1 v spare_c04_nand24/Y (NAND2xp5_ASAP7_75t_L)
   711.1 v spare_c04_buf0/Y (BUFx2_ASAP7_75t_L)
   768.6 v spare_c03_sel0/Y (AO22x1_ASAP7_75t_L)
   847.0 v _10303_/Y (OR5x2_ASAP7_75t_L)
   ...
   43.0   slack (MET)

Sign-off of t21 (``signoff run signoff/zevio_tex_revc1.toml --record -j 10``,
1,211 s, 7.9 GB at most in one process): **SIGNOFF PASS zevio_tex_revc1: 30
passed; not applicable: antenna, levels, faults, record**. Frozen: 0 cells
added, removed, moved or resized, 30 nets rerouted, base layers and clock
tree kept. Power 67.835 mW; on revision C's layout the same workload reads
67.832 mW (``make power-reference``). The project's checks of revision C1
all passed but ``make hold-cells`` (revision C's 2,422 cells and class miss,
pending). Clock: insertion 332.9 and 199.3 ps, skew 29.9 ps, slew 33.0 ps
(``make check-clock REVC1=1``). Equivalence: the edited placed netlist
against revision C1's RTL, and the final netlist against it register by
register, both proved.

The DRC windows that the fix reaches beyond the whole run's draw were checked
afterwards on the same layout (``runs/r16_drc_coverage.rst``).
