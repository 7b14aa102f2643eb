Run r12: releases 1.0.1 and 1.1
================================

Release 1.0.1 of ``zevio_tex`` and release 1.1 of ``zevio_tex_1100`` are
commit 7dbf22f. It was cloned afresh beside the specification's lock and
built and checked on 15 cores, while DRC runs with further seeds (three at a
time, two cores each) ran beside it:

* ``make signoff SIGNOFF_ARGS=--record`` (2,993 s): both levels, each with
  every stage to the GDS and the views, the whole sign-off run and every one
  of its own checks, all of which passed.
* ``signoff run signoff/zevio_tex.toml --release`` (1,149 s) and
  ``signoff run signoff/zevio_tex_1100.toml --release`` (1,137 s): the
  release bars, with the planted latch of the staging file, the committed
  views held to the layouts just built, and the figures held to the recorded
  ``runs/signoff.csv``.
* ``make handoff RUN=r12 RELEASE=1`` and ``make handoff-1100 RUN=r12
  RELEASE=1`` (18 s each), with the recorded ``runs/signoff.csv`` set aside
  so that the tree was clean: the manifests are ``runs/r12_manifest.txt``
  and ``runs/r12_manifest_1100.txt``, the staging-file reports
  ``runs/r12_staging_file_report.rst`` and ``_1100.rst``.

The whole run took 5,315 s.

.. code-block:: text

   make signoff, zevio_tex:
   PASS  rtl          7 of 7 items passed, 832 s
   figures: ... power_mw=67.631 setup_slack_ns=0.018296 hold_slack_ns=0.004976 ...
   SIGNOFF PASS zevio_tex: 29 passed; not applicable: frozen, antenna, levels, faults, record

   make signoff, zevio_tex_1100:
   PASS  rtl          7 of 7 items passed, 830 s
   figures: ... power_mw=74.185 period_ns=0.909 setup_slack_ns=0.026331 hold_slack_ns=0.011297 ...
   SIGNOFF PASS zevio_tex_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   signoff run --release, zevio_tex:
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  rtl          7 of 7 items passed, 716 s
   PASS  faults       1 of 1 items passed, 35 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zevio_tex: 31 passed; not applicable: frozen, antenna, levels

   signoff run --release, zevio_tex_1100:
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  rtl          7 of 7 items passed, 867 s
   PASS  faults       1 of 1 items passed, 32 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zevio_tex_1100: 31 passed; not applicable: frozen, antenna, levels

The layouts are those of runs z6 and g9 (their DEF files are byte for byte
the same), and the committed views were rebuilt equal in both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0 (r1)
     - 1.0.1
     - 1.1
   * - Setup at SS
     - +32.2 ps
     - +18.3 ps (registers +38.0 ps)
     - +26.3 ps
   * - Hold at FF, functional mode
     - +11.3 ps
     - +11.2 ps
     - +11.3 ps
   * - Hold at FF, shift mode
     - +11.3 ps
     - +5.0 ps (``rst_n`` to the synchronizer)
     - +11.3 ps
   * - Mean clock insertion at SS
     - 274.9 ps
     - 331.7 ps
     - 284.0 ps
   * - Hold cells
     - 4,119
     - 3,833
     - 4,273
   * - SLVT share of cells, staging file
     - 1.3%, 0%
     - 0.5%, 0%
     - 3.0%, 0%
   * - Workload power at TT, leakage
     - 67.1 mW, 1.09 mW
     - 67.6 mW, 1.09 mW
     - 74.2 mW, 1.12 mW
   * - Static IR drop, VDD and VSS
     - 1.11%, 1.29%
     - 1.11%, 1.29%
     - 1.22%, 1.42%
   * - Staging read slack, area
     - +76.9 ps, 1,452 um2
     - +53.6 ps, 1,475 um2
     - +96.6 ps, 1,441 um2
   * - Placed cells
     - 47,139
     - 48,878
     - 49,253

Not judged in this run: antennas (the kit has none), DRC outside the drawn
windows (see the DRC coverage below), the LEF in a top floorplan, and the
grade's timing models at 909 ps, which the small top of the view check timed
at 1,000 ps until commit d7177fc (at 909 ps afterwards: setup +511.6 ps,
hold +36.6 ps).
