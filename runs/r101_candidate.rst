Run r101: first release candidate of 1.0.1
==========================================

Commit e13221f holds the fix of the rtl check (the aligner's, lanes' and
packet input's register arrays declared packed), the north and south pins
fixed where release 1.0 put them, and the equivalence of the new RTL with
that of release 1.0. A clean clone of it beside the specification's lock went
through ``make signoff SIGNOFF_ARGS=--record`` (1,257 s) and
``signoff run signoff/zevio_tex.toml --release`` (935 s) on 15 cores, side by
side with grade runs. Both passed:

.. code-block:: text

   make signoff:
   PASS  rtl          7 of 7 items passed, 602 s
   figures: ... power_mw=67.352 setup_slack_ns=0.043933 hold_slack_ns=0.004231 ...
   SIGNOFF PASS zevio_tex: 29 passed; not applicable: frozen, antenna, levels, faults, record

   signoff run --release:
   PASS  rtl          7 of 7 items passed, 567 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  faults       1 of 1 items passed, 35 s
   SIGNOFF PASS zevio_tex: 31 passed; not applicable: frozen, antenna, levels

The rtl check had no ``patience`` setting and passed in both runs, as it did
alone on the same layout (326 s on an idle machine, 363 s beside a whole
sign-off run). ``make handoff RELEASE=1`` refused the tree, because the
recorded figures had changed ``runs/signoff.csv``.

The candidate was not released. Its hold slack at FF was +4.2 ps against
+11.3 ps in release 1.0, although the flow's own final report read +12.2 ps:

.. code-block:: text

   hold/func/FF 0.004231 ns, u_lane1.g_queue[0].stored[0]$_DFF_P_/QN to u_lane1.pixel_s5[0]$_DFF_P_/D

With sign-off's SPEF read into the flow's timer, five ``u_lane1.pixel_s5``
registers read 8.1 to 9.2 ps less hold slack than with the flow's, and no
other endpoint more than 2.4 ps less. Their capture clock comes through a
lane clock gate and a clock net of about 190 um, whose far end sign-off's
extraction gives more delay. Release 1.0 had met +11.3 ps only because no
such net lay under its worst hold paths. The fix (run g6 and the grade
record) bounds the clock tree's wires to 60 um and repairs hold to 13 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r1)
     - Candidate (r101)
   * - Setup at SS
     - +32.2 ps
     - +43.9 ps
   * - Hold at FF, sign-off
     - +11.3 ps
     - +4.2 ps
   * - Hold at FF, flow
     - +12.1 ps
     - +12.2 ps
   * - Workload power
     - 67.1 mW
     - 67.4 mW
   * - rtl check
     - 860 s, ``patience = 2``
     - 567 to 602 s, no ``patience``
