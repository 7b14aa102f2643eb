ZEVIO-TEX integration notes
===========================

ZEVIO-TEX is delivered as one flat ASAP7 hard macro, instanced once per
shader core. It abuts the shader core on its north edge and reaches the L2
through repeaters on its south edge. This note gives what the chip level
receives and what it must provide. Figures name the run that measured them;
runs are listed in ``runs/runs.csv``.

Hand-off views
--------------

``make handoff RUN=NAME`` collects the views of the layout that
``make signoff`` builds into ``build/handoff``, with ``MANIFEST.txt`` giving
each file's size and SHA-256, the commit and the run. The LEF and both timing
models of a release are also committed under ``views/``, and every whole
sign-off run holds them to the layout it has just built.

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
it with an ideal clock: on the layout of run s4 setup had 515.7 ps of slack
at SS and hold 35.9 ps at FF. The LEF has not been placed in a top floorplan.

Pins
----

Every signal pin is on M4 (west edge) or M5 (north and south edges), and the
supply pins are the straps on M8 and M9. The pin table, with each pin's edge,
layer, center and size, is generated from the LEF of the release by
``scripts/pin_table.py`` (``make pin-table``) into ``doc/pins.rst``.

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

``gpu_clk`` is the block's only clock, at 1.0 GHz in functional mode and
100 MHz in scan shift. Its tree starts at the pin. The chip's tree must bring
the clock to the ``gpu_clk`` pin so that the shader core's and the L2
repeaters' registers see it when the block's port registers do, that is the
block's insertion delay after the pin's arrival:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, run s4
     - SS
     - FF
   * - mean insertion at the registers
     - 275.1 ps
     - 168.1 ps
   * - skew over all registers
     - 30.3 ps
     - 23.0 ps
   * - port registers, farthest from the mean
     - 11.2 ps
     - 8.0 ps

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

``rst_n`` is asynchronous in functional mode and reaches only the
synchronizer. ``scan_en`` and ``test_mode`` are held at 0 in functional mode.

Hold margin
-----------

Hold inside the block is repaired to 12 ps at FF over the 8 ps of
uncertainty, because a top that times the block flat reads hold inside it a
few ps worse than the block alone. Sign-off read +11.3 ps at FF in run s4,
where the flow's own final report read +12.1 ps.
The chip level keeps this margin for itself and needs no hold cells inside
the block.

Reset
-----

``rst_n`` is asynchronous at the pin. The L2 ends of the fill, tile load and
flush streams must be reset together with the block, because a burst that
loses one end's framing shifts every later transfer. The shader core's packet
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
and low captures. It must settle at the pin at least 1.2 ns before the next
clock edge, counted against the clock's mean arrival at the registers, so that
every flop and clock gate sees it (1,173.2 ps at SS and 670.6 ps at FF in run
s4, by ``make check-scan-enable``); the shift mode gives it 5 ns. A change
right at the clock's mean arrival still meets hold, by 22.8 ps at FF. ``scan_out`` is 0 whenever ``test_mode`` is
low. After the test, ``scan_en`` and then ``test_mode`` return to 0, and the
block must be reset through ``rst_n`` before functional use.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the straps on M8 and M9, with 13 pin
shapes of each net on M9 at a 21.6 um pitch. At the workload of the
testbench, at TT, the block takes 67.1 mW (run s4). Of that, 55.4 mW is the
eight macros': 33.4 mW of their Liberty power and 22 mW that the sign-off
configuration adds as an estimate, because the memories have typical views
only.

With each net fed ideally over its M9 pin shapes, the static drop inside the
block is at most 7.8 mV on VDD (1.11% of 0.7 V) and 9.0 mV on VSS (1.29%),
both at the east colour tile macro ``u_color1``, in run s4. This is the
block's drop measured from its M9 pins. The chip grid's own drop to those
pins comes on top of it: if the limit of 3% is to hold from the chip's bumps,
the chip grid may drop at most 13.2 mV on VDD and 12.0 mV on VSS to the
block's pins. The own analysis of run s4 (``make ir-breakdown``) gives the
current that each M9 pin shape draws, for the chip grid's analysis; the M8
pin shapes were not fed in either analysis.

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 22 18

   * - Pin
     - VDD strap x (um)
     - VDD (mA)
     - VSS strap x (um)
     - VSS (mA)
   * - 1
     - 8.76
     - 13.07
     - 6.16
     - 11.95
   * - 2
     - 30.36
     - 11.37
     - 27.76
     - 11.78
   * - 3
     - 51.96
     - 2.44
     - 49.36
     - 2.93
   * - 4
     - 73.56
     - 4.02
     - 70.96
     - 3.54
   * - 5
     - 95.16
     - 7.46
     - 92.56
     - 7.58
   * - 6
     - 116.76
     - 7.93
     - 114.16
     - 7.86
   * - 7
     - 138.36
     - 3.67
     - 135.76
     - 3.84
   * - 8
     - 159.96
     - 8.08
     - 157.36
     - 7.85
   * - 9
     - 181.56
     - 7.37
     - 178.96
     - 7.26
   * - 10
     - 203.16
     - 3.70
     - 200.56
     - 4.27
   * - 11
     - 224.76
     - 2.65
     - 222.16
     - 2.43
   * - 12
     - 246.36
     - 11.54
     - 243.76
     - 10.76
   * - 13
     - 267.96
     - 12.58
     - 265.36
     - 13.82
   * - total
     -
     - 95.87
     -
     - 95.87

Latency
-------

A pair accepted on a conflict-free stream writes the tile 15 cycles later,
against the limit of 22. Under bank conflicts, pairs that are already
accepted can wait in the scheduler, and the write came up to 25 cycles after
acceptance in the latency bench (two banks asked twice in every pair). A
tile-hazard scoreboard that must cover streams with conflicts has to allow
for that.
