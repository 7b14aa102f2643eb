Run r15: release 1.4, with releases 1.0.1, 1.1, 1.2 and 1.3 rebuilt
===================================================================

Release 1.4 of ``zevio_tex`` (revision C, level ``zevio_tex_revc``) is commit
e33fed2, which also rebuilds releases 1.0.1, 1.1, 1.2 and 1.3. The commit was
cloned afresh beside the specification's lock and built and checked on 15
cores from an empty build folder, while a CI run of a later commit (the same
scripts) and DRC runs of revision C's layout with further seeds ran beside
it at lower priority:

* the five layouts, four levels side by side on 4 threads each and the ECO
  level after its base (865 s);
* ``make signoff SIGNOFF_ARGS=--record`` (10,414 s): the five levels in turn,
  each with every stage to the GDS and the views, the whole sign-off run and
  every one of its own checks; it exited with status 2 for the one listed
  miss below;
* ``signoff run signoff/LEVEL.toml --release`` for each level (1,326, 1,681,
  1,814, 1,856 and 1,950 s): the release bars, with the planted latch of the
  staging file, the committed views held to the layouts just built, and the
  figures held to the recorded ``runs/signoff.csv``;
* ``make handoff``, ``handoff-1100``, ``handoff-eco1``, ``handoff-revb`` and
  ``handoff-revc``, each with ``RUN=r15 RELEASE=1`` and the recorded
  ``runs/signoff.csv`` set aside so that the tree was clean (33 to 42 s each):
  the manifests are ``runs/r15_manifest.txt``, ``_1100.txt``, ``_eco1.txt``,
  ``_revb.txt`` and ``_revc.txt``.

The whole run took 20,093 s. A first attempt of r15 on the same commit
ended with a restart of the machine, after its ``make signoff`` and one
release run; its build folder was lost with it, and this run repeated every
step from an empty folder.

.. code-block:: text

   make signoff:
   SIGNOFF PASS zevio_tex: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS zevio_tex_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS zevio_tex_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS zevio_tex_revb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS zevio_tex_revc: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   signoff run --release:
   SIGNOFF PASS zevio_tex: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zevio_tex_1100: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zevio_tex_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS zevio_tex_revb: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zevio_tex_revc: 31 passed; not applicable: frozen, antenna, levels

The DEF files of the five layouts (SHA-256):

.. code-block:: text

   e83dadbb7b063971b9d83f5e9ffa3623601755138694e47e689610a4c4606e30  zevio_tex (1.0.1)
   c41694361ff953562485eb556589b436a50d52a920f431cc96ab0e2084786f90  zevio_tex_1100 (1.1)
   defc54e207c900c9951f56cd98addcfedc6a967e8db7d5c724cf8bd8c8235e8b  zevio_tex_eco1 (1.2)
   575c57ab0b28f063ff9eb7776d4064f70c6cee7b863704867b7ca41179bcb271  zevio_tex_revb (1.3)
   1031c134905dac2585ea3bc881fbfd8552fb75832941708f023c4220ac811d12  zevio_tex_revc (1.4)

The first four are those that a rebuild of r14's record commit (6ced808) gave
earlier the same day, and the ECO level's check of the committed ``[frozen]``
table against its layout passed. Their netlists, LEFs, timing models and SDC
files in the hand-off have the SHA-256 of r14's manifests, and so have the
SPEF files of 1.0.1, 1.1 and 1.2. Revision B's SPEF carries the time of its
writing in its header (``*DATE``), so its SHA-256 differs from r14's; the
timing models written from it match. The GDS files differ from r14's in the
date stamps of their library and cell records; they were not compared
further.

Revision C's DEF is that of trial t13, so the figures of the trials' record
(``runs/t8_revision_c.rst``) are those of this run: sign-off read setup
+52.5 ps at SS, hold +12.0 ps at FF and 67.841 mW, as for t13.

Every project check of the five levels passed but one: ``make hold-cells
REVC=1`` failed, as listed in ``signoff/pending`` (row
``zevio_tex_revc-hold-cells``), with 204 scan-input cells against 200 and
1,123 register cells against 700 (2,422 in all, under 3,833; macro inputs
417 of 600, input ports 674 of 700). Revision C's other checks read:

* clock check: mean insertion 332.8 ps at SS and 199.3 ps at FF (1.2's 334.8
  and 198.8 ps, within 5 ps), skew over all registers 29.9 ps at SS and
  17.6 ps at FF, port registers 16.4 and 10.7 ps, worst clock-pin slew at TT
  33.0 ps; the clock rule on 217 of 217 nets above the leaves, 7,940.8 um
  (M2 24.1, M3 127.2, M4 779.2, M5 1,383.9, M6 3,903.3, M7 1,723.1 um);
* spare report: 33 clusters, 1,068 cells, 41 flops, 1.19% of the
  standard-cell area, worst distance 23.8 um;
* decap count: 16,686 decaps and 2,449.64 um2 before detailed routing and
  in the final layout, the same instances, places and masters;
* scan shift through the 8 chains, the four-state reset on the RTL and the
  netlist, the placed netlist against the patched RTL and the final netlist
  against the placed one (``cloned_gates: allow``), the staging-file report
  (+105.1 ps, 1,466.4 um2, 0% SLVT), the threshold-voltage count (1.1% SLVT
  of 48,727 cells), the ``scan_en`` tree (settling 1,334.0 ps at SS and
  758.3 ps at FF), the drop-in check of the LEF, the latency bench (15
  cycles) and the small top of the timing models (setup +621.4 ps at SS,
  hold +74.8 ps at FF).

Revision C's release run:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 61 s
   PASS  record       18 of 18 items passed, 0 s

DRC: seeds 0 to 10 checked 163 of revision C's 224 windows with no
violation; 61 stay unchecked (``runs/r15_drc_coverage.rst``).
