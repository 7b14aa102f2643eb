DRC coverage of the release layouts of run r12
==============================================

The sign-off DRC deck checks 45 of the die's 224 windows in a run, drawn by a
seed; seed 0 is the draw of a whole sign-off run. The windows are the die
divided into 28 columns and 8 rows (9.861 x 9.045 um), named cCrR from the
south-west corner. Further seeds were run with
``signoff run signoff/LEVEL.toml --only drc --seed N -j 2``, three at a
time, on the layouts of commit 7dbf22f (the release layouts of run r12, the
same GDS files), and ``scripts/drc_coverage.py`` placed each run's window
clips on the grid. Every run passed with no violation.

.. list-table::
   :header-rows: 1
   :widths: 22 28 16 16 18

   * - Layout
     - Seeds run
     - Windows checked
     - Never checked
     - Result
   * - ``zevio_tex`` 1.0.1
     - 0, 1, 2, 3, 4, 6, 8
     - 145 of 224
     - 79
     - 0 violations in every run
   * - ``zevio_tex_1100`` 1.1
     - 0, 1, 2, 3, 4, 6
     - 136 of 224
     - 88
     - 0 violations in every run
   * - 1.0.1 candidate (r101, e13221f)
     - 0 to 9
     - 156 of 224
     - 68
     - 0 violations in every run

A seed does not draw the same windows on every layout: on these layouts a
seed shared 37 to 45 of its windows with the same seed on the candidate's. The
runs stopped for time, while seeds still added windows, so the windows below
are unchecked, not unreachable. Most of them lie on the die's edge or over a
macro (59 of 79 for 1.0.1, 65 of 88 for 1.1), where draws land less often:
column c0 on the west edge was never drawn on any layout, and column c27 on
the east edge once.

Windows never checked, ``zevio_tex``: c0r0 c0r1 c0r2 c0r3 c0r4 c0r5 c0r6 c0r7 c1r1 c1r4 c1r5 c1r6 c1r7 c2r0 c2r1 c2r2 c4r0 c4r1 c4r4 c5r1 c5r7 c6r0 c6r1 c8r0 c8r2 c8r3 c8r4 c9r0 c9r1 c9r2 c10r4 c11r1 c11r2 c11r3 c12r1 c13r0 c14r1 c15r1 c15r2 c15r3 c15r4 c15r5 c16r0 c16r2 c16r3 c16r5 c16r6 c17r3 c18r1 c18r3 c18r4 c19r1 c19r2 c19r3 c19r4 c20r3 c22r0 c23r4 c23r5 c23r7 c24r0 c24r5 c25r0 c25r1 c25r2 c25r3 c26r1 c26r4 c26r5 c26r6 c26r7 c27r0 c27r1 c27r2 c27r3 c27r4 c27r5 c27r6 c27r7 

Windows never checked, ``zevio_tex_1100``: c0r0 c0r1 c0r2 c0r3 c0r4 c0r5 c0r6 c0r7 c1r4 c1r5 c1r6 c1r7 c2r0 c2r1 c2r2 c2r3 c4r0 c4r1 c4r4 c4r6 c5r0 c5r1 c5r7 c6r0 c6r1 c6r4 c8r0 c8r2 c8r3 c8r4 c8r7 c9r0 c9r1 c9r2 c9r3 c10r2 c10r4 c11r1 c11r2 c11r3 c12r1 c12r2 c13r0 c14r1 c15r1 c15r2 c15r3 c15r4 c15r5 c16r2 c16r3 c16r4 c16r5 c16r6 c17r3 c18r1 c18r2 c18r3 c18r4 c19r1 c19r2 c19r3 c19r4 c20r3 c21r4 c22r0 c22r6 c23r5 c23r7 c24r0 c24r1 c24r5 c25r0 c25r1 c25r2 c25r3 c26r1 c26r5 c26r6 c26r7 c27r0 c27r1 c27r2 c27r3 c27r4 c27r5 c27r6 c27r7 
