ZEVIO-TEX design plan
=====================

ZEVIO-TEX is the texture and pixel partition of one shader core. It is a
single flat hard macro in ASAP7, clocked by ``gpu_clk`` at 1.0 GHz, with about
51,000 placed cells and eight SRAM macros. One pixel pair enters per cycle from
the shader core to the north. Each pixel is textured by a bilinear filter,
modulated, fogged, blended and depth tested, and the result is written into a
32x16 tile held in four tile macros. Texels come from a four-bank texel buffer
that the L2 fills from the south, and tiles are loaded from and flushed to the
L2 through the south edge. The GPU carries eight copies of the macro.

What is seen at the ports is specified in the ZEVIO-TEX interface document.
This plan gives the implementation: units, pipeline, memories, clocking,
reset, scan, power and floorplan, with the main sizes and margins derived.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Clock
     - ``gpu_clk``, 1.000 ns at SS 0.63 V 100 C with 5% OCV, hold also at FF
   * - Uncertainty
     - setup 30 ps, hold 8 ps
   * - Modes
     - ``func`` (scan_en = test_mode = 0) and ``shift`` (``test_mode`` = 1,
       ``scan_en`` free, 10 ns)
   * - North port budgets
     - input 450 ps, output 450 ps outside the block
   * - South port budgets
     - input 500 ps, output 550 ps outside the block
   * - Throughput
     - one pair a cycle on conflict-free streams (2 Gpixel/s)
   * - Latency
     - at most 22 cycles from pair accepted to tile write, without conflicts
   * - Outline
     - 4:1 strip, 52% utilization at RTL freeze
   * - Layers
     - signals M1 to M7, M8 and M9 for power
   * - Threshold voltage
     - LVT throughout, SLVT on at most 32% of cells
   * - Static IR drop
     - 3% per rail

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Unit
     - Module
     - Instances
     - Planned cells
   * - Packet input, decode, command sequencing
     - ``tex_pkt_in``
     - ``u_pkt_in``
     - 2,000
   * - Pixel lanes (planes, texel addresses, weights)
     - ``tex_lane``
     - ``u_lane0``, ``u_lane1``
     - 8,500
   * - Address aligner and bank scheduler
     - ``tex_aligner``
     - ``u_aligner``
     - 4,500
   * - Texel banks
     - ``tex_bank``
     - ``u_bank0`` to ``u_bank3``
     - in aligner and staging
   * - Texel staging file
     - ``tex_staging``
     - ``u_staging``
     - 8,000
   * - Bilinear filters
     - ``tex_filter``
     - ``u_filter0``, ``u_filter1``
     - 12,000
   * - Post units
     - ``tex_post``
     - ``u_post0``, ``u_post1``
     - 13,000
   * - Tile macros
     - ``tex_tile_ram``
     - ``u_color0``, ``u_depth0``, ``u_color1``, ``u_depth1``
     -
   * - Tile load, flush and clear
     - ``tex_tile_if``
     - ``u_tile_if``
     - 2,000
   * - Fill port and status stream
     - ``tex_fill_if``, ``tex_status``
     - ``u_fill_if``, ``u_status``
     - 1,000
   * - Clock gates and reset synchronizer
     - ``tex_clock_gate``, ``tex_reset_sync``
     - many, ``u_reset_sync``
     -

SRAMs, clock gates and the reset synchronizer are instantiated only inside
their wrappers. Every unit is built at full size.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 22 16 14 24

   * - Instances
     - Macro
     - Words x bits
     - Ports
     - Use
   * - ``u_bank0..3/u_ram``
     - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 256 x 64
     - one read/write
     - texel bank, two texels a word
   * - ``u_color0/u_ram``, ``u_color1/u_ram``
     - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 128 x 64
     - 1R1W, bit mask
     - color of one lane's 256 pixels
   * - ``u_depth0/u_ram``, ``u_depth1/u_ram``
     - ``fakeregfile_128x64``
     - 128 x 64
     - 1R1W, bit mask
     - depth and stencil of one lane's 256 pixels

Both macros have typical-only Liberty views, derated by 10% in timing, so every
figure that rests on them is an estimate. The kit's simulation model of the
register file has the ports of a single-port RAM, so the project keeps its own
models of both macros under ``macros/``.

Pipeline
--------

Cycle 0 is the cycle in which a fragment pair is accepted, and a cycle number
is the cycle at whose closing edge the work is registered.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``u_pkt_in``
     - handshake, packet registered at the port
   * - 1
     - ``u_pkt_in``
     - decode, fields registered for the lanes
   * - 2 to 3
     - lanes
     - LOD shift, half-texel offset, wrap, four word addresses and banks,
       weights
   * - 4
     - aligner
     - compare of the eight addresses with each other and with the previous
       cycle's requests
   * - 5
     - aligner
     - duplicate masks, round-robin bank grant, bank address registers loaded
   * - 6
     - banks
     - SRAM captures the address
   * - 7
     - banks, staging
     - read data registered beside the macro, staging entry allocated
   * - 8
     - staging
     - entry written
   * - 9
     - staging, filters
     - read from registered indices into the filter input registers
   * - 10 to 11
     - filters
     - horizontal lerps, then the vertical lerp
   * - 12 to 13
     - post
     - modulate and fog; tile read address captured (12), read data
       registered (13)
   * - 14
     - post
     - source-alpha blend, depth test, forwarding of pending tile writes
   * - 15
     - post
     - tile write captured by the tile macros

The latency from accept to tile write is 15 cycles against the limit of 22.
Extra stages may go before cycle 4 or after cycle 9 only. Each stage between
the grant and the staging read keeps every entry live one cycle longer and
raises the entry bound by four, and each stage between the tile read and the
tile write adds one pending write to forward.

State packets and tile commands travel down the pipeline in order, each in
one slot. A unit updates its own copy of the state fields it uses when the
state packet passes its stage.

Aligner and scheduler
---------------------

The aligner compares the eight word addresses of a pair with each other and
with every word that the previous pair read, and masks the duplicates. The
history is empty after a cycle in which the compare stage held no pair, so
also after a fill and after reset, and a match therefore always names an entry
that is still held.

The grant stage holds the head pair and up to two pairs behind it
(``GRANT_PAIRS`` in the package). The head pair is granted every bank that it
asks for, one word per bank and cycle. A bank that the head leaves idle goes
to the oldest pair behind it that asks for that bank, as far as free staging
entries allow, and the entry is recorded for that pair until it becomes the
head. Pairs leave the grant stage one a cycle and in order, so the filters and
post units see a fixed latency. A pair holds the stream for at most ``n - 1``
cycles, where ``n`` is the largest number of words that it still needs from
one bank when it becomes the head: the words read for it while it waited
behind are not counted. Each bank keeps a count of its busy entries, so that
no adder tree stands in front of the grant.

On pairs that alternate between banks 0 and 2 twice and banks 1 and 3 twice,
the head's second words and the next pair's first words are read in the same
cycle, so the stream is never held. The testbench's ``test=conflicts`` run
measured 1.000 pairs a cycle on 200 such pairs at commit 4ec7511; scratch
copies of that commit gave 1.000 with ``STAGING_DEPTH`` at 16 or 20 and with
``GRANT_PAIRS`` at 2, and 0.512 with the idle banks given to the head pair
only, which is what a fixed hold of ``n - 1`` cycles would give.

Staging file sizing
-------------------

An entry is allocated in cycle 7, written in cycle 8, read in cycle 9 and
freed in the cycle after its last read. The scheduler grants in cycle 5
against the count of entries that will be free in cycle 7. With no bank asked
twice, the pairs in cycles 7, 8 and 9 hold at most four new words each, and
the pair in cycle 9 reads at most eight different words (four of its own and
four shared with the pair before it), so at most

.. code-block:: text

   4 (cycle 7) + 4 (cycle 8) + 8 (cycle 9) = 16 entries

are live at once, at most four of them in any one bank. Entry ``e`` is written
only by bank ``e mod 4``, so no entry needs a write mux, and
``STAGING_DEPTH`` is a multiple of four and at least 16. Above 16, the extra
entries let the scheduler run further ahead under conflicts:

.. list-table:: Cycles lost under conflicts at commit 8483e97, 720 back-to-back pairs a shape over three seeds (the streams are not kept in the repository)
   :header-rows: 1

   * - Stream
     - Depth 16
     - Depth 20
     - Depth 24
   * - one bank asked twice, plain scheduler
     - 666
     - 666
     - 666
   * - one bank asked twice, with run-ahead
     - 313
     - 184
     - 140
   * - mixed conflict shapes, plain scheduler
     - 445
     - 445
     - 445
   * - mixed conflict shapes, with run-ahead
     - 289
     - 214
     - 196
   * - every bank asked twice, with run-ahead
     - 538
     - 538
     - 538

With every bank asked twice no bank is idle, and run-ahead can't help.
``STAGING_DEPTH`` is set to 24, the value in 16 to 24 that brings the block
nearest its planned size. The staging read runs from a registered index to a
filter input register in one cycle, and forms the path group ``staging``.

Size against the plan
---------------------

.. list-table:: Synthesized cells by unit at the first synthesis (commit ee12a6d), against the plan's estimates
   :header-rows: 1

   * - Unit
     - Depth 16, plain scheduler
     - Plan
   * - staging file
     - 6,626
     - 8,000
   * - filters
     - 5,116
     - 12,000
   * - post units
     - 6,565
     - 13,000
   * - lanes
     - 6,247
     - 8,500
   * - aligner and banks
     - 2,665
     - 4,500
   * - packet input, tile, fill and status
     - 4,154
     - 5,000
   * - tile memory wrappers
     - 1,349
     -
   * - total
     - 32,760
     - 51,000

The block is about a third below its planned 51,000 cells. The filters and
post units come to half their estimates, because every lerp is built as
``a * 256 + (b - a) * w + 128``, one 9x8 multiply, where the estimate assumed
two 8x8 multiplies. With run-ahead and 24 entries, synthesis gives 37,200
cells, and run s4 places 47,139 once scan, clock tree, hold and repair cells
are in. No function was added or
removed to move the count.

Clocking
--------

``gpu_clk`` is the only clock. It enters on the west edge at mid-height. The
tree is built from a trunk along the long axis to the middle of the strip,
with gated branches balanced against free ones and the SRAM clock pins
balanced with the registers that feed them. Clock gates are ICG cells behind
``tex_clock_gate``, with the test enable on ``scan_en``. They gate idle
pipeline stages and the write of each staging entry, and never a port
register, because the gate's delay (47 to 110 ps at SS) would move the register
outside the port-register skew window of 30 ps.

Setup budget at SS, for a register-to-register path:

.. code-block:: text

   period                    1000 ps
   setup uncertainty          -30 ps
   clock-to-Q and setup      ~-80 ps
   OCV on a 300 ps tree      ~-30 ps
   left for logic and wire   ~860 ps

The tree is built with its wires estimated on M5. The SRAM clock pins are
taken off the net before the tree is built, and each macro gets its own leaf
buffer beside its pins afterwards. Hung on the leaf of the registers that feed
it, 110 um away, bank 0 was clocked 170 ps late and hold repair added 8,600
cells. In run s4 the insertion delay is 275 ps at SS and 168 ps at FF, the
skew 30 ps and 23 ps, and every port register lies within 11.2 ps of the
mean.

Hold is repaired at FF to a margin of 13 ps over the 8 ps of uncertainty,
after the tree, on the global routes and on the extracted wires, and on the
global routes and the extracted wires also in scenes of the shift mode, where
``scan_en`` is free and ``rst_n`` reaches the logic through the bypassed
synchronizer. A top that times this block flat reads hold inside it a few ps
worse than the block alone, and the margin leaves room for that. The
extraction gives the vias the kit's resistance; without it the flow read hold
3.4 ps better than sign-off, all of it on clock leaf nets, whose many vias
slow the capture clock.

Sign-off's extraction also gives the far end of a long clock net more delay
than the flow's: on a net of about 190 um under a clock gate, 9 ps more. The
first layout of 1.0.1 read hold +4.2 ps in sign-off against +12.2 ps in the
flow on five registers behind such a net, and the first layout of the grade
+6.8 ps. The tree builder therefore keeps its wires under 60 um
(``-distance_between_buffers``), which left a gap of 1.5 ps at most, and the
margin is 13 ps instead of 12, so that sign-off reads about 11 ps as it did
in release 1.0. The bound costs insertion delay: about 45 ps at SS in the
grade.

Hold cells by the worst hold path through each, in both modes at FF
(``make hold-cells``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Endpoint served
     - Layout of b45d11d
     - Run s4
   * - scan input of a flop
     - 4,032
     - 870
   * - register data input, from a register
     - 1,244
     - 1,688
   * - macro input
     - 1,152
     - 1,057
   * - register data input, from an input pin
     - 451
     - 490
   * - output pin
     - 0
     - 11
   * - scan enable
     - 0
     - 3
   * - on no timed path
     - 2
     - 0
   * - total
     - 6,881
     - 4,119

The scan inputs held most of them for one cause. The chains were stitched by
location before the tree, so neighbours on a chain often hung on different
leaves, and the shift path between them saw the skew and the derate of both
branches below their common point: 3,483 of 4,939 such pairs needed a cell,
against 5 of 3,520 pairs on one leaf. Each chain is now restitched once the
tree stands, with each leaf's flops in a row. The macro inputs need about two
cells a pin, because the memories ask 50 ps of hold at every corner and
their clock arrives with the registers that feed them.

Port budgets count from the mean clock arrival at the registers. A north
input arrives 450 ps after the edge and leaves 520 ps for the pin-to-register
wire and setup, and a north output must leave the block 550 ps after the edge.
South inputs arrive at 500 ps, and south outputs have 450 ps. Every north and
south port is registered directly at the pin, with two named exceptions:
``pkt_valid`` and the type bits of ``pkt_data`` feed the D input of the
``pkt_ready`` register, and ``sts_ready`` and ``tfl_ready`` drive the hold mux
of their own output registers through one logic level.

Reset
-----

``rst_n`` is sampled by ``tex_reset_sync``, a two-flop synchronizer followed
by a third register. Every other register has a synchronous reset or none, because ASAP7 scan flops have
no asynchronous reset. The second flop clears the ready registers and the
third register resets the logic, so ready falls one cycle before the logic enters reset
and rises one cycle after it leaves. In test mode the synchronizer is
bypassed. The L2 ends of the fill, tile load and flush streams, and the
shader core's packet and status ends, must be reset with ``rst_n``. The shader
core's ends then drop the packet that they were offering and every command
whose status word is outstanding, and send the primitive state again before
the next pair (interface specification, section Reset).

Scan
----

Every flip-flop is replaced by a scan flop (``SDFHx1``) after the floorplan,
and eight chains of equal length (within one flop) are stitched by placement
from ``scan_in[i]`` to ``scan_out[i]`` on the west edge. Once the clock tree
stands, each chain keeps its flops but takes those of one clock leaf in a row
(Clocking). Shift runs at 100 MHz
in mode ``shift``. The chains invert, because ASAP7 scan flops have only a QN
output. ``scan_en`` reaches every scan flop and clock gate through a buffer at its
pin and a buffer tree, and is free in mode ``shift``, so that the tree, the
clock gates' scan enables and the first capture after shift are timed there.
The synchronizer's first flop stays a plain flop outside the chains. Each
chain ends in an AND gate with ``test_mode`` ahead of the port buffer, so
that ``scan_out`` is 0 in functional mode. A gate on ``scan_en`` would make a
path from pin to pin, for which the shift mode's half-period budgets at both
ends leave no time.

Power
-----

The grid has followpin rails on M1 and M2, straps on M5 and M6 that also reach
the SRAMs' M4 supply stripes, and straps on M8 and M9 that are the block's
supply pins. M6 and M8 both run east to west, so straps on M7 join them.
Signals route on M1 to M7, and over the macros on M5 to M7 only.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Layer
     - Width (um)
     - Pitch (um)
     - Note
   * - M1, M2
     - 0.018
     - 0.54
     - followpin rails
   * - M5
     - 0.12
     - 5.4
     - also joins the macros' M4 stripes
   * - M6
     - 0.288
     - 5.4
     -
   * - M7
     - 0.544
     - 10.8
     - 5.0 um from the core's edge, so that a pair crosses the tile macros
       at each end
   * - M8
     - 1.6
     - 5.4
     - supply pins
   * - M9
     - 1.6
     - 21.6
     - supply pins, 13 shapes a net

In runs s2 and s3 the static drop was 2.75% of the supply on VDD (19.3 mV at
TT) and 1.50% on VSS, both at the east colour tile macro, against the limit
of 3%. The own analysis (``make ir-breakdown``) follows the worst node's main
current to the M9 pins and splits its drop by layer: no VDD strap on M7
crossed that macro, whose current ran 9 um along M6 to the nearest one. With
the M7 straps moved to the offset above (as many as before) and the M8
straps, which carry no signals, doubled, run s4 reads 1.11% on VDD (7.8 mV)
and 1.29% on VSS (9.0 mV), still at that macro. Of the worst drop, the
memory's own M4 stripes and the V4 vias to the M5 straps take about 70%; at
the worst standard cell (5.3 mV on VDD) three quarters lie on the M1 and M2
rails.

.. figure:: ir_map.png
   :width: 720
   :alt: static IR drop of VDD and VSS over the die

   Static drop of every supply terminal in run s4 (commit 7d4a07e), from
   the own analysis with the current spread along the memories' stripes,
   drawn by ``scripts/ir_map.py``.

The sign-off analysis adds 3.0 mW for each texel bank and 2.5 mW for each
tile macro to the power that the workload gives each instance. That power
already contains the macros' own Liberty power (about 2.8 mW and 5.5 mW at
1 GHz), so about 55 mW of macro power is analysed where the requirements assume
22 mW. No setting can lower the Liberty part, and the surplus only makes the
3% IR check harder.

Floorplan
---------

The outline is a 4:1 strip, north and south being the long edges. Its first
size comes from the cell area and the macro area at 52% utilization:

.. code-block:: text

   standard cells   51,000 x ~0.125 um2          ~6,400 um2
   texel banks      4 x 16.72 x 42.0              2,809 um2
   tile macros      4 x 8.36 x 33.6               1,124 um2
   core             (6,400 + 3,933) / 0.52       ~19,900 um2
   strip            width = 2 x sqrt(19,900)     ~282 x 70.5 um

The outline was derived this way from the synthesized area at RTL freeze
(die 276.102 x 72.36 um, core 271.782 x 68.04 um, 19,978.7 um2 of die) and is
now written into the floorplan script as fixed boxes. The script still prints
the outline that 52% would give, and the floorplan check fails on any other
die or core box.

The pins are fixed too. The west pins follow their rule in the floorplan
script, and the north and south pins stand where release 1.0 put them
(``flow/pins.tcl``, generated by ``make pin-file`` from the LEF of release
1.0). They used to be placed after the first global placement, so their order
followed the netlist, and the packed arrays of 1.0.1 moved 360 of them.

.. code-block:: text

   north: pkt_* and sts_* over the middle third
   +------------------------------------------------------------------------+
   | post0    filter0    lanes, pkt_in, aligner, staging    filter1   post1  |
   |                                                                        |
   | [C0][D0] post0/tile_if [B0] [B1] fill_if [B2] [B3] post1 [D1][C1]      |
   +------------------------------------------------------------------------+
   west: gpu_clk, rst_n, scan_*      south: fill_*, tld_*, tfl_* over the middle third

The eight macros stand flush with the south core edge in one row. Lane 0's
color and depth macros sit at the west end and lane 1's at the east end,
because each post unit works only on its own lane's tile. The four banks sit
in the middle beside the fill port. Every macro's pin edge faces the logic
that uses it: west-half macros are placed in orientation MY and east-half
macros in R0, because the macros' pins are on their left edge. Each pin edge
has a channel of at least 10 um for the bank address and data registers and
the hold buffers that the SRAM pins need. The staging file and aligner sit
directly north of the banks, with the filters on either side and the post
units beyond them, so that the 256 read bits fan out over the shortest
distance.

Placement regions are made by query on instance names for the staging file
and the two post units only. Holding the aligner inside the staging file's
region cost about 40 ps on the lane paths in run p1, so the aligner is left
free, and in run s2 it settles east of the banks. The staging file, the
filters and the post units land where the drawing above puts them.

Hierarchy
---------

The block is one flat level with no hardened partition, so there is no
hierarchy to time flat: sign-off timing of the block is already flat.

The 1.1 GHz grade
-----------------

``zevio_tex_1100`` is the same RTL closed at 909 ps for a faster part of the
GPU. It takes the slot of ``zevio_tex`` in the chip floorplan, so it keeps the
die and core boxes, every pin's name, edge, layer and shape, and the M8 and M9
supply pins. Only synthesis, placement, the clock tree, sizing, threshold
voltage and routing differ. Its functional constraints
(``constraints/func_1100.sdc``) are those of ``zevio_tex`` with the period in
one variable; the port times stay in ps, because the routes to both
neighbours keep their length in the slot. The bound on the asynchronous reset
keeps its 500 ps for the same reason: half of 909 ps left the bypassed
synchronizer's input 12 ps of setup slack in the functional mode, too little
for the hold padding that the shift mode needs there. The grade builds in
``build/flow_1100`` with the settings of ``flow/grade_1100.tcl``.

The routed layout of release 1.0.1 as first built (commit e13221f, run r101)
was timed at 909 ps with the grade's constraints before the first grade run
(``make grade-preview``). 351 endpoints missed setup at SS, by 63.6 ps at
worst and 8.67 ns in all:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Unit
     - Failing endpoints
     - Worst slack
     - Total negative slack
   * - ``u_filter0``, ``u_filter1``
     - 45, 55
     - -63.6, -51.0 ps
     - -1.20, -1.07 ns
   * - ``u_color0``, ``u_color1`` (tile write data)
     - 48, 48
     - -55.6, -53.2 ps
     - -1.58, -1.35 ns
   * - ``u_lane0``, ``u_lane1``
     - 48, 49
     - -48.3, -51.5 ps
     - -0.96, -1.28 ns
   * - ``u_post0``, ``u_post1``
     - 27, 24
     - -46.5, -52.7 ps
     - -0.59, -0.55 ns
   * - ``u_pkt_in``, ``u_depth0``, ``u_depth1``, one output port
     - 4, 1, 1, 1
     - -10.9, -40.8, -29.0, -3.3 ps
     - -0.09 ns

By slack, 70 endpoints missed by under 10 ps, 64 by 10 to 20 ps, 155 by 20 to
40 ps, 61 by 40 to 60 ps and one by 63.6 ps. The cells with an output on a
failing path were 6,981 of 48,396 (14.4%), most of them full adders,
inverters and majority gates of the filters', lanes' and post units'
multiply-adds. The staging group missed on 24 endpoints, by 50.5 ps at worst.
The three inputs that the plan review names met: ``tfl_ready`` +16.8 ps (no
hold cell on its path), ``sts_ready`` +50.6 ps (two hold cells, 46.4 ps) and
``pkt_valid`` +94.6 ps (two hold cells, 123.0 ps). On the layout of release
1.0 (run r1) the ``tfl_ready`` path to ``u_tile_if.spare_data[14]`` had missed
by 55.2 ps with 88.1 ps of hold cells on it, as the review found; the layout
of 1.0.1 has no hold cell there.

SLVT may hold 32% of the cells, about 15,700 of the grade's 49,000, so the
failing cones fit in the budget twice over. The levers were taken in the
order of their cost:

#. Synthesis at 909 ps, at no cost but cells: the synthesis estimate met the
   period with 3 ps to spare.
#. Sizing by the repairs of every stage, as in ``zevio_tex``.
#. SLVT on the paths that still miss, by rule (``flow/vt.tcl``): after the
   repairs of the tree and of the global routes, every endpoint under 10 ps of
   setup slack at SS has the cells of its worst path take their SLVT twins,
   worst endpoints first, within 31% of the cells. Hold cells and fixed cells
   keep their flavour, and the repairs after the swap take LVT only.
#. A clock tree in SLVT buffers, for less insertion and so less lost to the
   on-chip variation of its unshared branches.
#. A rebuilt fan-out of the ready inputs with no hold cell on their setup
   path, only if their paths still miss.

The last hold repair comes after the last change of threshold voltage in
every stage, so the grade keeps the hold margin of ``zevio_tex``.

In the release run r12 the grade met 909 ps with +26.3 ps of setup and
+11.3 ps of hold at FF in both modes, with levers 1, 2 and 4 alone. The SLVT
rule found no endpoint under its margin after any repair, so it swapped no
cell; SLVT is 3.0% of the grade's cells, most of them the clock tree's
buffers, and none in the staging file. The ready inputs met without a rebuilt
fan-out, hold cells on their paths notwithstanding: ``tfl_ready`` +33.7 ps
(three hold cells, 64.2 ps), ``sts_ready`` +115.3 ps (none) and ``pkt_valid``
+155.3 ps (two, 68.0 ps), by the flow's timer on the release layout
(``make GRADE=1100 grade-preview``). The
staging group met with +96.6 ps. Hold cells by the endpoint that they serve
(``make hold-cells``, run r12):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint served
     - 1.0 (s4)
     - 1.0.1
     - 1.1
   * - scan input of a flop
     - 870
     - 822
     - 867
   * - register data input, from a register
     - 1,688
     - 1,281
     - 1,689
   * - macro input
     - 1,057
     - 1,220
     - 1,221
   * - register data input, from an input pin
     - 490
     - 505
     - 492
   * - output pin
     - 11
     - 1
     - 0
   * - scan enable
     - 3
     - 4
     - 4
   * - total
     - 4,119
     - 3,833
     - 4,273

The run records of the grade (runs g1 to g6 and g9) give the steps between the
first layout and these figures.

Functional ECO: alpha test (release 1.2)
----------------------------------------

Release 1.2 of ``zevio_tex`` adds the alpha test of the interface
specification (the alpha state packet, type 7, and step 3 of the pixel
operations) to the routed layout of release 1.0.1, as a late change to a
block that is ready for tape-out goes in: the layout of 1.0.1 is kept and
only what the change needs is added. The level is ``zevio_tex_eco1``. The
RTL, model, testbench, constraints and layout scripts of 1.0.1 stay as they
are, and make rebuilds its routed layout from them in ``build/flow``. The
RTL, model and testbench changes are patches in ``eco/``, which
``make eco-sources`` applies to copies in ``build/eco1/src``; a patch that
does not apply, or applies only with an offset or fuzz, stops the build.
``make ECO=1 TARGET`` builds any target of the level in ``build/flow_eco1``.

The RTL patch adds the alpha state beside the released post state, above its
bits, so that every released register keeps its name. The state travels with
each pair through the packet input's gated stage registers and the post
units' stages, and the alpha compare sits in the post units' fog stage, where
the source alpha is known; fog keeps alpha. The alpha result gates only the
write request registers of the four tile macro wrappers (``write_q``) and the
post units' forwarding flags (``color_written_s14``, ``depth_written_s14``).
The write data, address and byte-group registers and their clock gates keep
their function, so a pixel that fails the alpha test loads them and requests
no write. Type 7 is a state packet, so the packet input's stage 1, its skid
buffer and ready logic, and the status words of malformed packets change
for type 7 only.

.. list-table:: Registers of the ECO
   :header-rows: 1
   :widths: 45 15 40

   * - Registers
     - Flops
     - Clock
   * - ``u_pkt_in.alpha_state``
     - 11
     - ``gpu_clk`` (an enabled register, as the released post state)
   * - ``u_pkt_in`` stages 2, 3 and 5 to 10, ``stored[58:48]``
     - 88
     - each stage's gated clock
   * - ``u_pkt_in`` grant queue, three positions, ``stored[58:48]``
     - 33
     - each position's gated clock
   * - ``u_post0``, ``u_post1``: ``alpha_state_s11``
     - 22
     - stage 11's gated clock
   * - ``u_post0``, ``u_post1``: ``alpha_func_s12``, ``alpha_reference_s12``
     - 22
     - stage 12's gated clock
   * - ``u_post0``, ``u_post1``: ``alpha_pass_s13``
     - 2
     - stage 13's gated clock
   * - total new
     - 178
     -

The ECO is a stage on the routed database (``make ECO=1 netlist``):

#. Synthesis of the patched RTL with the released script
   (``build/flow_eco1/1_synth.v``).
#. ``scripts/eco_patch.py`` compares the new netlist with the routed netlist
   of 1.0.1. Both are simulated on 16,384 random patterns, with the states of
   registers, the ports and the memories' outputs drawn by name, so that both
   see the same values; ``scan_en`` is held at 0 and ``test_mode`` stays free,
   because it steers the reset in both. Every register's next state, every
   clock gate's enable, every memory input and every output port is compared;
   those that differ are the changed endpoints, and registers that the start
   lacks are new. Each changed endpoint's fan-in cone is copied from the new
   netlist, back to nets whose values equal those of a net of the start in
   every pattern (logic before buffers, a port's buffer before the port).
   No tool computes a functional patch, and a cut found by simulation is a
   candidate only: the equivalence of the final netlist with the new netlist
   (sign-off ``equiv``) and with the RTL (sign-off ``rtl``, ``make equiv-final
   ECO=1``) proves the result and fails on a wrong cut.
#. New flops are scan flops. Each goes on a leaf of its own stage's gated
   clock net: the new flops of a clock net are dealt out over its leaves,
   and where a clock buffer drives the leaf, they take a buffer of their own,
   a copy of the leaf's buffer on the same input net, so that the leaf keeps
   its load and slew. Each new flop joins a chain right after a flop of its
   own leaf. A small flow shares the new flops out among the eight chains by
   count; where the leaves do not reach the short chains, released flops move
   to a shorter chain, again right after a flop of their own leaf, until the
   chains differ by one flop at most.
#. ``flow/functional_eco.tcl`` applies the edits to the routed database,
   sweeps the cells whose outputs no longer reach anything, places new flops
   beside their chain neighbour and other new cells at the middle of what they
   connect to, with every start cell locked and not to be touched, and
   legalizes. The touched nets lose their wires and are routed again
   incrementally. The copied logic comes from synthesis without the layout's
   sizing and buffering, so it is repaired on the global routes first, to a
   setup margin of 15 ps, then on the extracted wires in both modes, as the
   routing stage of 1.0.1 does. Fill, extraction and the views follow. The
   stage runs at 8 threads and repeats exactly.

The ECO's own goals stand in its sign-off configuration, on the figures of
the frozen check. No start cell may move or change size. The patch brings
1,356 cells (1,122 copied, 178 flops and 56 leaf buffers), and the copied
logic arrives from synthesis unsized and unbuffered, so the repairs add to it:
they added 572 to 826 cells in runs e4 to e7, and the goal allows 2,200 cells
added in all, 62% over the patch. The cells removed are the released cones of
the changed endpoints that nothing else reads, 953 by the stage's count, and
the goal allows 1,000. The stage touches 2,408 nets, and the router moves the
wires of their neighbours too, about two more for each, so the goal allows
7,500 nets rerouted.

In run e7 the ECO added 2,182 cells, removed 953, rerouted 6,829 nets and
moved no start cell. Setup at SS kept +8.6 ps, on the copied write request of
a tile macro (1.0.1: +38.0 ps on the post units), and hold at FF +10.8 ps in
the functional mode (1.0.1: +11.2 ps) and +5.4 ps on ``rst_n`` in the shift
mode (1.0.1: +5.0 ps). The functional hold is 0.4 ps under that of 1.0.1, on
a lane path whose wires the router moved, so the ECO misses its own goal of
hold no worse than 1.0.1 in every class of path. The chains hold 1,091 and
1,092 flops. The run record ``runs/e1_alpha_eco.rst`` compares the figures
with those of 1.0.1 and gives the runs that led there.

Revision B: release 1.3
-----------------------

Revision B (level ``zevio_tex_revb``, release 1.3) is the function of
release 1.2 on a layout of its own in the slot of ``zevio_tex``. Its RTL,
model and testbench are those that ``make eco-sources`` builds from the
released sources and ``eco/``. The outline, every pin, the supply pins and
the macros' places are those of 1.0.1, so its LEF equals that of release 1.0.
Its constraints (``constraints/revb``), flow settings and stage scripts
(``flow/revb``), build folder (``build/flow_revb``), views and hand-off folder
are its own, so releases 1.0.1, 1.1 and 1.2 rebuild unchanged from the same
commit. ``make REVB=1 TARGET`` builds any target of the level.

Targets
~~~~~~~

.. list-table:: Targets of revision B against releases 1.0.1 and 1.2
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0.1 (r12)
     - 1.2 (r13)
     - Revision B
   * - Setup at SS, register paths
     - +38.0 ps
     - +8.6 ps
     - at least +38.0 ps
   * - Hold at FF, every timed hold endpoint, both modes
     - +11.2 ps, ``rst_n`` in shift +5.0 ps
     - +10.8 ps, +5.4 ps
     - at least +11.2 ps
   * - Skew over all registers at SS
     - 33.6 ps
     - 65.6 ps
     - at most 33.6 ps
   * - Worst clock-pin slew at TT
     - 33.5 ps
     - 58.0 ps
     - at most 40 ps
   * - Mean insertion over all registers, SS and FF
     - 330.4 and 196.5 ps
     - 334.8 and 198.8 ps
     - within 5 ps of 1.2's
   * - Hold cells
     - 3,833
     - 4,007
     - under 3,833, each class at its target below
   * - Workload power at TT
     - 67.6 mW
     - 68.1 mW
     - under 68.1 mW

The slew target is held by the project's clock check (``make check-clock``),
which counts the clock pins of registers, clock gates and memories at TT and
reads 44.8 ps for 1.0.1 and 56.9 ps for 1.2 where sign-off reads 33.5 and
58.0 ps. The setup and hold figures are release 1.0.1's, which revision B
must not lose: a top that times the block flat reads hold inside it a few ps worse, so
every timed hold path is repaired to 12 ps over the 8 ps of uncertainty, the
margin that release 1.0 gave the chip. Skew is held to 1.0.1's, which the ECO
doubled. The insertion is part of the slot, because the chip's tree is
balanced to it, so it stays within 5 ps of 1.2's at each corner; the port
budgets are tightened by as much (below). The pair rate (1.000) and the
latency (15 cycles) are those of the RTL and do not change. SLVT stays within
the specification's 32%.

Constraints
~~~~~~~~~~~

Every port budget of both modes is 5 ps tighter than that of ``zevio_tex``:
input and output delays are 5 ps larger with ``-max`` and 5 ps smaller with
``-min``. The budgets count from the block's mean clock arrival, and a mean
that drifts within the 5 ps window moves every port time by as much, so the
block pays for the drift inside its own budgets and a chip can swap 1.2 for
1.3 without touching its tree.

The reset's functional bound is counted from the pin. ``rst_n`` is
asynchronous, and its paths are bounded to 500 ps with
``-ignore_clock_latency``, but an input delay against the register nearest
the mean arrival brought that register's late insertion (about 350 ps at SS
with 1.2's insertion) back into the launch, so the bound left about 130 ps of
path. In the shift mode the same pin feeds the bypassed synchronizer's first
stage, whose hold needs about 63 ps of delay at FF against the on-chip
variation of the insertion (no reconvergence credit for a port), which is
about 145 ps of delay cells at SS. The repairs could not meet both, which is
why release 1.0.1 kept +5.0 ps there. Revision B sets ``rst_n``'s input delay
against the clock edge, so the bound is 495 ps of path, as its comment says,
and the shift-mode hold is repaired in full. The synchronizer's three flops
are also clocked at the mean arrival (below), where in 1.0.1 the first
stage's clock came 9 ps after that of the reference register at FF, 29 ps
with the derates.

Correlation
~~~~~~~~~~~

Releases 1.0.1 to 1.2 bounded the clock tree's wires to 60 um and repaired
hold to 13 ps, because the flow's extraction read long clock wires faster
than sign-off's. Revision B settles this by correlation first. Trial t1 was
routed without the bound and with the released scripts, and signed off; then
``make correlation`` timed the same layout in the flow's timer, each mode at
SS and FF in a session of its own as sign-off does, once on the flow's
parasitics and once on sign-off's, and compared it with sign-off's own
endpoint tables at the worst 100 setup endpoints at SS and hold endpoints at
FF of each mode, as sign-off ranks them, at every data endpoint of a register
whose clock pin lies below a clock net longer than 60 um, and at the clock
arrival of every such sink.

.. list-table:: Flow minus sign-off on trial t1, ps (worst disagreement on either side)
   :header-rows: 1
   :widths: 52 24 24

   * - Compared
     - Flow's parasitics
     - Sign-off's parasitics
   * - Worst 100 hold at FF, both modes
     - -0.0 to +3.3
     - -0.0 to +0.1
   * - Hold at FF below clock nets over 60 um, func / shift
     - +7.1 / +7.3
     - -2.9 to +0.1
   * - Clock arrival at those sinks, SS / FF
     - -8.6 / -6.7
     - 0
   * - Worst 100 setup at SS, func
     - -17.3 to -0.3
     - -12.5 to +1.0

Sign-off's extraction (the kit's rules in the open extractor, on the DEF)
reads long clock wires slower than the flow's, by up to 8.6 ps at the far
sinks; the flow's own options changed nothing. With sign-off's parasitics the
flow's timer agrees with sign-off's within 0.1 ps on the optimistic side for
hold. What remains is on the safe side: a few cells with state-dependent arcs
(``OA332x1``, up to 9 ps on one arc) and the input paths' reference register,
which the SDC picks as it is read, so the parasitics are read before the SDC,
as sign-off reads them.

Revision B therefore closes on sign-off's parasitics of its own layout. After
detailed routing and the flow's own routed repair, ``flow/revb/extract.tcl``
extracts the routed layout as sign-off does, and ``flow/revb/close.tcl``
repairs setup at SS and then hold at FF to the margin in both modes on that
SPEF, places the new cells and routes the touched nets again; rounds repeat
until one finds nothing under the margins (at most four). The final timing,
the views and the hand-off SPEF read the last extraction. Only after this did
the 60 um bound and the 13th ps of hold margin go. On trial t7, built that
way, the comparison reads:

.. list-table:: Flow minus sign-off on trial t7, ps
   :header-rows: 1
   :widths: 60 40

   * - Compared
     - Flow
   * - Clock arrival at the 1,396 sinks below clock nets over 60 um
     - 0.00
   * - Worst 100 hold at FF, both modes
     - -0.03 to +0.04
   * - Hold at FF below clock nets over 60 um, both modes
     - -11.9 to +0.2
   * - Worst 100 setup at SS, func / shift
     - -7.9 to -0.0 / -1.1 to -0.7
   * - Setup at SS below clock nets over 60 um, func / shift
     - -11.4 to +0.4 / -14.9 to +2.1

The flow now never reads hold more than 0.2 ps better than sign-off, nor
functional setup more than 0.4 ps better; the larger differences are the
flow's timer being more pessimistic. The shift mode's setup is up to 2.1 ps
optimistic on paths with over 4.4 ns of slack. The record
``runs/t1_revision_b.rst`` gives the worst endpoints of both trials.

Clock tree
~~~~~~~~~~

The trunk runs from the west pin to the middle of the strip, as in 1.0.1,
and the tree below its tap is built without a wire bound. Without the bound
the tree is about 35 ps shorter at SS, and that delay goes back at the head
of the shared trunk, so every register gets it and no skew comes with it:
two ``HB1xp67`` delay cells before the first trunk buffer. Delay cells were
chosen because the window asks for more delay at SS than a buffer gives for
its FF delay (about 38 ps at SS against 18 ps at FF). In trial t7 the mean
insertion over all registers is 331.0 ps at SS and 200.5 ps at FF.

A clock gate whose registers lie more than 60 um from the median of its
registers gets a copy beside each group of them, with the same inputs. In
trial t4 a lane's queue gate had three registers 100 um and more from the
rest, on wires of 113 and 152 um, and their clock came 12 to 20 ps after the
rest of the tree once routed, which alone broke the skew bound. The 45 copies
of trial t7 take 658 registers, and the skew at SS fell from 43.3 to 27.0 ps.
The equivalence checks prove the copies, each of which has the inputs of its
original.

The memories come off the clock while the tree is built and go back on it
afterwards, each leaf hung on the tree net whose arrival fits, and each net
takes at most one new leaf. Every memory leaf has two buffers, one beside the
driver of the tree net, so that the tree sees only a buffer's input, and one
beside the memory's clock pin (25 fF), so that the pin's slew stays low: one
buffer at the driver left 52 ps of slew at the pin (t5), and one at the pin
put the long wire on a high tree net and moved the insertion and skew (t6).

.. list-table:: Memory and synchronizer clocks in trial t7, against the registers' mean
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - At SS
     - At FF
   * - Tile macros, write and read clocks (one leaf each)
     - -6.8 to +2.4 ps
     - -2.6 to +2.1 ps
   * - Texel banks (useful skew)
     - -63.5 to -57.4 ps
     - -38.8 to -35.5 ps
   * - Reset synchronizer (a leaf of its own)
     - -4.9 ps
     - -1.4 ps

Each tile macro gets one leaf buffer for its write clock and one for its
read clock, at the registers' mean, because its write data is near-critical
and can pay for no early clock. Only the texel banks take useful skew. Their
inputs need the macros' 50 ps of hold, 8 ps of uncertainty and the 12 ps
margin, about 70 ps after the clock edge at FF, of which the registers'
clock-to-output and wires give about 30 to 35 ps, so about 35 to 40 ps of
padding at each of their 296 input pins. Their clock is aimed 45 ps ahead of
the mean at FF. Each pin group's skew is bounded by its setup slack at SS
over the tree's SS-to-FF ratio (1.65): the tightest group, the address of
bank 3, had +568.9 ps in trial t1 and +506.6 ps in t7, which allows over
300 ps at FF. The banks' read data then launch early, and their hold into
the registers at FF is still +134.1 ps (t7). The realized skew is 35.5 to
38.8 ps at FF.

The scan chains are restitched after the tree so that the flops of one leaf
follow each other, as in 1.0.1, but the leaves follow each other in the
order of a walk of the tree from the clock pin, so a shift path from one leaf
to the next sees only the branches below a near common point. That took the
scan-input hold cells from 1,134 (t3) to 228 (t4).

The tree's repairs aim setup at 30 ps at SS after the tree and on the
global routes (``-skip_last_gasp``, so that setup repair leaves the clock
tree alone), for 1.0.1's +38.0 ps on register paths at sign-off with the
flow's timer up to 8 ps more pessimistic. Hold is repaired to 12 ps at each
stage, last after the last sizing.

Hold cells
~~~~~~~~~~

The class targets were set from the census of trial t7, the first trial with
the bank skew and the closing rounds, before the first full run, each
rounded up to the next 50 for the spread between runs. ``make hold-cells
REVB=1`` holds the layout to them.

.. list-table:: Hold cells by the endpoint that they serve (``make hold-cells``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - 1.0.1
     - 1.2
     - Trial t7
     - Target
   * - scan input
     - 822
     - 874
     - 181
     - 200
   * - register, from a register
     - 1,281
     - 1,390
     - 658
     - 700
   * - macro input
     - 1,220
     - 1,220
     - 565
     - 600
   * - register, from an input pin
     - 505
     - 517
     - 658
     - 700
   * - output pin and scan enable
     - 5
     - 6
     - 4
     -
   * - total
     - 3,833
     - 4,007
     - 2,066
     - under 3,833

Input pins take more cells than in 1.0.1 because their budgets are 5 ps
tighter at ``-min``; the other classes fell with the bank skew, the chains'
order and the copied clock gates. Release 1.2's figures are counted on its
own final parasitics.

Revision C: release 1.4
-----------------------

Revision C (level ``zevio_tex_revc``, release 1.4) is revision B with spare
cells, decoupling cells and a double-spacing rule on the clock nets above the
leaves, in the same slot, so that a later fix can be made in metal alone.
Its RTL, model and testbench are those of release 1.2 as ``make eco-sources``
builds them, and its constraints are revision B's (``constraints/revb``). Its
settings and stage scripts (``flow/revc``), build folder
(``build/flow_revc``), views and hand-off folder are its own, and the stages
that it shares with revision B are unchanged, so releases 1.0.1 to 1.3
rebuild from the same commit with the same DEF files. ``make REVC=1 TARGET``
builds any target of the level.

Spare clusters
~~~~~~~~~~~~~~

A metal fix most often inverts or gates a control term, adds a term to a
two-level function, compares or selects, or delays a control by a cycle.
Each cluster therefore holds gate sets of an ``INVx1``, ``NAND2xp5``,
``NOR2xp33``, ``AOI22xp5``, ``OAI22xp5``, ``XNOR2xp5`` and ``BUFx2``
(0.539 um2), and flop sets of an ``SDFHx1`` with a select of its own, an
``AO22x1`` and the ``INVx1`` of its select line (0.539 um2), because the kit
has no mux cell and a flop that holds its value during a bank conflict needs
its own hold select. Every set has a ``TIELOx1`` of its own, which ties all
its inputs and the flop's D low.

The spare flops run on the free clock, and the power room sets their number.
Revision B measured 67.9 mW against the target of below 68.1 mW, and a spare
flop costs about 1.2 to 2 uW at TT, so about 40 flops take under half of
the room. With one flop for each grid spot or channel, the grid has 12
columns by 3 rows (a pitch of 22.6 by 22.7 um), and the five macro pin
channels add five spots: 41 flops. The 25 um rule alone would need only 9
columns by 2 rows, with a worst distance of about 23 um over the free sites
in a model of the floorplan; the finer grid keeps a fix's wires shorter.

Grid spots that fall inside a macro's halo or in one of the four narrow
channels (12 um between neighbouring macros) move north past the macro, so no
grid cluster takes the sites beside a macro's pins; spots that meet there
merge and take both spots' cells. That leaves 28 grid clusters, eight of them
merged, and five channel clusters at the south end of each channel between
neighbouring macros closer than 30 um, since a cell at the foot of a channel
lies about 27 um from the nearest free site outside it. A grid spot holds
three gate sets and a flop set (2.2 um2), a channel spot one of each. The
clusters are placed and fixed in two neighbouring rows at the free sites
nearest their spots (``flow/revc/spares.tcl``), before global placement.

.. list-table:: Spare cells of revision C (``make spare-report REVC=1``, trial t13)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Clusters (grid, channel)
     - 33 (28, 5)
   * - Cells, of which scan flops
     - 1,068, 41
   * - Spare area, share of the standard-cell area
     - 89.8 um2, 1.19% of 7,556.9 um2
   * - Worst distance from a standard cell to the nearest cluster centre
     - 23.8 um (a packet-input flop in the wide channel, from c05)
   * - The same with the channel cluster c30 removed
     - 35.9 um (the check fails)

The spare flops are scan flops on ``scan_en`` and on the chains, so a fix
that uses one moves only its D and Q wires and the flop stays in full scan.
While the tree is built they are off the clock: as sinks of their own, 41
flops spread over the core doubled the tree (1,063 buffers against 516
without them, and 13 levels against 11). After it, each goes onto the
ungated leaf whose driver stands nearest, so its clock pin counts in the
skew, the insertion and the chains like any other. Spare cells and nets are
named ``spare_cNN_KIND`` (``tie``, ``inv``, ``nand2``, ``nor2``, ``aoi22``,
``oai22``, ``xnor2``, ``buf``, ``flop``, ``sel``, ``seln``), with a set's
number after the kind, and they are ``dont_touch`` but for the flops, which
the chains' restitch reconnects.

No sign-off check lists the spare cells: the structure check takes open cell
outputs and inputs tied by tie cells without an entry, and the equivalence
and RTL checks compare with ``scan_en`` held at 0, where a spare flop drives
nothing that is compared (trial t13). The project's equivalence step proves
the placed netlist with free registers, which leaves the spare flops
unpaired, and the final netlist against the placed one register by
register, where both have them.

Decaps
~~~~~~

The kit's ``DECAPx1`` to ``DECAPx10`` are spacers with first-metal
obstructions and no electrical model. They are placed locked at the end of
the global-route stage, after its repairs and before detailed routing, so
that the router sees their obstructions, and the filler removal of the
closing rounds, which deletes every spacer that is not locked, leaves them.
The fill after routing and after each round names only the plain fillers.

Each of 12 by 3 bins over the core may give decaps a share of its free area
of one half, less three times the area of the cells that revision B's
repairs on the routed layout placed in it, over the bin's free area before
routing (``make decap-share`` writes ``flow/revc/decap_share.tcl`` from
revision B's layouts). Those repairs were 34 cells in all, so every bin's
share lies between 0.490 and 0.500. Within a bin, gaps beside clock buffers,
delay cells and clock gates take decaps first, then gaps beside the staging
file and the filters, then the rest from the narrowest up, so that wide gaps
stay for the repairs of the routed layout.

In trial t13 the decaps are 16,686 cells and 2,449.6 um2, in 443 gaps beside
clock cells, 5,496 beside the staging file and the filters and 7,516 others,
and they take 39 to 50% of each bin's free sites (``make decap-count
REVC=1``).

Clock rule
~~~~~~~~~~

The clock nets above the leaves, that is the trunk, its delay cells' nets and
every net whose loads are all buffers, delay cells or clock gates, are routed
with twice the layers' spacing (``clock_double_spacing``, the layers' own
widths). The tree is built with no rule (``-apply_ndr none``), since the
tree builder's rule would miss the trunk and its delay cells and the repair
after a tree built with a rule is known to stop; after the tree's repairs,
``flow/revc/clock_rule.tcl`` walks the tree from ``gpu_clk`` and assigns the
rule to each such net. The leaf nets keep the default rule. The project's
clock check walks the tree again and fails a net above the leaves without the
rule (it failed on trial t14, which had no rule).

The rule's effect was measured on two routed trials that differ only in the
rule, with the trunk cells of the release:

.. list-table:: The clock rule's effect (``make check-clock``; trials t13 and t14)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - With the rule (t13)
     - Without (t14)
   * - Nets above the leaves, with the rule
     - 217 of 217
     - 0 of 217
   * - Their wire, M2 / M3 / M4 / M5 / M6 / M7
     - 24 / 127 / 779 / 1,384 / 3,903 / 1,723 um
     - 35 / 141 / 632 / 1,139 / 4,025 / 1,869 um
   * - Their wire in all
     - 7,941 um
     - 7,840 um
   * - Mean insertion at SS and FF
     - 332.8 and 199.3 ps
     - 343.1 and 204.8 ps
   * - Skew over all registers at SS
     - 29.9 ps
     - 34.9 ps
   * - Worst clock-pin slew at TT
     - 33.0 ps
     - 34.3 ps

Double spacing takes about 10 ps out of the insertion at SS and 5.5 ps at
FF, so with revision B's two ``HB1xp67`` at the head of the trunk the mean
insertion was 318.0 and 190.0 ps, below the window. The trunk's delay was set
on routed trials with the rule: an ``HB2xp67`` in place of the first
``HB1xp67`` gave 331.1 and 197.7 ps, and in place of the second 332.8 and
199.3 ps, which is nearer the middle of the window at both corners, and the
release takes it.

Targets
~~~~~~~

.. list-table:: Targets of revision C against revision B
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision B (r14)
     - Revision C
   * - Setup at SS, register paths
     - +59.3 ps
     - at least +38.0 ps, a loss explained
   * - Hold at FF, every timed hold endpoint, both modes
     - +12.0 ps
     - at least +11.2 ps
   * - Skew over all registers at SS
     - 27.0 ps
     - at most 33.6 ps
   * - Worst clock-pin slew at TT (project's clock check)
     - 34.0 ps
     - at most 40 ps
   * - Mean insertion over all registers, SS and FF
     - 331.0 and 200.5 ps
     - within 5 ps of 1.2's (334.8 and 198.8 ps)
   * - Hold cells (scan, register, macro input, input port)
     - 181, 658, 565, 658
     - at most 200, 700, 600, 700, under 3,833 in all
   * - Workload power at TT
     - 67.9 mW
     - under 68.1 mW with the spare flops
   * - Spare cells
     - none
     - every standard cell within 25 um of a cluster, 1 to 2% of the
       standard-cell area
   * - Pair rate, latency
     - 1.000, 15 cycles
     - the same

The staging-file report, IR drop, SLVT share, scan chains and every own check
are held as for revision B, and ``make correlation`` as in run r14.

Revision C1: release 1.5
------------------------

Revision C1 (level ``zevio_tex_revc1``, release 1.5) makes a fill command of
count 0 malformed, in metal alone, on the routed layout of revision C as make
rebuilds it (``build/flow_revc``). Every cell of revision C keeps its place
and master, fill and decaps included, and only spare cells and wiring change,
as a metal revision of a taped-out block would be made. ``make REVC1=1
TARGET`` builds any target of the level, in ``build/flow_revc1``, with
revision C's constraints and settings.

Sources
~~~~~~~

The sources of revisions B and C (those of release 1.2) stay as they are.
The patches of ``eco/revc1`` apply after those of ``eco/`` into a source
folder of the level's own (``make REVC1=1 eco-sources`` fills
``build/revc1/src``). The RTL patch is the smallest that states the change:
stage 1 of the packet input decodes a fill only with a nonzero count, so a
fill of count 0 falls into the malformed decode, which already returns the
packet's type and tag with words moved 0. The fill interface is left as it
is, and its term for a count of 0 becomes unreachable, as dead logic stays
in a metal fix. No zero-count flag is registered, because the qualified
decode meets timing through spare gates (below).

Edit list
~~~~~~~~~

Flat synthesis need not keep the RTL's decode, so the edit list is derived
from revision C's netlists (``scripts/metal_eco.py``, run by the level's
first stage). The fill decode of stage 1 (``s1_valid`` and type 9) is found
by its function in random and biased simulation of both the placed and the
final netlist, which must carry it on exactly one net. In both it is the
output of ``_10300_`` (``AND5x1``, net ``_03375_``), which has two loads: the
malformed decode (``_10303_/E``, an ``OR5x2``), which feeds the malformed
push and, through the command release, stage 1, the skid buffer and
``pkt_ready``, and the fill start (``_10336_/B``, an ``AND3x1``), which feeds
the fill interface and ``command_started``. Both loads move to the qualified
decode, so the edit reaches the fill start and the malformed push and every
term behind them. The edited placed and final netlists are then simulated
against the synthesized netlist of revision C1's RTL at every register,
clock gate, memory pin and port, with half of the patterns holding a fill in
stage 1 and half of those a count of 0: revision C differs from it at 440
endpoints, and both edited netlists agree with it at all of them.

The count's zero test takes the inverted count bits at the ``QN`` pins of
``s1_packet[19:10]``. A ``NAND2`` of two bits is their OR, a ``NOR2`` of two
such pairs is zero over four bits, a ``NAND2`` of those is nonzero over
eight, and the spare ``AO22x1`` of a flop set gives the decode AND the
nonzero count, with the decode on both of its AND terms (``A1`` and ``B1``)
and the fifth pair on ``B2``. The bits are paired nearest first, because
stage 1's count bits lie 32 um apart (``s1_packet[16..18]`` near x = 134 um,
the rest near x = 102 um), and the pair farthest from the decode takes the
shortest way, straight into the ``AO22``. Each gate takes the spare of its
kind in the cluster nearest its inputs, the ``AO22`` the one nearest the
decode. A spare ``NAND2xp5``, ``NOR2xp33`` or ``AO22x1`` drives at most
10 um of its own wire; beyond that it drives a spare ``BUFx2`` of its own
cluster, which drives the wire.

.. list-table:: Spares of the edit list by cluster (``build/flow_revc1/eco_edits.rpt``, trial t21)
   :header-rows: 1
   :widths: 12 40 48

   * - Cluster
     - Spares
     - Function
   * - c04
     - ``nand20``, ``nand21``, ``nand22``, ``nor20``, ``nor21``, ``nand24``,
       ``buf0``
     - the pairs (13, 19), (10, 11) and (12, 15), zero over (10, 11, 13,
       19) and over (12, 14, 15, 16), nonzero over those eight bits, and its
       buffer toward c03
   * - c05
     - ``nand20``, ``buf0``
     - the pair (14, 16) and its buffer
   * - c06
     - ``nand20``, ``buf0``
     - the pair (17, 18) and its buffer toward c03
   * - c03
     - ``sel0`` (``AO22x1``)
     - the qualified decode, 8.5 um from the decode's cells

Unused inputs are not left on a tie: the ``AO22`` uses all four, and each
other gate both of its inputs. Every other spare stays tied, the flops and
selects of the flop sets included. ``spare_c04_nand23`` is left out of the
choice, because in trial t19 the router found no way into its pins past
revision C's wires and left a short between its ``B`` and ``Y`` after 63
rounds.

The edit touches 30 nets: the 12 new outputs, the ten ``QN`` nets and the
decode net that gain loads, and the seven tie nets that lose them. That is
the bound on the frozen check's rerouted nets.

Depth and timing
~~~~~~~~~~~~~~~~

Revision C has 220.5 ps of setup slack at SS through the decode (sign-off's
parasitics of run r15, to ``pkt_ready`` through the command release) and
at least 211.8 ps from each count register. The longest way through the
edit is four spare gates and two buffers, from ``s1_packet[16]`` through
c05, c04 and c03. At about 40 ps for each weak spare gate on a short wire and
45 ps for each buffer on a long one, with the count registers' ``QN`` some
20 ps slower under their new loads, the qualified decode arrives about
170 ps after the plain one, which leaves about 50 ps of the 220.5 ps. The
flow's timing of trial t21 on the extracted wires reads +43.0 ps on that
path, the worst register path of the block. In trial t20, with every gate
in the cluster nearest the stage-1 registers and no buffers, a ``NAND2xp5``
drove 25 um to the ``AO22`` at a slew of 219 ps and the path read +4.8 ps.

Routing session
~~~~~~~~~~~~~~~

The router's incremental detailed route moves neighbouring wires and clock
trunks to make way, whatever their wire type, so the edit's nets are routed
in a session of their own. ``flow/revc1/edit.tcl`` joins the spares and moves
the decode's loads on revision C's database, takes off the wires of the 30
nets and checks that no cell moved or changed. ``scripts/eco_route_def.py``
then writes every other net, clock nets included, as special wiring with its
exact shapes, so that the router takes it as fixed metal. The router keeps
only the LEF's spacing from fixed metal, so the shapes of the 217 clock nets
under the rule are widened there by the rule's extra spacing (18 nm on M2
and M3, 24 nm on M4 and M5, 32 nm on M6 and M7). The widened shapes break
rules among themselves, so only the session's violations on the edit's nets
count, and there must be none. The session's wires of the 30 nets replace
their entries in the edited DEF, and every other entry stays as revision C
wrote it. The router checks the spliced layout again before the final
timing.

Equivalence
~~~~~~~~~~~

Revision C1's final netlist carries revision C's clock-gate copies, and a
direct proof of such a netlist against the RTL had no answer, so the proof
takes revision C's two steps. ``scripts/metal_eco.py`` applies the same edit
list to revision C's placed netlist, which holds the spares
(``build/flow_revc1/3_place_edited.v``). That netlist is proved equal to
revision C1's RTL, and the final netlist equal to it register by register,
with each copy of a clock gate taken as its original (``make equiv-final
REVC1=1``).

Targets
~~~~~~~

.. list-table:: Targets of revision C1 against revision C (trial t21)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision C (r15)
     - Target
     - Revision C1 (t21)
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0, base layers kept
     - 0, 0, 0, 0, base layers kept
   * - Nets rerouted
     - none
     - at most the edit list's 30
     - 30
   * - Setup at SS, register paths
     - +52.5 ps
     - at least +38.0 ps
     - +43.1 ps, the packet input's worst (``make setup-groups``)
   * - Hold at FF, every timed endpoint, both modes
     - +12.0 ps, ``rst_n`` in shift +16.9 ps
     - at least +11.2 ps
     - +12.0 ps, ``rst_n`` in shift +16.9 ps
   * - Skew at SS; insertion at SS and FF; clock-pin slew at TT
     - 29.9; 332.8, 199.3; 33.0 ps
     - each within 1 ps of revision C's
     - 29.9; 332.9, 199.3; 33.0 ps
   * - Clock nets above the leaves with the rule
     - 217 of 217
     - 217 of 217, wiring unchanged
     - 217 of 217, no clock net rerouted
   * - Hold cells
     - 2,422 (class targets missed)
     - 2,422, the same pending row
     - 2,422
   * - Workload power at TT, patched workload
     - 67.83 mW
     - below 68.1 mW
     - 67.84 mW
   * - Pair rate, latency
     - 1.000, 15
     - the same
     - 1.000, 15
   * - LEF
     - release 1.0's
     - release 1.0's
     - release 1.0's, byte for byte
