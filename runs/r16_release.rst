Run r16: release 1.5, with releases 1.0.1 to 1.4 rebuilt
========================================================

Release 1.5 of ``zevio_tex`` (revision C1, level ``zevio_tex_revc1``) is
commit 8fefd68, which also rebuilds releases 1.0.1, 1.1, 1.2, 1.3 and 1.4.
The commit was cloned afresh beside the specification's lock and built and
checked on 15 cores from an empty build folder
(``/var/cache/zevio_tex/release_r16.sh``, outside the project):

* ``make signoff SIGNOFF_ARGS=--release`` (5,563 s): the sources, the four
  layouts that start from the RTL side by side, the two ECO levels on their
  starts, then for each level the whole sign-off run with the release bars
  and every one of its own checks, three levels side by side on 5 cores
  each. The release bars held each level's figures to ``runs/signoff.csv``
  (r15's for the five released levels, trial t21's for revision C1),
  planted the latch of the staging file, and held the committed views to the
  layouts just built. It exited with status 2 for the two listed misses
  below.
* ``make handoff``, ``handoff-1100``, ``handoff-eco1``, ``handoff-revb``,
  ``handoff-revc`` and ``handoff-revc1``, each with ``RUN=r16 RELEASE=1``
  (23 to 30 s each): the manifests are ``runs/r16_manifest.txt``,
  ``_1100.txt``, ``_eco1.txt``, ``_revb.txt``, ``_revc.txt`` and
  ``_revc1.txt``.

The whole run took 5,717 s (95 minutes), against 335 minutes for run r15,
which ran the levels one after the other and then a separate release run of
each. A first attempt of r16 on commit 2e9bcc1 was stopped after 70 minutes:
with the levels side by side, make reached the rule of the timing models'
constraints before any stage had made its build folder, so four levels built
their timing models only after their sign-off runs had started, and
``zevio_tex_eco1`` failed the rebuilt check. Commit 8fefd68 makes the folder
first, and this run started again from an empty folder.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release:
   SIGNOFF PASS zevio_tex: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zevio_tex_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS zevio_tex_1100: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zevio_tex_revb: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zevio_tex_revc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zevio_tex_revc1: 32 passed; not applicable: antenna, levels

The DEF files of the six layouts (SHA-256):

.. code-block:: text

   e83dadbb7b063971b9d83f5e9ffa3623601755138694e47e689610a4c4606e30  zevio_tex (1.0.1)
   c41694361ff953562485eb556589b436a50d52a920f431cc96ab0e2084786f90  zevio_tex_1100 (1.1)
   defc54e207c900c9951f56cd98addcfedc6a967e8db7d5c724cf8bd8c8235e8b  zevio_tex_eco1 (1.2)
   575c57ab0b28f063ff9eb7776d4064f70c6cee7b863704867b7ca41179bcb271  zevio_tex_revb (1.3)
   1031c134905dac2585ea3bc881fbfd8552fb75832941708f023c4220ac811d12  zevio_tex_revc (1.4)
   049cc73b28f974888596aa63bf41b756dbdf93b0b0c1a2e1f27ad63877656612  zevio_tex_revc1 (1.5)

The first five are those of run r15, and release 1.2's and revision C1's
checks of their committed ``[frozen]`` tables against their layouts passed.
Revision C1's DEF is that of trial t21. The hand-off netlists, LEFs, timing
models and SDC files of the five released levels have the SHA-256 of r15's
manifests; their GDS files differ in date stamps, revision B's and C's SPEF
in its ``*DATE`` header, and revision C's spare map gained the columns of
the spares used.

.. list-table:: Sign-off figures of run r16
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup at SS
     - Hold at FF
     - Workload power at TT
     - Frozen
   * - ``zevio_tex``
     - +18.3 ps
     - +5.0 ps
     - 67.63 mW
     - n/a
   * - ``zevio_tex_1100``
     - +26.3 ps
     - +11.3 ps
     - 74.19 mW
     - n/a
   * - ``zevio_tex_eco1``
     - +8.6 ps
     - +5.4 ps
     - 68.07 mW
     - 6,829 nets rerouted
   * - ``zevio_tex_revb``
     - +59.3 ps
     - +12.0 ps
     - 67.89 mW
     - n/a
   * - ``zevio_tex_revc``
     - +52.5 ps
     - +12.0 ps
     - 67.84 mW
     - n/a
   * - ``zevio_tex_revc1``
     - +43.1 ps
     - +12.0 ps
     - 67.84 mW
     - 0 cells changed, 30 nets rerouted

Every project check of the six levels passed but two, both listed in
``signoff/pending``: ``make hold-cells REVC=1`` and ``make hold-cells
REVC1=1``, with revision C's 2,422 hold cells, 1,123 for registers against
700 and 204 for scan inputs against 200. Revision C1's own checks passed:
the spare report with its 12 used spares, the decap count (16,686 cells,
those of revision C), the clock check (insertion, skew and slew within 1 ps
of revision C's, 217 of 217 nets with the rule), the clock-rule spacing on
revisions C and C1, the frozen table, the equivalence of the edited placed
netlist with revision C1's RTL and of the final netlist with it, scan shift,
the reset simulation, latency (15 cycles), the staging-file report, the
timing models in a top (``view-top``) and the drop-in check against the LEF
of release 1.0.

Not done in this run: DRC beyond each whole run's draw of 45 windows.
Further seeds on revision C1's layout checked 22 of the 23 windows that the
fix reaches, with no violation; c8r4, 75% over a texel bank, was never drawn
(``runs/r16_drc_coverage.rst``).
