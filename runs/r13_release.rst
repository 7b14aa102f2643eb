Run r13: release 1.2, with releases 1.0.1 and 1.1 rebuilt
==========================================================

Release 1.2 of ``zevio_tex`` (level ``zevio_tex_eco1``) is commit 659f1d4,
which also rebuilds releases 1.0.1 and 1.1 unchanged. The commit was cloned
afresh beside the specification's lock and built and checked on 15 cores,
while DRC runs of the ECO layout with further seeds (two at a time, two cores
each, at low priority) and a CI run ran beside it:

* ``make signoff SIGNOFF_ARGS=--record`` (3,976 s): the three levels in turn,
  each with every stage to the GDS and the views, the whole sign-off run and
  every one of its own checks, all of which passed. The ECO level started
  from the layout of ``zevio_tex`` that the first level had just built.
* ``signoff run signoff/LEVEL.toml --release`` for each level (899 s, 777 s
  and 738 s): the release bars, with the planted latch of the staging file, the committed views held
  to the layouts just built, and the figures held to the recorded
  ``runs/signoff.csv``.
* ``make handoff``, ``make handoff-1100`` and ``make handoff-eco1``, each with
  ``RUN=r13 RELEASE=1`` and the recorded ``runs/signoff.csv`` set aside so that
  the tree was clean (16 to 17 s each): the manifests are
  ``runs/r13_manifest.txt``, ``_1100.txt`` and ``_eco1.txt``, and the ECO's
  staging-file report is ``runs/r13_staging_file_report_eco1.rst``.

The whole run took 6,439 s.

.. code-block:: text

   make signoff:
   SIGNOFF PASS zevio_tex: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS zevio_tex_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS zevio_tex_eco1: 30 passed; not applicable: antenna, levels, faults, record
   figures, zevio_tex_eco1: ... cell_area_um2=7655.9 wire_length_um=5.0383e+05 power_mw=68.071
       setup_slack_ns=0.008574 hold_slack_ns=0.00542 ...
   PASS  frozen       10 of 10 items passed, 294 s
   PASS  goals        7 of 7 items passed, 0 s

.. code-block:: text

   signoff run --release:
   SIGNOFF PASS zevio_tex: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zevio_tex_1100: 31 passed; not applicable: frozen, antenna, levels
   zevio_tex_eco1:
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  frozen       10 of 10 items passed, 219 s
   PASS  rtl          7 of 7 items passed, 511 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 28 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zevio_tex_eco1: 32 passed; not applicable: antenna, levels

The layouts of ``zevio_tex`` and ``zevio_tex_eco1`` are byte for byte those of
runs r12 and e7 (their DEF files have the same SHA-256), so the figures of the
run record of the ECO (``runs/e1_alpha_eco.rst``) are those of this run. The
project's checks on the ECO level passed: the scan shift through the 8 chains
(1,091 and 1,092 flops), the four-state reset on the RTL and the netlist, the
floorplan and scan check, equivalence of the final netlist with the patched
RTL, the staging-file netlist, the clock check, the threshold-voltage count
(0.7% SLVT), the frozen table against the layout, the drop-in check of the LEF
(equal to that of 1.0.1), the latency bench (15 cycles) and the small top of
the timing models (setup +517.5 ps at SS, hold +40.1 ps at FF).

The rtl check, with no ``patience`` setting, took 692, 513 and 616 s in
``make signoff`` and 539, 468 and 511 s in the release runs. The routed
picture of the ECO layout is ``runs/layout_eco1.png`` and the picture with its
cells marked ``runs/eco1_cells.png``. DRC beyond the 45 windows of a sign-off
run is in ``runs/r13_drc_coverage.rst``.
