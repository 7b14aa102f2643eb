Run h1: the timing ECO stage repairs hold in both modes
=======================================================

``make eco`` runs ``flow/eco.tcl``, the scripted repair of late violations on
the routed database. Up to commit 9ed482c it padded hold to a fixed 2 ps and
read the functional constraints only, so a path left a few ps above zero
after a late resize was not padded and the shift mode was never timed.
Commit 622b438 repairs hold to the level's margin (13 ps for ``zevio_tex``)
at FF in both modes, with the shift mode's scenes defined as the routing
stage defines them, and reads the parasitics before the constraints as
sign-off does.

Both versions of the stage were run on the same database, the routed layout
of release 1.0.1 as commit 622b438 rebuilds it (its DEF is that of runs r12
to r16 byte for byte), each with ``make eco`` in a build folder of its own
and eight threads. Run h1 is the stage of 622b438; its staging figures come
from ``make staging-report-eco``.

Endpoints under 13 ps of hold at FF on the routed 1.0.1 layout, read in both
modes with sign-off's parasitics order, by the flow's timer:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Mode
     - Before the stage
     - After h1
   * - ``u_reset_sync.sync_n[0]$_DFF_P_/D`` (from ``rst_n``)
     - shift
     - +6.9 ps
     - +6.9 ps
   * - ``u_pkt_in.port_packet[77]$_DFF_P_/D``
     - func, shift
     - +11.3 ps
     - 13 ps or more
   * - six scan enables of ``u_pkt_in.g_chain[7]`` to ``g_chain[9]``
     - shift
     - +11.5 to +12.9 ps
     - 13 ps or more

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage of 9ed482c
     - Stage of 622b438 (h1)
   * - Hold endpoints under the margin that the stage saw
     - none (functional mode, 2 ps)
     - 8 (both modes, 13 ps)
   * - Cells added
     - 0
     - 3 hold buffers
   * - Router violations
     - 0
     - 0
   * - Worst setup at SS, worst hold at FF, by the flow
     - +10.9 ps, +13.1 ps (functional only)
     - +18.3 ps, +6.9 ps (both modes)
   * - Staging read slack, cell area, SLVT share
     - not taken
     - +53.6 ps, 1,474.8 um2, 0.0%

The one endpoint left under the margin is the input from ``rst_n`` to the
bypassed reset synchronizer in the shift mode, which the repair could not
pad to 13 ps, as on the released layout (+5.0 ps in sign-off, an open item
of release 1.0.1). The setup figures differ because the earlier stage read
the constraints before the parasitics, so the port delays counted from a
mean clock arrival without wires. The stage took 99 s with its GDS and
staging report.

Not run: sign-off on the layout of h1. No release layout passes through this
stage.
