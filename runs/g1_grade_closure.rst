Runs g1 to g6, g9 and z2 to z6: closing the 1.1 GHz grade
=========================================================

The grade ``zevio_tex_1100`` was built from commit 70715f1 with the level
files of commit 900c39e in the working tree, and changed run by run as below;
runs z2 to z6 rebuilt ``zevio_tex`` with the clock tree changes that the
grade runs found. Each layout was judged by a sign-off run: whole for g1,
timing only for the others (``--only slack`` or ``slack,electrical``, each
with its own ``--out``). Only the layouts of z3 (commit 851d9c6), g6 (commit
900c39e, which commits the grade's level files on 851d9c6) and z6 and g9
(commit 326809d, the same layouts as the release run r12) can be rebuilt from
a commit.

First layout (g1)
-----------------

Synthesis at 909 ps met the period by its own estimate with 3 ps to spare.
With a tree of SLVT buffers and the SLVT rule armed at 10 ps, the repairs
after the tree left no endpoint under 10 ps at SS, so the rule swapped no
cell, and SLVT stayed at 2.8% of the cells (synthesis put it there). The
ready inputs met with room (``tfl_ready`` +32.9 ps with one hold cell of
45.1 ps, ``sts_ready`` +124.6 ps, ``pkt_valid`` +136.5 ps), so their fan-out
was not rebuilt. Sign-off passed every check but two that needed committed
files (the views and the recorded figures), with setup +18.3 ps but hold only
+6.8 ps at FF against +12.1 ps in the flow:

.. code-block:: text

   hold/func/FF 0.006794 ns, u_pkt_in.g_chain[9].g_stage.stored[20]$_DFF_P_/QN
                to u_pkt_in.g_chain[10].g_stage.stored[20]$_DFF_P_/D
   capture clock, flow SPEF:     clkbuf_2_0__f_u_pkt_in__0768_/Y  29.2 ps  at 166.3 ps
   capture clock, sign-off SPEF: clkbuf_2_0__f_u_pkt_in__0768_/Y  38.6 ps  at 177.0 ps

Read into the flow's timer, sign-off's SPEF reproduced its figure, and the
flow's extraction options changed nothing. Only the registers behind the
packet input's stage 10 clock gate differed by more than 2 ps (7.4 to 8.4
ps): the gate's tree drives them over one clock net of 192 um on M6, whose
far end sign-off's extraction gives 9 ps more delay.

Clock wires and the reset bound (g2 to g5)
------------------------------------------

g2 bounded the tree's wires to 60 um (``-distance_between_buffers``). Hold in
the functional mode rose to +11.2 ps, but insertion rose from 239 to 284 ps
at SS, and the bypassed reset synchronizer missed hold in the shift mode by
0.3 ps: its padding at the ``rst_n`` pin also slows the functional reset
paths, which had only 12 ps of setup slack under a bound of half of 909 ps.
g3 tried a delay cell at the synchronizer's own pin; the flow left it, for
the same 12.3 ps of setup. g4 gave the reset the 500 ps bound of
``zevio_tex``, as the port budgets keep their times, and passed: setup +26.3
ps, hold +10.6 ps. g5 relaxed the bound on the tree's wires to 100 um: insertion
fell to 245 ps, but hold fell to +8.7 ps on the packet input's stage 9 gate.

zevio_tex (z2, z3, z6) and the final settings (g6, g9)
------------------------------------------------------

The same nets lay under the worst hold paths of the 1.0.1 candidate (run
r101, +4.2 ps), so the bound on the tree's wires became the default of both
levels. With 100 um ``zevio_tex`` read +8.0 ps (z2); with 60 um and hold
repaired to 13 ps instead of 12, the functional mode read +11.2 ps and the
grade +11.3 ps in both modes (z3, g6).

The release run of these settings (r11, commit 5543c7e) then failed
``zevio_tex`` on one endpoint of the shift mode, which the timing runs of z3
had not yet written when it started:

.. code-block:: text

   fail hold/shift/FF: -0.005504 ns, rst_n to u_reset_sync.sync_n[0]$_DFF_P_/D

The bounded tree hangs the synchronizer's first flop on a leaf 30 ps after
the clock's mean arrival, against which the shift mode times ``rst_n``. On
the global routes the repair left the end, because its padding slows the
functional reset paths too, and their 500 ps bound looked 2.4 ps from
missing there (sign-off read 42.7 ps). A delay cell at the flop's own pin was
refused for the same reason, and padding with ``-allow_setup_violations``
took 40 ps of that bound on the global routes and stopped the flow (z4,
z5). The repair on the extracted wires now times the shift mode's scenes
too (z6, g9): ``zevio_tex`` reads +5.0 ps on that end in the shift mode and
+18.3 ps on its functional bound, and +11.2 ps of hold in the functional
mode. The grade's layout changed by a few cells and read +11.3 ps in both
modes. Run r11 was stopped; r12 is the release run of these settings.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 14 14

   * - Run
     - Settings
     - Setup, SS
     - Hold, FF
     - Hold, flow
     - Insertion, SS
   * - g1
     - SLVT tree, reset bound 454.5 ps
     - +18.3 ps
     - +6.8 ps
     - +12.1 ps
     - 239 ps
   * - g2
     - wires under 60 um
     - +34.3 ps
     - -0.3 ps (shift)
     - +12.0 ps
     - 284 ps
   * - g4
     - reset bound 500 ps
     - +26.3 ps
     - +10.6 ps
     - +12.1 ps
     - 284 ps
   * - g5
     - wires under 100 um, hold margin 13 ps
     - +34.6 ps
     - +8.7 ps
     - +13.1 ps
     - 245 ps
   * - z2
     - ``zevio_tex``, wires under 100 um
     - +24.9 ps
     - +8.0 ps
     - +12.2 ps
     - 
   * - z3
     - ``zevio_tex``, wires under 60 um, margin 13 ps
     - +38.0 ps
     - +11.2 ps (-5.5 ps in shift, r11)
     - +13.1 ps
     - 
   * - g6
     - grade, wires under 60 um, margin 13 ps
     - +26.3 ps
     - +11.3 ps
     - +13.1 ps
     - 
   * - z6
     - ``zevio_tex``, shift mode repaired on the routed wires
     - +18.3 ps
     - +5.0 ps (shift)
     - +11.1 ps
     - 
   * - g9
     - grade, shift mode repaired on the routed wires
     - +26.3 ps
     - +11.3 ps
     - +13.1 ps
     - 

Insertion is sign-off's mean clock arrival at the registers where the run
measured it. The staging group met wherever its slack was read: +83.0 ps in
g1 and +81.6 ps in g4 by the flow's timer, +53.6 ps in z3 and z6 and +96.6 ps
in g6 and g9 on their layouts as their commits rebuild them (``make
staging-report-final``). It was not read in g2, g3, g5, z2, z4 and z5, whose
layouts no commit rebuilds (z4 and z5 stopped before detailed routing), and
the area and SLVT share of g1 and g4 were not taken. What the levers did not
need: the SLVT rule never found an endpoint under its margin, and the ready
inputs' fan-out was never rebuilt.
