DRC coverage of revision C
==========================

The sign-off DRC deck checks 45 of the die's 224 windows in a run, drawn by a
seed; seed 0 is the draw of a whole sign-off run. The windows are the die
divided into 28 columns and 8 rows (9.861 x 9.045 um), named cCrR from the
south-west corner. The layout of revision C (trial t13, the same DEF as the
release run r15) was checked by
``signoff run signoff/zevio_tex_revc.toml --only drc --seed N -j 2``, two at a
time at low priority, and ``scripts/drc_coverage.py`` placed each run's window
clips on the grid:

* seeds 0 to 5 beside a first attempt of the release run, which a restart of
  the machine ended; their run folders went with it, and their tally below
  is that of the coverage report written then;
* seeds 6 to 10 beside the release run r15 itself (3,637 to 4,165 s each,
  at most three at a time), on the layout rebuilt from the release commit,
  whose DEF has the same SHA-256; the windows that they drew were taken out
  of the earlier list of unchecked windows.

Every run passed with no violation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Seeds run
     - Windows checked
     - Result
   * - 0 to 5
     - 137 of 224
     - 0 violations in every run
   * - 0 to 10
     - 163 of 224
     - 0 violations in every run

The windows added by seed, in order: 45, 32, 23, 18, 10, 9, 9, 4, 3, 4 and
6. The windows below are unchecked, not unreachable. Of the 61 windows that no seed
drew, 27 lie on the die's edge, 26 others lie at least in part over a macro,
and 8 are inner windows clear of the macros.

Windows never checked (61):
c0r0 c0r1 c0r2 c0r3 c0r4 c0r5 c0r6 c0r7 c1r0 c1r1 c1r5 c1r6 c1r7 c2r0 c2r1
c2r2 c4r6 c8r0 c8r2 c8r3 c8r4 c9r0 c9r1 c9r2 c10r4 c11r1 c11r3 c12r1 c13r0
c15r1 c15r2 c15r4 c16r0 c16r2 c16r3 c16r5 c18r3 c18r4 c19r1 c19r2 c19r3 c19r4
c22r0 c22r6 c23r7 c24r0 c24r1 c25r0 c25r1 c25r2 c25r3 c26r5 c26r6 c26r7 c27r0
c27r1 c27r2 c27r3 c27r4 c27r6 c27r7
