ZEVIO-TEX integration notes
===========================

ZEVIO-TEX is delivered as one flat ASAP7 hard macro, instanced once per
shader core. It abuts the shader core on its north edge and reaches the L2
through repeaters on its south edge. This note lists what the chip level must
provide and what it receives.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Made by
   * - GDS
     - ``make gds``, the routed block merged with the kit's cell layouts
   * - LEF
     - ``make lef``, abstract of the routed block
   * - Liberty
     - ``make lib``, timing views at SS and FF, each written in a session of
       its own from an SDC without the driving cells of the slow library
   * - Netlist
     - ``make netlist``, the final netlist with scan chains
   * - SPEF
     - ``make spef``, parasitics of the routed block
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``

``make check-views`` reads the views back: the LEF against the die and the
routed netlist's ports, and each Liberty view against its corner (ports,
voltage, the clock insertion measured on the layout, and fast clock-to-output
delays at 0.57 to 0.61 of the slow ones on the layout of run s3). A fast view
written from that layout in a scratch session with both corners loaded, with
the fast scene named, also carried the fast delays (0.55 to 0.62 of the
slow), so the views are written a corner a session only as a precaution.

``make view-top`` reads the two Liberty views into a small top with a
register on every block pin and times it with an ideal clock, which the timer
takes as a top tree balanced with the block's registers. On the layout of
run s3, setup at SS had 544.4 ps of slack and hold at FF 35.8 ps, over 353
and 352 timed pins. With the top's registers clocked 168.6 ps after the
block's own registers (the FF insertion counted a second time), hold missed
by 132.8 ps at FF: a top's tree brings its registers to the clock arrival at
the block's registers, which the views' clock tree path arcs give, and no
later. The LEF has not been placed in a top floorplan.

Clock and reset
---------------

``gpu_clk`` is the block's only clock, at 1.0 GHz in functional mode and
100 MHz in scan shift. Its pin is on the west edge at mid-height, and the tree
inside starts at that pin. Port budgets count from the mean arrival of the
clock at the port registers, which the Liberty views carry.

``rst_n`` is asynchronous at the pin. The L2 ends of the fill, tile load and
flush streams must be reset together with the block, because a burst that
loses one end's framing shifts every later transfer. The shader core's packet
and status stream ends must be reset with ``rst_n`` as well: while it is low
they hold ``pkt_valid`` and ``sts_ready`` low, drop the packet that they were
offering and every command whose status word is outstanding, and after it the
shader core sends the primitive state before its next pair. A packet held on
the stream across a reset would enter ahead of the new state and be drawn with
the state of reset.

Latency
-------

A pair accepted on a conflict-free stream writes the tile 15 cycles later,
against the limit of 22. Under bank conflicts, pairs that are already
accepted can wait in the scheduler, and the write came up to 25 cycles after
acceptance in the latency bench (two banks asked twice in every pair). A
tile-hazard scoreboard that must cover streams with conflicts has to allow
for that.

Test
----

``test_mode`` bypasses the reset synchronizer and ``scan_en`` shifts the
eight scan chains from ``scan_in[i]`` to ``scan_out[i]``. The chains invert.
Both inputs must be held at 0 in functional mode.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are the straps on M8 and M9, with
13 pin shapes each on M9. Static IR drop inside the
block is held to 3% of the supply, and the chip grid's own drop adds to it, so
the chip level must budget its share on top.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - north
     - ``pkt_*`` and ``sts_*`` over the middle third
   * - south
     - ``fill_*``, ``tld_*`` and ``tfl_*`` over the middle third
   * - west
     - ``gpu_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
