Run r14: release 1.3, with releases 1.0.1, 1.1 and 1.2 rebuilt
==============================================================

Release 1.3 of ``zevio_tex`` (revision B, level ``zevio_tex_revb``) is commit
ffd14a9, which also rebuilds releases 1.0.1, 1.1 and 1.2. The commit was
cloned afresh beside the specification's lock and built and checked on 15
cores, while DRC runs of revision B with further seeds (two at a time, two
cores each, at low priority) and a CI run ran beside it:

* ``make signoff SIGNOFF_ARGS=--record`` (4,725 s): the four levels in turn,
  each with every stage to the GDS and the views, the whole sign-off run and
  every one of its own checks, all of which passed.
* ``signoff run signoff/LEVEL.toml --release`` for each level (828, 845, 876
  and 868 s): the release bars, with the planted latch of the staging file,
  the committed views held to the layouts just built, and the figures held to
  the recorded ``runs/signoff.csv``.
* ``make handoff``, ``handoff-1100``, ``handoff-eco1`` and ``handoff-revb``,
  each with ``RUN=r14 RELEASE=1`` and the recorded ``runs/signoff.csv`` set
  aside so that the tree was clean (14 to 16 s each): the manifests are
  ``runs/r14_manifest.txt``, ``_1100.txt``, ``_eco1.txt`` and ``_revb.txt``,
  and revision B's staging-file report is
  ``runs/r14_staging_file_report_revb.rst``.

The whole run took 8,202 s.

.. code-block:: text

   make signoff:
   SIGNOFF PASS zevio_tex: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS zevio_tex_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS zevio_tex_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS zevio_tex_revb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures, zevio_tex_revb: ... cell_area_um2=7424.6 wire_length_um=4.8797e+05 power_mw=67.892
       setup_slack_ns=0.059251 hold_slack_ns=0.012046 ...

.. code-block:: text

   signoff run --release:
   SIGNOFF PASS zevio_tex: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zevio_tex_1100: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zevio_tex_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS zevio_tex_revb: 31 passed; not applicable: frozen, antenna, levels
   zevio_tex_revb:
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 28 s
   PASS  record       18 of 18 items passed, 0 s

The DEF files of ``zevio_tex``, ``zevio_tex_1100`` and ``zevio_tex_eco1`` have
the SHA-256 of those of run r13, and the ECO level's check of the committed
``[frozen]`` table against its layout passed; their netlists, LEFs and timing
models are those of r13 too, and their GDS files differ from r13's only in
the date stamps of their library and cell records. Revision B's DEF has the
SHA-256 of trial t7's, so the figures of the trials' record
(``runs/t1_revision_b.rst``) are those of this run. The hand-off of the grade
now carries its own functional constraints (909 ps), where r12 and r13 gave it
those of ``zevio_tex``.

Revision B's own checks all passed: the scan shift through the 8 chains
(1,091 and 1,092 flops), the four-state reset on the RTL and the netlist, the
floorplan and scan check, the placed netlist against the patched RTL and the
final netlist against the placed one (``cloned_gates: allow``), the
staging-file netlist, the clock check with its targets (insertion 331.0 and
200.5 ps, skew 27.0 ps at SS, clock-pin slew 34.0 ps at TT), the hold-cell
targets (2,066 cells), the threshold-voltage count (0.6% SLVT), the
``scan_en`` tree (settling 1,372 ps at SS), the drop-in check of the LEF, the
latency bench (15 cycles) and the small top of the timing models (setup
+585.8 ps at SS, hold +58.2 ps at FF).

Setup at SS by register group (``make setup-groups`` on sign-off's
parasitics), against 1.0.1 and 1.2:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 1.0.1
     - 1.2
     - 1.3
   * - tile write requests
     - +178.8 ps
     - +8.5 ps
     - +111.8 ps
   * - tile write data
     - +57.5 ps
     - +35.6 ps
     - +67.2 ps
   * - post units
     - +36.9 ps
     - +40.4 ps
     - +64.6 ps
   * - packet input
     - +66.9 ps
     - +35.5 ps
     - +76.8 ps

Worst hold by kind of path at FF (``make hold-classes``, both modes): every
class has at least +12.1 ps in the flow's timer on sign-off's parasitics
(registers +12.1 ps, scan inputs +12.3 ps, macro inputs +14.9 ps, input and
output ports +21.9 ps, ``rst_n`` into the synchronizer in shift +28.5 ps);
sign-off reads +12.0 ps at worst and +29.6 ps on ``rst_n`` in shift.

DRC: seeds 0 to 10 checked 160 of the 224 windows of revision B with no
violation (``runs/r14_drc_coverage.rst``); 64 stay unchecked.
