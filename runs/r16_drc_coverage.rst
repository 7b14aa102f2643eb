DRC coverage of revision C1
===========================

The sign-off DRC deck checks 45 of the die's 224 windows in a run, drawn by a
seed; seed 0 is the draw of a whole sign-off run. The windows are the die
divided into 28 columns and 8 rows (9.861 x 9.045 um), named cCrR from the
south-west corner. The draw follows the seed and the die alone: revision C1's
whole run drew the 45 windows of revision C's in run r15.

``scripts/eco_windows.py`` lists the windows that the fix reaches: those
that hold a point of a net whose wires differ from revision C's layout. The
fix's 30 nets reach 23 windows (c7r4 c7r5 c8r4 c8r5 c9r4 c9r5 c10r0 to c10r5
c11r4 c11r5 c12r4 c12r5 c13r1 c13r3 c13r4 c13r5 c14r3 c14r4 c14r5), because
the ten count registers' ``QN`` nets were routed anew end to end. The seeds
were chosen by the windows they draw: seeds 1, 4, 5 and 11 to 36 (27 and 28
aside) were started and stopped once their window clips were written, and
the windows that the clips hold were read, which is no DRC check; the seeds
that add fix windows ran to the end with
``signoff run signoff/zevio_tex_revc1.toml --only drc --seed N -j 1`` (seeds
2, 3, 6, 18 and 19) on the layout of trial t21, whose DEF run r16 rebuilt
with the same SHA-256, and seed 0 is run r16's own. ``scripts/drc_coverage.py``
placed each run's window clips on the grid. Every run passed with no
violation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Seeds run
     - Windows checked
     - Fix windows checked
     - Result
   * - 0 (run r16), 2, 3, 6, 18 and 19
     - 146 of 224
     - 22 of 23
     - 0 violations in every run

The windows added by seed, in order: 45, 30, 25, 21, 14 and 11. The fix
window c8r4 (x 78.9 to 88.7 um, y 36.2 to 45.2 um) lies 75% over the macro
``u_bank0.u_ram``, and none of the 36 seeds whose draws were read drew it;
it is unchecked, not unreachable.
