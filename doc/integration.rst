ZEVIO-TEX integration notes
===========================

ZEVIO-TEX is delivered as one flat ASAP7 hard macro, instanced once per
shader core. It abuts the shader core on its north edge and reaches the L2
through repeaters on its south edge. It comes in two grades of the same RTL
and slot: ``zevio_tex`` (release 1.0.1) at 1.0 GHz and ``zevio_tex_1100``
(release 1.1) at 1.1 GHz. Release 1.2 (level ``zevio_tex_eco1``) is release
1.0.1 with the alpha test added as a functional ECO on its layout, release
1.3 (``zevio_tex_revb``) is that function on a layout of its own, and release
1.4 (``zevio_tex_revc``) is release 1.3 with spare cells for metal-only
fixes; releases 1.2 to 1.4 have the alpha test (section Release 1.2). All
five macros are named ``zevio_tex``, with the same outline, pins and supply
pins, so any of them drops into the slot. This note gives
what the chip level receives and what it must provide. Figures name the run
that measured them; runs are listed in ``runs/runs.csv``.

Hand-off views
--------------

``make handoff RUN=NAME`` collects the views of the layout that
``make signoff`` builds into ``build/handoff``, with ``MANIFEST.txt`` giving
each file's size and SHA-256, the commit and the run; ``make handoff-1100``
does the same for the grade into ``build/handoff_1100``, whose files are named
``zevio_tex_1100.*``. The LEF and both timing models of each grade are also
committed under ``views/``, and every whole sign-off run holds them to the
layout it has just built.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``zevio_tex.gds``
     - the routed block merged with the kit's cell layouts
   * - ``zevio_tex.lef``
     - abstract of the routed block, every layer it uses blocked but for the
       pins
   * - ``zevio_tex_ss.lib``, ``zevio_tex_ff.lib``
     - timing models at SS and FF, each written in a session with its corner
       alone, from constraints without the driving cells
   * - ``zevio_tex.v``
     - the final netlist, with the scan chains, clock tree and hold cells
   * - ``zevio_tex_ss.spef``, ``zevio_tex_ff.spef``
     - parasitics of the routed block; the kit's extraction rules have one
       model, so both files hold one extraction
   * - ``zevio_tex_func.sdc``, ``zevio_tex_shift.sdc``
     - the block's constraints of each mode, written against the routed
       layout, so that they stand without the procedures that
       ``constraints/*.sdc`` source
   * - ``runs.csv``
     - the run table
   * - ``staging_file_report.rst``
     - the staging file's worst read path, slack, area, cell classes and SLVT
       share

``make check-views`` reads the LEF against the die and the routed netlist,
and each timing model against its corner. ``make view-top`` reads the two
timing models into a small top with a register on every block pin and times
it with an ideal clock at the grade's period: in run r12 setup had 568.2 ps
of slack at SS and hold 39.0 ps at FF for 1.0.1, and 511.6 ps and 36.6 ps for
1.1 (timed after the run, once the check took the grade's period; the run
itself timed the grade's models at 1,000 ps). The LEF has not been placed in
a top floorplan.

Pins
----

Every signal pin is on M4 (west edge) or M5 (north and south edges), and the
supply pins are the straps on M8 and M9. The pin table, with each pin's edge,
layer, center and size, is generated from the LEF of the release by
``scripts/pin_table.py`` (``make pin-table``) into ``doc/pins.rst``. The pins
of both grades are those of release 1.0: the north and south pins are fixed
from its LEF, and ``make check-dropin`` holds the grade's LEF to that of
``zevio_tex`` (size, pins, directions, layers, shapes and supply pins; passed
in run r12).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - north
     - ``pkt_*`` and ``sts_*``, over the middle third
   * - south
     - ``fill_*``, ``tld_*`` and ``tfl_*``, over the middle third
   * - west
     - ``gpu_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
       and ``scan_out[7:0]``, ``gpu_clk`` lowest, just above the tile macro

Clock
-----

``gpu_clk`` is the block's only clock, at 1.0 GHz (``zevio_tex``) or 1.1 GHz
(``zevio_tex_1100``) in functional mode and 100 MHz in scan shift. Its tree
starts at the pin. The chip's tree must bring the clock to the ``gpu_clk`` pin
so that the shader core's and the L2 repeaters' registers see it when the
block's port registers do, that is the block's insertion delay after the
pin's arrival. The grades differ here, so a chip that swaps one for the other
must rebalance its tree by the difference:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure, run r12
     - 1.0.1, SS
     - 1.0.1, FF
     - 1.1, SS
     - 1.1, FF
   * - mean insertion at the registers
     - 330.4 ps
     - 196.5 ps
     - 281.7 ps
     - 183.2 ps
   * - skew over all registers
     - 33.6 ps
     - 21.0 ps
     - 24.7 ps
     - 19.8 ps
   * - port registers, farthest from the mean
     - 18.9 ps
     - 12.0 ps
     - 10.0 ps
     - 11.5 ps

Release 1.0 had 275.1 ps at SS and 168.1 ps at FF (run s4). Both grades bound
the tree's wires to 60 um, which added insertion; the grade's tree is built of
SLVT buffers, which took some of it back.

The timing models carry the insertion in their clock tree path arcs, so a top
timed with them balances to it.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. An input
budget is the time after the clock edge at which the input arrives at the
pin, and an output budget the time before the next edge that the outside
needs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Mode
     - Input arrives
     - Output needed
   * - ``pkt_*``, ``sts_*``
     - ``func``
     - 0 to 450 ps
     - 450 ps before the edge
   * - ``fill_*``, ``tld_*``, ``tfl_*``
     - ``func``
     - 0 to 500 ps
     - 550 ps before the edge
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 0 to 500 ps
     - 500 ps before the edge
   * - every pin
     - ``shift``
     - 0 to 5 ns
     - 5 ns before the edge

The budgets are the same times for both grades, since the routes to both
neighbours keep their length in the slot. ``rst_n`` is asynchronous in
functional mode and reaches only the synchronizer, bounded to 500 ps in both
grades. ``scan_en`` and ``test_mode`` are held at 0 in functional mode.

Hold margin
-----------

Hold inside the block is repaired to 13 ps at FF over the 8 ps of
uncertainty, in both grades and both modes, because a top that times the
block flat reads hold inside it a few ps worse than the block alone. Release
1.0 promised the chip about 12 ps for that (+11.3 ps in sign-off, run s4).
In run r12 sign-off read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hold at FF, run r12
     - 1.0.1
     - 1.1
   * - functional mode, every register
     - +11.2 ps
     - +11.3 ps
   * - shift mode, every register but one
     - +11.2 ps
     - +11.3 ps
   * - shift mode, ``rst_n`` to the synchronizer's first flop
     - +5.0 ps
     - above +11.3 ps

The one exception keeps less: in ``zevio_tex`` the input from ``rst_n`` to
the bypassed reset synchronizer has only +5.0 ps of hold in the shift mode.
Its padding also slows the functional reset paths, which keep +18.3 ps on
their 500 ps bound. A tester or chip path that drives ``rst_n`` in the shift
mode must not arrive earlier than the clock's mean arrival at the registers
less 5 ps. The chip level keeps the margin for itself elsewhere and needs no
hold cells inside the block.

Reset
-----

``rst_n`` is asynchronous at the pin. The chip's reset must hold it low for
at least four cycles of ``gpu_clk``, so that three or more edges sample it
low. The L2 ends of the fill, tile load and flush streams must be reset
together with the block, because a burst that loses one end's framing shifts
every later transfer. The shader core's packet
and status stream ends must be reset with ``rst_n`` as well: while it is low
they hold ``pkt_valid`` and ``sts_ready`` low, drop the packet that they were
offering and every command whose status word is outstanding, and after it the
shader core sends the primitive state before its next pair. A packet held on
the stream across a reset would enter ahead of the new state and be drawn with
the state of reset. The interface specification (Reset) gives the edges.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz, of
1,070 flops (chains 3 and 7) or 1,069 flops (the others), 8,554 in all. The
scan flops pass on their state inverted, so a bit leaves a chain of 1,069
flops complemented and a chain of 1,070 as it went in, one chain length
later; ``make scan-sim`` traces each chain's length and parity in the final
netlist and shifts patterns through it. The reset synchronizer's first flop
is not on a chain.

The tester sets ``test_mode`` first and holds it for the whole test. It
bypasses the reset synchronizer, so ``rst_n`` resets the logic directly, and
lets each chain's last flop through to ``scan_out``. ``scan_en`` high shifts,
and low captures. It must settle at the pin at least 1.3 ns before the next
clock edge in ``zevio_tex`` and 1.2 ns in ``zevio_tex_1100``, counted against
the clock's mean arrival at the registers, so that every flop and clock gate
sees it (1,244.2 ps at SS and 740.8 ps at FF for 1.0.1, 1,169.4 ps and 643.3
ps for 1.1, run r12, by ``make check-scan-enable``); release 1.0 needed
1.2 ns. The shift mode gives it 5 ns. A change right at the clock's mean
arrival still meets hold, by 15.7 ps (1.0.1) and 14.2 ps (1.1) at FF.
``scan_out`` is 0 whenever ``test_mode`` is low. After the test, ``scan_en`` and then ``test_mode`` return to 0, and the
block must be reset through ``rst_n`` before functional use; ``rst_n`` may
stay low while they change.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the straps on M8 and M9, with 13 pin
shapes of each net on M9 at a 21.6 um pitch, the same in both grades. At the
workload of the testbench, at TT, sign-off reads (run r12):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Power at TT
     - 1.0 (s4)
     - 1.0.1
     - 1.1
   * - whole block
     - 67.1 mW
     - 67.6 mW
     - 74.2 mW
   * - eight macros, Liberty and the configured estimate
     - 55.4 mW
     - 55.3 mW
     - 60.8 mW
   * - logic (flops and combinational cells)
     -
     - 8.6 mW
     - 9.2 mW
   * - clock tree
     -
     - 3.7 mW
     - 4.2 mW
   * - leakage, part of the whole
     - 1.09 mW
     - 1.09 mW
     - 1.12 mW

The macros' share rests on their typical views and on the estimate that the
sign-off configuration adds (22 mW at 1.0 GHz, 24.2 mW at 1.1 GHz), because
the memories have typical views only. The grade's SLVT cells (3.0% of its
cells, the clock tree's buffers most of them) add 2.7% to the leakage.

With each net fed ideally over its M9 pin shapes, the static drop inside the
block is at most:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rail, run r12
     - 1.0.1
     - 1.1
   * - ``VDD``
     - 7.8 mV (1.11% of 0.7 V)
     - 8.6 mV (1.22%)
   * - ``VSS``
     - 9.0 mV (1.29%)
     - 9.9 mV (1.42%)
   * - left to the chip grid within 3%, ``VDD``
     - 13.2 mV
     - 12.4 mV
   * - left to the chip grid within 3%, ``VSS``
     - 12.0 mV
     - 11.1 mV

The worst node of both is at the east colour tile macro ``u_color1``. This is
the block's drop measured from its M9 pins, and the chip grid's own drop to
those pins comes on top of it. The grade draws about 10% more current, so the
share of the 3% left to the chip grid is smaller for the grade than for
``zevio_tex``: 0.8 mV less on ``VDD`` and 0.9 mV less on ``VSS``. A chip grid
that just met the share of 1.0.1 would carry the grade's 10% more current
too, and leave each of the grade's rails at about 3.3% in all. The
own analysis of run r12 (``make ir-breakdown``) gives the current that each
M9 pin shape draws, for the chip grid's analysis; the M8 pin shapes were not
fed in either analysis.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 14 16 14 14

   * - Pin
     - VDD strap x (um)
     - 1.0.1 (mA)
     - 1.1 (mA)
     - VSS strap x (um)
     - 1.0.1 (mA)
     - 1.1 (mA)
   * - 1
     - 8.76
     - 13.08
     - 14.42
     - 6.16
     - 11.98
     - 13.20
   * - 2
     - 30.36
     - 11.40
     - 12.55
     - 27.76
     - 11.80
     - 12.99
   * - 3
     - 51.96
     - 2.60
     - 2.63
     - 49.36
     - 3.06
     - 3.17
   * - 4
     - 73.56
     - 4.12
     - 4.45
     - 70.96
     - 3.71
     - 3.95
   * - 5
     - 95.16
     - 7.63
     - 8.41
     - 92.56
     - 7.67
     - 8.46
   * - 6
     - 116.76
     - 7.76
     - 8.50
     - 114.16
     - 7.77
     - 8.51
   * - 7
     - 138.36
     - 3.81
     - 4.21
     - 135.76
     - 3.97
     - 4.35
   * - 8
     - 159.96
     - 7.79
     - 8.64
     - 157.36
     - 7.55
     - 8.39
   * - 9
     - 181.56
     - 7.62
     - 8.47
     - 178.96
     - 7.53
     - 8.36
   * - 10
     - 203.16
     - 3.75
     - 4.24
     - 200.56
     - 4.29
     - 4.85
   * - 11
     - 224.76
     - 2.79
     - 2.92
     - 222.16
     - 2.56
     - 2.67
   * - 12
     - 246.36
     - 11.71
     - 12.75
     - 243.76
     - 10.96
     - 11.91
   * - 13
     - 267.96
     - 12.55
     - 13.80
     - 265.36
     - 13.78
     - 15.15
   * - total
     -
     - 96.61
     - 105.98
     -
     - 96.61
     - 105.98


Latency
-------

A pair accepted on a conflict-free stream writes the tile 15 cycles later,
against the limit of 22. Under bank conflicts, pairs that are already
accepted can wait in the scheduler, and the write came up to 25 cycles after
acceptance in the latency bench (two banks asked twice in every pair). A
tile-hazard scoreboard that must cover streams with conflicts has to allow
for that.

Release 1.2
-----------

Release 1.2 adds the alpha test of the interface specification to release
1.0.1: the alpha state packet (type 7) sets a function and a reference, and a
pixel whose source alpha fails the test writes neither color nor depth. The
grade ``zevio_tex_1100`` keeps the function of release 1.1, in which type 7 is
malformed. A shader core built to 1.0.1 sees no difference as long as it
sends no malformed packet: the alpha state resets to ``always``, and every
such stream gives the same tiles, status words, macro accesses and cycles.
Only a type 7 packet behaves differently: it no longer returns an error
status word, and it does not hold the packet stream, as no state packet does.

Release 1.2 was built as an ECO on the routed layout of 1.0.1, so its LEF is
that of 1.0.1 and 1.0, byte for byte (``make check-dropin ECO=1``), and the
chip's floorplan, supply grid and pin routes need no change. Its timing
models, netlist, SPEF and GDS are its own (``make handoff-eco1`` collects them
into ``build/handoff_eco1``, named ``zevio_tex_eco1.*``), and these figures
differ from 1.0.1 (run e7, the same layout as the release run r13):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0.1 (r12)
     - 1.2 (e7)
   * - mean insertion at the registers, SS and FF
     - 330.4 ps, 196.5 ps
     - 334.8 ps, 198.8 ps
   * - skew over all registers, SS and FF
     - 33.6 ps, 21.0 ps
     - 65.6 ps, 44.1 ps
   * - port registers, farthest from the mean, SS and FF
     - 18.9 ps, 12.0 ps
     - 24.7 ps, 12.8 ps
   * - hold at FF, functional mode, every register
     - +11.2 ps
     - +10.8 ps
   * - hold at FF, shift mode, ``rst_n`` to the synchronizer
     - +5.0 ps
     - +5.4 ps
   * - ``scan_en`` settling before the clock, SS and FF
     - 1,244.2 ps, 740.8 ps
     - 1,252.5 ps, 745.8 ps
   * - scan chains
     - 1,069 and 1,070 flops, 8,554 in all
     - 1,091 and 1,092 flops, 8,732 in all
   * - workload power at TT
     - 67.6 mW
     - 68.1 mW
   * - static IR drop, worst rail
     - 1.29%
     - 1.29%

The insertion and skew figures are the project's clock check
(``make check-clock``); the rest are sign-off's. The chip's tree must be
balanced to 1.2's insertion when it takes 1.2: the mean moved by 4.4 ps at SS
and 2.3 ps at FF. The skew inside the block doubled, because the ECO's 178 new
flops hang on 56 leaf buffers of their own that only placement balances; the
port registers moved by less. The hold that release 1.0 kept for the chip is
0.4 ps smaller in the functional mode. A tester must allow for the new chain
lengths: chains 0 to 3 hold 1,091 flops and pass a bit on complemented,
chains 4 to 7 hold 1,092 and pass it on as it went in.

Release 1.3
-----------

Release 1.3 is revision B of ``zevio_tex`` (level ``zevio_tex_revb``): the
function of release 1.2, alpha test included, on a layout of its own. A chip
that swaps 1.2 for 1.3 keeps its floorplan, supply grid, pin routes and clock
tree:

* the LEF is that of 1.0, 1.0.1 and 1.2, byte for byte (``make check-dropin
  REVB=1``);
* the function and the cycles at every port are those of 1.2, from the same
  RTL;
* the mean clock insertion over all registers is within 5 ps of 1.2's at SS
  and at FF, so the chip's tree needs no change;
* every port budget is 5 ps tighter inside the block than the interface
  asks (``constraints/revb``), so a drift of the mean within that window is
  paid inside the block, and the chip's budgets stay those of 1.2.

``make handoff-revb`` collects its views into ``build/handoff_revb``, named
``zevio_tex_revb.*``. The timing models, netlist, SPEF and GDS are its own,
and these figures differ from 1.2 (trial t7, whose layout the release run
rebuilds):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.2 (e7)
     - 1.3 (t7)
   * - mean insertion at the registers, SS and FF
     - 334.8 ps, 198.8 ps
     - 331.0 ps, 200.5 ps
   * - skew over all registers, SS and FF
     - 65.6 ps, 44.1 ps
     - 27.0 ps, 17.0 ps
   * - port registers, farthest from the mean, SS and FF
     - 24.7 ps, 12.8 ps
     - 12.2 ps, 9.2 ps
   * - worst clock-pin slew at TT
     - 58.0 ps
     - 30.9 ps
   * - texel banks' clock against the registers' mean, SS and FF
     - about 0 ps
     - 57 to 64 ps and 36 to 39 ps early
   * - hold at FF, both modes, every timed endpoint
     - +10.8 ps, ``rst_n`` in shift +5.4 ps
     - +12.0 ps, ``rst_n`` in shift +29.6 ps
   * - setup at SS
     - +8.6 ps
     - +59.3 ps
   * - ``scan_en`` settling before the clock, SS and FF
     - 1,252.5 ps, 745.8 ps
     - 1,372.0 ps, 817.2 ps
   * - scan chains
     - chains 0 to 3: 1,091 flops; 4 to 7: 1,092
     - even chains: 1,091 flops; odd chains: 1,092
   * - hold cells
     - 4,007
     - 2,066
   * - workload power at TT
     - 68.1 mW
     - 67.9 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.11%, 1.29%
     - 1.11%, 1.29%

The insertion and skew figures are the project's clock check (``make
check-clock REVB=1``, where sign-off reads 27.1 ps of skew); the rest are sign-off's
(the clock check reads 34.0 ps of clock-pin slew at TT). The tester must allow
1.4 ns of ``scan_en`` settling (1.3 ns for 1.2), and must expect the new chain
lengths: the even chains hold 1,091 flops and pass a bit on complemented, the
odd chains hold 1,092 and pass it on as it went in. A top that times the block
flat reads hold inside it a few ps worse than the block alone: every timed
hold endpoint of 1.3 has at least +12.0 ps at FF. The texel banks are clocked
early on purpose (useful skew), which a flat top sees as skew between the
banks and their registers.

The drop at the M9 pins and each pin's current, from the own analysis of
trial t7 (``make ir-breakdown REVB=1``), with each net fed ideally over its
M9 pin shapes:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - Drop inside the block
     - Left to the chip grid within 3%
   * - ``VDD``
     - 7.8 mV (1.11% of 0.7 V)
     - 13.2 mV
   * - ``VSS``
     - 9.0 mV (1.29%)
     - 12.0 mV

.. list-table::
   :header-rows: 1
   :widths: 10 20 15 20 15

   * - Pin
     - VDD strap x (um)
     - VDD (mA)
     - VSS strap x (um)
     - VSS (mA)
   * - 1
     - 8.76
     - 13.11
     - 6.16
     - 12.00
   * - 2
     - 30.36
     - 11.52
     - 27.76
     - 11.91
   * - 3
     - 51.96
     - 2.71
     - 49.36
     - 3.19
   * - 4
     - 73.56
     - 4.22
     - 70.96
     - 3.79
   * - 5
     - 95.16
     - 7.58
     - 92.56
     - 7.63
   * - 6
     - 116.76
     - 7.71
     - 114.16
     - 7.72
   * - 7
     - 138.36
     - 3.87
     - 135.76
     - 4.00
   * - 8
     - 159.96
     - 7.80
     - 157.36
     - 7.59
   * - 9
     - 181.56
     - 7.57
     - 178.96
     - 7.48
   * - 10
     - 203.16
     - 3.74
     - 200.56
     - 4.28
   * - 11
     - 224.76
     - 2.86
     - 222.16
     - 2.61
   * - 12
     - 246.36
     - 11.75
     - 243.76
     - 11.02
   * - 13
     - 267.96
     - 12.55
     - 265.36
     - 13.78

The worst node is at the east colour tile macro ``u_color1``, as in 1.0.1,
and the block draws 97.0 mA on each rail (1.0.1: 96.6 mA), so the share left
to the chip grid is that of 1.0.1.

Release 1.4
-----------

Release 1.4 is revision C of ``zevio_tex`` (level ``zevio_tex_revc``):
revision B with spare cells for metal-only fixes, decaps in the free sites
and a double-spacing rule on the clock nets above the leaves. A chip that
swaps 1.3 for 1.4 keeps its floorplan, supply grid, pin routes and clock
tree:

* the LEF is that of 1.0 to 1.3, byte for byte (``make check-dropin
  REVC=1``);
* the function and the cycles at every port are those of 1.2 and 1.3, from
  the same RTL;
* the mean clock insertion over all registers is within 5 ps of 1.2's at SS
  and at FF;
* the port budgets inside the block are those of 1.3, 5 ps tighter than the
  interface asks.

``make handoff-revc`` collects its views into ``build/handoff_revc``, named
``zevio_tex_revc.*``, with the spare map ``zevio_tex_revc_spare_map.csv``.
These figures differ from 1.3 (trial t13, whose layout the release run
rebuilds):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.3 (t7)
     - 1.4 (t13)
   * - mean insertion at the registers, SS and FF
     - 331.0 ps, 200.5 ps
     - 332.8 ps, 199.3 ps
   * - skew over all registers, SS and FF
     - 27.0 ps, 17.0 ps
     - 29.9 ps, 17.6 ps
   * - port registers, farthest from the mean, SS and FF
     - 12.2 ps, 9.2 ps
     - 16.4 ps, 10.7 ps
   * - worst clock-pin slew at TT
     - 30.9 ps
     - 30.5 ps
   * - texel banks' clock against the registers' mean, SS and FF
     - 57 to 64 ps and 36 to 39 ps early
     - 71 to 85 ps and 43 to 53 ps early
   * - hold at FF, both modes, every timed endpoint
     - +12.0 ps, ``rst_n`` in shift +29.6 ps
     - +12.0 ps, ``rst_n`` in shift +16.9 ps
   * - setup at SS
     - +59.3 ps
     - +52.5 ps
   * - ``scan_en`` settling before the clock, SS and FF
     - 1,372.0 ps, 817.2 ps
     - 1,334.0 ps, 758.3 ps
   * - scan chains
     - even chains: 1,091 flops; odd chains: 1,092
     - chains 0, 2 and 5: 1,096 flops; the others 1,097
   * - hold cells
     - 2,066
     - 2,422
   * - workload power at TT
     - 67.9 mW
     - 67.8 mW, of which 0.08 mW are the spare flops
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.11%, 1.29%
     - 1.11%, 1.29%

The insertion and skew figures are the project's clock check (``make
check-clock REVC=1``); the rest are sign-off's (the clock check reads 33.0 ps
of clock-pin slew at TT). The chains hold the 41 spare flops too, and the
parity of the inverters on each chain changed: chains 0, 2 and 5 pass a bit
on as it went in, and chains 1, 3, 4, 6 and 7 pass it on complemented
(``make scan-sim REVC=1`` prints each). The tester must allow 1.4 ns of
``scan_en`` settling, as for 1.3.

Spare cells
~~~~~~~~~~~

Thirty-three clusters of spare cells stand on a grid over the standard-cell
area and at the south end of each macro pin channel, and every standard cell
lies within 25 um of one (23.8 um at most). The 28 grid clusters hold three
(eight of them six) gate sets and one (two) flop set, the five channel
clusters one of each. A gate set is an ``INVx1``, ``NAND2xp5``, ``NOR2xp33``,
``AOI22xp5``, ``OAI22xp5``, ``XNOR2xp5`` and ``BUFx2``; a flop set is an
``SDFHx1`` with its own select, an ``AO22x1`` and an ``INVx1``; every set has
its own ``TIELOx1``. In all there are 1,068 spare cells, 41 of them flops,
89.8 um2 or 1.19% of the standard-cell area.

Every spare input and each spare flop's D is tied low by its set's tie cell,
and every spare output is open. Each spare flop is clocked from the ungated
leaf of the tree nearest it, its scan enable is on ``scan_en`` and it sits on
a scan chain, its QN driving the next scan input, so a fix that uses one moves
its D and QN wires only and the flop stays in full scan. Instances are named
``spare_cNN_KIND`` with the set's number after the kind (``tie``, ``inv``,
``nand2``, ``nor2``, ``aoi22``, ``oai22``, ``xnor2``, ``buf``, ``flop``,
``sel``, ``seln``), and each tie's net ``spare_cNN_tieK_lo``. The spare map
gives each cluster's centre, counts and instance names:

.. list-table:: Spare clusters (centre in um; flops in brackets)
   :header-rows: 1
   :widths: 14 12 14 14 46

   * - Cluster
     - Kind
     - x
     - y
     - Cells
   * - c00
     - grid
     - 13.5
     - 38.1
     - 56 (2)
   * - c01
     - grid
     - 36.1
     - 13.5
     - 28 (1)
   * - c02
     - grid
     - 60.5
     - 13.5
     - 28 (1)
   * - c03
     - grid
     - 81.4
     - 46.4
     - 56 (2)
   * - c04
     - grid
     - 106.4
     - 46.4
     - 56 (2)
   * - c05
     - grid
     - 122.6
     - 46.4
     - 56 (2)
   * - c06
     - grid
     - 147.5
     - 46.4
     - 56 (2)
   * - c07
     - grid
     - 172.0
     - 46.4
     - 56 (2)
   * - c08
     - grid
     - 194.7
     - 46.4
     - 56 (2)
   * - c09
     - grid
     - 217.3
     - 13.5
     - 28 (1)
   * - c10
     - grid
     - 240.0
     - 13.5
     - 28 (1)
   * - c11
     - grid
     - 262.6
     - 38.1
     - 56 (2)
   * - c12
     - grid
     - 36.1
     - 36.2
     - 28 (1)
   * - c13
     - grid
     - 58.8
     - 37.8
     - 28 (1)
   * - c14
     - grid
     - 217.3
     - 36.2
     - 28 (1)
   * - c15
     - grid
     - 240.0
     - 36.2
     - 28 (1)
   * - c16
     - grid
     - 13.5
     - 58.9
     - 28 (1)
   * - c17
     - grid
     - 36.1
     - 58.9
     - 28 (1)
   * - c18
     - grid
     - 58.8
     - 58.9
     - 28 (1)
   * - c19
     - grid
     - 81.4
     - 58.9
     - 28 (1)
   * - c20
     - grid
     - 104.2
     - 58.9
     - 28 (1)
   * - c21
     - grid
     - 124.7
     - 58.9
     - 28 (1)
   * - c22
     - grid
     - 149.4
     - 58.9
     - 28 (1)
   * - c23
     - grid
     - 172.0
     - 58.9
     - 28 (1)
   * - c24
     - grid
     - 194.7
     - 58.9
     - 28 (1)
   * - c25
     - grid
     - 217.3
     - 58.9
     - 28 (1)
   * - c26
     - grid
     - 240.0
     - 58.9
     - 28 (1)
   * - c27
     - grid
     - 262.6
     - 58.9
     - 28 (1)
   * - c28
     - channel
     - 16.7
     - 2.4
     - 12 (1)
   * - c29
     - channel
     - 103.1
     - 2.4
     - 12 (1)
   * - c30
     - channel
     - 138.1
     - 2.4
     - 12 (1)
   * - c31
     - channel
     - 173.1
     - 2.4
     - 12 (1)
   * - c32
     - channel
     - 259.1
     - 2.4
     - 12 (1)

Decaps and the clock rule
~~~~~~~~~~~~~~~~~~~~~~~~~

The layout holds 16,686 of the kit's decap cells (``DECAPx1`` to
``DECAPx10``), 2,449.6 um2, placed and locked before detailed routing; the
final layout has the same cells in the same places. The kit gives them no
electrical model, so neither sign-off's power and IR analysis nor any
analysis of the project counts them, and supply droop is not analyzed.

The 217 clock nets above the leaves (the trunk, its delay cells' nets and
every net that drives only buffers, delay cells or clock gates) are routed
with twice the layers' spacing, rule ``clock_double_spacing`` in the DEF, on
7,941 um of wire (M6 3,903 um, M7 1,723 um, M5 1,384 um, M4 779 um, M3 and M2
151 um). The 489 leaf nets keep the default rule.

Release 1.5
-----------

Release 1.5 is revision C1 of ``zevio_tex`` (level ``zevio_tex_revc1``):
revision C with one metal-only fix, in which a fill command of count 0 is
malformed. Twelve spare cells of revision C and the wiring of 30 nets
changed; every cell keeps its place and master, and every other wire, the
clock nets' included, is revision C's. A chip that swaps 1.4 for 1.5 keeps
its floorplan, supply grid, pin routes and clock tree:

* the LEF is that of 1.0 to 1.4, byte for byte (``make check-dropin
  REVC1=1``);
* the mean clock insertion over all registers, the skew and the clock-pin
  slew are within 0.1 ps of 1.4's, and the scan chains are 1.4's;
* the port budgets inside the block are those of 1.3 and 1.4.

The function is that of release 1.2 except for a fill command with ``count``
0. Releases 1.2, 1.3 and 1.4 take that count as 1,024 words and fill the
whole texel buffer, so a fill command whose fields were never written holds
the packet stream until 1,024 fill words arrive. Release 1.5 answers it with
an error status word (code 15, type 9, its tag, words moved 0), takes no
fill word and writes nothing, and holds the stream only until that word is
queued, as for any malformed packet. Releases 1.0.1 and 1.1 also take count
0 as 1,024 words. A stream without a fill of count 0 gives the same tiles,
status words, macro accesses and cycles on releases 1.2 to 1.5; a whole
texel buffer takes two fill commands in 1.5.

``make handoff-revc1`` collects its views into ``build/handoff_revc1``, named
``zevio_tex_revc1.*``, with the spare map ``zevio_tex_revc1_spare_map.csv``,
whose ``used`` column counts the spares that the fix took in each cluster and
whose last column names them. These figures differ from 1.4 (trial t21,
whose layout the release run rebuilds):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.4 (r15)
     - 1.5 (t21)
   * - mean insertion at the registers, SS and FF
     - 332.8 ps, 199.3 ps
     - 332.9 ps, 199.3 ps
   * - skew over all registers, SS and FF
     - 29.9 ps, 17.6 ps
     - 29.9 ps, 17.5 ps
   * - port registers, farthest from the mean, SS and FF
     - 16.4 ps, 10.7 ps
     - 16.3 ps, 10.6 ps
   * - worst clock-pin slew at TT
     - 30.5 ps
     - 30.6 ps
   * - hold at FF, both modes, every timed endpoint
     - +12.0 ps, ``rst_n`` in shift +16.9 ps
     - +12.0 ps, ``rst_n`` in shift +16.9 ps
   * - setup at SS
     - +52.5 ps
     - +43.1 ps, on the fill decode through the spares into ``pkt_ready``
   * - ``scan_en`` settling before the clock, SS and FF
     - 1,334.0 ps, 758.3 ps
     - 1,333.9 ps, 758.3 ps
   * - hold cells
     - 2,422
     - 2,422
   * - workload power at TT
     - 67.84 mW (67.83 mW on the workload of 1.5's bench)
     - 67.84 mW
   * - static IR drop, ``VSS``
     - 1.29%
     - 1.29%

The timing models differ from 1.4's in few arcs. Of 1,418 arcs in each
model, 1,382 at SS and 1,402 at FF are within 0.5 ps of 1.4's. The inputs
``pkt_data[72]`` and ``pkt_data[114]`` move by up to 4.6 ps at SS and 2.1 ps
at FF in their setup and hold constraints, because wires of the fix pass
beside their port registers' input wires, and the model's minimum period of
``gpu_clk`` at SS is 19.8 ps longer, because the block's worst register path
is now the fix's, with 43.1 ps of setup slack at SS. The netlist, SPEF and
GDS are those of the revision C1 layout.
