Trials t8 to t18: revision C
============================

Revision C (``zevio_tex_revc``) is revision B with spare clusters, locked
decaps and a double-spacing rule on the clock nets above the leaves. Trials
t8 to t14 were routed to the final layout on 4 and 8 threads; t9 and t13 also
had a whole sign-off run. Trials t15 to t18 were stopped after the clock
tree. ``runs/runs.csv`` has a row for each.

Spare clusters in the channels (t8)
-----------------------------------

The first layout snapped every grid spot to the nearest free sites, which put
three clusters into the 10 um channel between ``u_bank0`` and ``u_bank1`` and
three into that of ``u_bank2`` and ``u_bank3``, beside the macros' pins. The
global routes there reached 141% of what detailed routing can fill (revision
B: 123% nearby), and setup fell to +43.7 ps. Grid spots inside a macro's halo
or a narrow channel now move north past the macro, and spots that meet merge;
the channels keep only their small cluster at the south end. After it (t13),
the worst distance from a standard cell to a cluster is 23.8 um and setup
+52.5 ps at sign-off.

Spare flops as sinks of the tree (t9)
-------------------------------------

With the 41 spare flops on ``gpu_clk`` while the tree was built, the tree
builder made 1,063 buffers in 13 levels, against 556 in 12 for revision B;
the same placement with the spare flops' clock pins taken off gave 516. The
larger tree cost power: t9's sign-off run read 68.64 mW, over the target of
68.1 mW (every other check passed, rebuilt and record aside). The spare flops
now come off the clock while the tree is built and go onto the ungated leaf
whose driver stands nearest (``flow/revc/cts.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - t9
     - t13
   * - Clock buffers built by the tree builder
     - 1,063
     - 516
   * - Workload power at TT (sign-off)
     - 68.64 mW
     - 67.84 mW
   * - Clock power (sign-off)
     - 4.60 mW
     - 3.74 mW

The clock rule and the trunk's delay (t10 to t14)
-------------------------------------------------

On the same layout, routed with and without the rule, the rule took 14.9 ps
(t9 against t10) and 10.3 ps (t13 against t14) out of the mean insertion at
SS, and 10.1 and 5.5 ps at FF. With revision B's two ``HB1xp67`` at the
trunk's head the insertion fell to 318.0 and 190.0 ps (t11), below the
window of 329.8 to 339.8 ps at SS and 193.8 to 203.8 ps at FF. Replacing
either cell with an ``HB2xp67`` was first estimated on t9's routed layout,
then routed:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Trial
     - Trunk head
     - Insertion SS / FF
     - Skew SS, slew TT
   * - t11
     - HB1xp67, HB1xp67
     - 318.0 / 190.0 ps
     - 24.9 ps, 33.2 ps
   * - t12
     - HB2xp67, HB1xp67
     - 331.1 / 197.7 ps
     - 27.0 ps, 31.5 ps
   * - t13
     - HB1xp67, HB2xp67
     - 332.8 / 199.3 ps
     - 29.9 ps, 33.0 ps
   * - t14 (t13, no rule)
     - HB1xp67, HB2xp67
     - 343.1 / 204.8 ps
     - 34.9 ps, 34.3 ps

t13 is nearest the middle of the window at both corners (2.0 ps under 1.2's
insertion at SS and 0.5 ps over at FF), and is the release layout. On t14
the project's clock check failed, on the rule count (217 nets without the
rule) and on the insertion and skew.

Setup against revision B
------------------------

Setup at SS on register paths is +52.5 ps at sign-off, 6.8 ps under revision
B's +59.3 ps. The worst paths are now those from ``tfl_ready``, a south pin
in the channel between ``u_bank0`` and ``u_bank1``, to the tile interface's
flush data registers (+52.2 ps in the flow on sign-off's extraction, against
+65.9 ps for the same group in revision B). The input's hold repair, which
the 5 ps tighter port budgets ask for, placed three hold cells on the path
(78 ps at SS, against 63.5 ps in revision B), the first one ahead of the
input buffer at the pin, and the buffer tree of its 130 loads came out
longer. Revision B's worst group, the filters, gained (``u_filter1`` from
+59.1 to +85.8 ps).

Hold cells (t15 to t18)
-----------------------

``make hold-cells`` on t13 counts 2,422 hold cells: 1,123 for registers from
registers (target 700), 204 for scan inputs (200), 417 for macro inputs (600)
and 674 for input ports (700). The register cells grew in the lanes and the
packet input (``u_lane0`` 62 to 280, ``u_pkt_in`` 89 to 244 against revision
B): with the clusters in, their registers stand further from their clock
gates' other registers, and the tree's repair adds 1,375 hold cells against
revision B's 1,202. The trunk and the rule change little (1,043 to 1,086 on
t11, t12 and t14). Copying clock gates at other distances did worse at the
tree:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Trial
     - Copy reach
     - Gate copies
     - Hold cells at the tree
   * - t13
     - 60 um
     - 57
     - 1,375
   * - t17
     - 40 um
     - 130
     - 1,401
   * - t18
     - 30 um
     - 223
     - 1,453
   * - t15
     - 80 um
     - 38
     - 1,478
   * - t16
     - 120 um
     - 25
     - 1,686

The targets stay missed in the release; ``signoff/pending`` has the row
``zevio_tex_revc-hold-cells``. Hold is met everywhere: +12.0 ps at FF in both
modes at sign-off, ``rst_n`` in shift +16.9 ps.

Correlation (t13)
-----------------

``make correlation REVC=1`` on t13, against its whole sign-off run, reads
(flow minus sign-off, ps; a positive figure is the flow reading more slack):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Compared
     - Flow
   * - Clock arrival at the 1,270 sinks below clock nets over 60 um
     - 0.00
   * - Worst 100 hold at FF, both modes
     - -0.03 to +0.06
   * - Hold at FF below clock nets over 60 um, both modes
     - -10.4 to +0.8
   * - Worst 100 setup at SS, func / shift
     - -7.6 to +1.0 / +1.0 to +1.2
   * - Setup at SS below clock nets over 60 um, both modes
     - -13.8 to +1.2

As for revision B's trial t7, the flow reads no slack more than 1.2 ps better
than sign-off; the larger differences are the flow's timer being more
pessimistic.

Not checked
-----------

Trials t8, t10 to t12 and t14 had no sign-off run; their figures are the
flow's on sign-off's extraction and the project's clock check. The trunk
cells' effect was estimated once on t9's layout by swapping the cells in the
timer, before the routed trials.
