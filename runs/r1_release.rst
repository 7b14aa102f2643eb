Run r1: release 1.0
===================

Release 1.0 is commit 449df07. It was cloned afresh beside the
specification's lock and built and checked in three steps:

* ``make signoff SIGNOFF_ARGS=--record`` (19 min 18 s): every stage to the
  GDS and the views, the whole sign-off run, and every project check, all of
  which passed. The recorded figures were those of run s4, which the commit
  already held, so ``runs/signoff.csv`` did not change.
* ``signoff run signoff/zevio_tex.toml --release`` (15 min 52 s): the
  release bars, with the planted latch of the staging file, the committed
  views held to the layout just built, and the figures held to
  ``runs/signoff.csv``.
* ``make handoff RUN=r1 RELEASE=1``: the views in ``build/handoff`` with the
  manifest that ``runs/r1_manifest.txt`` copies.

.. code-block:: text

   make signoff:
   PASS  rtl          7 of 7 items passed, 860 s
   figures: ... setup_slack_ns=0.032234 hold_slack_ns=0.011308 power_mw=67.109 ...
   SIGNOFF PASS zevio_tex: 29 passed; not applicable: frozen, antenna, levels, faults, record

   signoff run --release:
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  faults       1 of 1 items passed, 28 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zevio_tex: 31 passed; not applicable: frozen, antenna, levels

The layout is that of run s4 (the DEF, views and figures are the same), and
the rtl check, which ran out of time in s4, passed with ``patience = 2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
   * - Setup slack, SS; shift mode
     - +32.2 ps; +3.84 ns
   * - Hold slack, FF (flow's final report)
     - +11.3 ps (+12.1 ps)
   * - Clock insertion, skew, port-register skew at SS
     - 275.1 ps, 30.3 ps, 11.2 ps (project check); 10.7 ps (sign-off)
   * - ``scan_en`` settling time, SS and FF
     - 1,173.2 ps, 670.6 ps
   * - Timing models in a small top, setup at SS and hold at FF
     - +515.7 ps, +35.9 ps
   * - Static IR drop VDD, VSS, TT
     - 1.11% (7.8 mV), 1.29% (9.0 mV)
   * - Power, workload at TT
     - 67.1 mW, of which 55.4 mW in the macros
   * - Placed cells, utilization, die area
     - 47,139, 61.2%, 19,978.74 um2
   * - Staging read slack, area, SLVT
     - +76.9 ps, 1,452.0 um2, 0%
   * - Final netlist against the RTL, own equivalence step
     - equivalent (``make equiv-final``)

The staging-file report of the release is ``runs/r1_staging_file_report.rst``,
written by ``scripts/staging_file_report.py``. The hand-off manifest lists
the GDS, the LEF, both timing models, the final netlist, the SPEF for SS and
FF (one extraction, since the kit's rules have one model), the constraints of
both modes written against the layout, the run table and the staging-file
report, each with its size and SHA-256; the run table in it is the one of the
release commit, without this run's row.

Not checked in this run: antenna rules (the kit has none), the 179 DRC
windows that the deck's sampling did not reach, and the memories' own
timing and power, which rest on typical views and an estimate.
