ZEVIO-TEX interface
===================

ZEVIO-TEX textures, fogs, blends and depth-tests pairs of pixels and keeps
the results in one 32x16 screen tile. This document gives everything that is
seen at its ports: the streams, the packet formats, the status words, the
arithmetic, and the outcome wherever two requests meet on one address or
resource. A testbench that knows only this document and the ports can check
every output bit.

All ports are synchronous to the rising edge of ``gpu_clk``. Every stream is a
valid/ready stream, and a word is transferred on a rising edge at which both
valid and ready are high. A sender keeps valid and its data stable until the
word is transferred. On each stream, no ready or valid output of the block
waits for the other end's valid or ready on that stream, so the shader core and
the L2 may wait for the block's before raising their own on the same stream.
While ``sts_valid`` or ``tfl_valid`` is low, the data output of that stream
keeps the last word that it offered. Multi-bit fields are unsigned unless they
are called signed, in which case they are two's complement.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``gpu_clk``
     - in
     - 1
     - west
     - the only clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, asynchronous to the clock at the pin
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - west
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs, 0 in functional mode
   * - ``pkt_valid``, ``pkt_ready``, ``pkt_data``
     - in, out, in
     - 1, 1, 128
     - north
     - packet stream from the shader core
   * - ``sts_valid``, ``sts_ready``, ``sts_data``
     - out, in, out
     - 1, 1, 32
     - north
     - status stream to the shader core
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 64
     - south
     - texel buffer fill words from the L2
   * - ``tld_valid``, ``tld_ready``, ``tld_data``
     - in, out, in
     - 1, 1, 64
     - south
     - tile load words from the L2
   * - ``tfl_valid``, ``tfl_ready``, ``tfl_data``
     - out, in, out
     - 1, 1, 64
     - south
     - tile request headers and flush words to the L2

Data formats
------------

A color or texel is RGBA8 in 32 bits: R in bits 7:0, G in 15:8, B in 23:16
and A in 31:24. A depth word is 32 bits: depth in bits 23:0 and stencil in
31:24.

A texture coordinate is 10.10 fixed point in 20 bits, in texels of the base
level: bits 19:10 are the integer part and bits 9:0 the fraction.

Every linear interpolation in the block is

.. code-block:: text

   lerp(a, b, w) = (a * (256 - w) + b * w + 128) >> 8

on 8-bit unsigned ``a``, ``b`` and ``w``, with a result of 8 bits (it never
exceeds 255). Texture modulation is ``mod(t, c) = (t * c + 128) >> 8``, which
equals ``lerp(0, t, c)``.

Packet stream
-------------

Every packet is one 128-bit word. Bits 127:124 give its type.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Type
     - Packet
     - Effect
   * - 1
     - fragment pair
     - two horizontally adjacent pixels to be textured and written
   * - 2
     - texture state
     - texture placement, size, LOD and mode
   * - 3
     - color plane R, G
     - plane coefficients of the R and G channels
   * - 4
     - color plane B, A
     - plane coefficients of the B and A channels
   * - 5
     - depth state
     - depth plane, depth function and depth write enable
   * - 6
     - fog and blend state
     - fog color, fog enable, blend enable
   * - 7
     - alpha state (release 1.2)
     - alpha function and alpha reference
   * - 8
     - tile command
     - load, flush or clear the tile, then report
   * - 9
     - fill command
     - write words from the fill port into the texel buffer, then report
   * - 0, 10 to 15 (and 7 before release 1.2)
     - malformed
     - no effect but an error status word

Bits that the tables below do not name are ignored.

Releases differ in two points. Release 1.2 of ``zevio_tex`` has the alpha
test: type 7 is the alpha state packet and step 3 of the pixel operations
applies. In releases 1.0.1 (``zevio_tex``) and 1.1 (``zevio_tex_1100``) type 7
is malformed and there is no alpha test. A stream without a malformed packet
therefore gives the same tiles, status words, macro accesses and cycles on
all three, because the alpha state resets to ``always``. Releases 1.3
(``zevio_tex_revb``) and 1.4 (``zevio_tex_revc``) have the function of
release 1.2.

Release 1.5 (``zevio_tex_revc1``) has the function of release 1.2 except for
a fill command with ``count`` 0, which is malformed there (Fill command). Every
earlier release takes a count of 0 as 1,024 words. A stream without a fill
command of count 0 therefore gives the same tiles, status words, macro
accesses and cycles on releases 1.2 to 1.5.

Fragment pair (type 1)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 123:120
     - ``px``, the pair column (0 to 15)
   * - 119:116
     - ``y``, the pixel row (0 to 15)
   * - 115
     - coverage of the odd pixel (lane 1)
   * - 114
     - coverage of the even pixel (lane 0)
   * - 79:60
     - ``t`` of the odd pixel
   * - 59:40
     - ``s`` of the odd pixel
   * - 39:20
     - ``t`` of the even pixel
   * - 19:0
     - ``s`` of the even pixel

The even pixel is at ``x = 2 * px`` and the odd one at ``x = 2 * px + 1``, so
lane 0 owns the even columns of the tile and lane 1 the odd ones. An uncovered
pixel reads no texel and writes nothing.

State packets (types 2 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A state packet sets the primitive state for every pair accepted after it. It
takes effect in packet order: a pair accepted before it uses the old state and
a pair accepted after it the new one. Reset returns every field to 0.

.. list-table:: Texture state (type 2)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``base``
     - word offset of the texture inside each bank
   * - 10:8
     - ``log2_width``
     - texture width ``W = 2**log2_width``; 0 and 1 are read as 2
   * - 13:11
     - ``log2_height``
     - texture height ``H = 2**log2_height``; 0 is read as 1
   * - 15:14
     - ``lod``
     - level of detail, a right shift of both coordinates
   * - 16
     - ``tex_enable``
     - 1: texture the pixels; 0: use the plane color alone
   * - 17
     - ``modulate``
     - 1: source color is ``mod(texel, plane color)``; 0: the texel

.. list-table:: Color planes (type 3: R in 47:0 and G in 95:48; type 4: B in 47:0 and A in 95:48)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of the channel
     - Field
     - Meaning
   * - 15:0
     - ``c0``
     - value at pixel (0, 0), unsigned 8.8 fixed point
   * - 31:16
     - ``dcdx``
     - step per pixel in x, signed 8.8
   * - 47:32
     - ``dcdy``
     - step per pixel in y, signed 8.8

.. list-table:: Depth state (type 5)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``z0``
     - depth at pixel (0, 0), unsigned
   * - 47:24
     - ``dzdx``
     - step per pixel in x, signed
   * - 71:48
     - ``dzdy``
     - step per pixel in y, signed
   * - 74:72
     - ``depth_func``
     - 0 always, 1 less, 2 equal, 3 less or equal, 4 greater, 5 not equal,
       6 greater or equal, 7 never
   * - 75
     - ``depth_write``
     - 1: a pixel that passes writes its depth

.. list-table:: Fog and blend state (type 6)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``fog_color``
     - RGBA8
   * - 32
     - ``fog_enable``
     - 1: fog the R, G and B channels
   * - 33
     - ``blend_enable``
     - 1: source-alpha blend with the tile color

.. list-table:: Alpha state (type 7, release 1.2)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``alpha_func``
     - encoded as ``depth_func``: 0 always, 1 less, 2 equal, 3 less or
       equal, 4 greater, 5 not equal, 6 greater or equal, 7 never
   * - 15:8
     - ``alpha_ref``
     - the reference that ``src.A`` is compared with

Type 6 keeps its fields and its ignored bits in release 1.2.

Tile command (type 8)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 123:116
     - ``tag``
     - returned in the status word
   * - 115:114
     - ``op``
     - 0 load, 1 flush, 2 clear, 3 malformed
   * - 95:64
     - ``clear_color``
     - RGBA8 written to every pixel by a clear
   * - 63:32
     - ``clear_depth``
     - depth word (stencil and depth) written to every pixel by a clear
   * - 31:0
     - ``tile_address``
     - sent to the L2 in the request header of a load or flush

Fill command (type 9)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 123:116
     - ``tag``
     - returned in the status word
   * - 19:10
     - ``count``
     - number of fill words, 1 to 1023; 0 stands for 1024 before release
       1.5 and is malformed in release 1.5
   * - 9:0
     - ``start``
     - texel buffer word address of the first fill word

Packet acceptance
~~~~~~~~~~~~~~~~~

A fragment pair or state packet does not stop the stream. A tile command, a
fill command or a malformed packet holds the stream from the cycle after it is
accepted until its status word has been queued for the status stream, so
``pkt_ready`` is low in the cycle after such a packet is accepted, and stays
low until then. The status stream queues two words, the one on offer
included, and ``pkt_ready`` rises at the edge that queues the word. The shader
core may keep ``pkt_valid`` high with the next packet at any time.

Texel buffer
------------

The texel buffer holds 1,024 words of 64 bits in four banks of 256 words. A
texel buffer word address ``a`` (10 bits) names bank ``a[1:0]`` and word
``a[9:2]`` of that bank. A word holds two texels: the texel of the even column
in bits 31:0 and that of the odd column in bits 63:32.

Under the texture state, the texel at column ``s`` (``0 <= s < W``) and row
``t`` (``0 <= t < H``) is in

.. code-block:: text

   bank  = {t[0], s[1]}
   word  = (base + (t >> 1) * (W >> 2) + (s >> 2)) mod 256
   a     = word * 4 + bank
   half  = s[0]          (0: bits 31:0, 1: bits 63:32)

A texture of ``W * H`` texels uses ``W * H / 8`` words in each bank. Texels
outside the buffer's 2,048 wrap around in each bank.

Texture filtering
~~~~~~~~~~~~~~~~~

For each covered pixel with ``tex_enable`` set, each coordinate ``c`` (``s``
or ``t``, 20 bits) gives two texel indices and a weight:

.. code-block:: text

   u  = (c >> lod) - 512             (signed, at least 21 bits)
   i0 = u >> 10                      (arithmetic shift, so floor)
   i1 = i0 + 1
   w  = u[9:2]                       (8 bits)
   index k is wrapped as k & (size - 1), size being W for s and H for t

With the s pair ``(s0, s1, ws)`` and the t pair ``(t0, t1, wt)`` and ``T(s, t)``
the texel, each of the four channels is filtered separately:

.. code-block:: text

   top    = lerp(T(s0, t0), T(s1, t0), ws)
   bottom = lerp(T(s0, t1), T(s1, t1), ws)
   texel  = lerp(top, bottom, wt)

Planes
~~~~~~

For the pixel at ``(x, y)`` each color channel is

.. code-block:: text

   v = c0 + dcdx * x + dcdy * y      (exact, signed)
   channel = 0 if v < 0, 255 if v >= 65536, else v[15:8]

and the depth is

.. code-block:: text

   d = z0 + dzdx * x + dzdy * y      (exact, signed)
   z = 0 if d < 0, 16777215 if d > 16777215, else d

Pixel operations
~~~~~~~~~~~~~~~~

For each covered pixel, in this order:

1. ``src`` is ``mod(texel, color)`` channel by channel if ``tex_enable`` and
   ``modulate`` are set, ``texel`` if only ``tex_enable`` is set, and the
   plane ``color`` if ``tex_enable`` is clear.
2. If ``fog_enable`` is set, with ``f = z[23:16]``, each of R, G and B becomes
   ``lerp(src, fog_color, f)``. Alpha is kept.
3. Release 1.2: the alpha test compares ``src.A`` with ``alpha_ref`` under
   ``alpha_func``: ``always``, ``src.A < alpha_ref``, ``src.A == alpha_ref``,
   ``src.A <= alpha_ref``, ``src.A > alpha_ref``, ``src.A != alpha_ref``,
   ``src.A >= alpha_ref`` or ``never`` passes. A pixel that fails writes
   nothing, neither color nor depth, whatever the depth test gives. Earlier
   releases have no alpha test, which is the same as ``always``.
4. The depth test compares the pixel's ``z`` with the depth stored for the
   pixel, ``zd``: ``always``, ``z < zd``, ``z == zd``, ``z <= zd``,
   ``z > zd``, ``z != zd``, ``z >= zd`` or ``never`` passes. A pixel that
   fails writes nothing.
5. A pixel that passes both tests writes its color: ``lerp(dst, src, src.A)`` for every
   channel, ``dst`` being the stored color, if ``blend_enable`` is set, else
   ``src``. If ``depth_write`` is set it also writes ``z`` and keeps the stored
   stencil.

Tile
----

The tile holds color and depth words for 32 x 16 pixels. The pixel at
``(x, y)`` belongs to lane ``x[0]``, and is held in word
``w = {y[3:0], x[4:2]}`` of that lane's memories, in bits 31:0 if ``x[1]`` is
0 and bits 63:32 if it is 1.

Tile image
~~~~~~~~~~

A load and a flush move the whole tile as 512 words of 64 bits, in this order:
word ``i`` is word ``i[6:0]`` of the region ``i[8:7]``, which is 0 for lane 0
color, 1 for lane 0 depth, 2 for lane 1 color and 3 for lane 1 depth.

Tile commands
~~~~~~~~~~~~~

A tile command starts once every pair accepted before it has written the
tile, and holds the packet stream until it ends.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Op
     - Sequence
   * - load
     - ``tfl`` sends the header ``{2'b01, 30'b0, tile_address}``. Then ``tld``
       takes 512 words in tile image order and writes them into the tile. The
       status word follows the last of them.
   * - flush
     - ``tfl`` sends the header ``{2'b10, 30'b0, tile_address}`` and then the
       512 words of the tile image. The status word follows the last word.
       The tile is not changed.
   * - clear
     - Every pixel gets ``clear_color`` and ``clear_depth``. No stream but the
       status stream is used.
   * - malformed (op 3)
     - Only the error status word.

``tld_ready`` is high only while a load takes words, after its header has
been sent, and ``fill_ready`` only while a fill takes words. Both fall right
after the last word of the command, and a status word is offered only after
the edge that transfers the last data word of its command. With ``sts_ready``
and ``tfl_ready`` held high, a flush sends its 512 image words one each cycle;
the cycles between the header and the first of them are free.

Fill command
~~~~~~~~~~~~

A fill waits until no texel read of an earlier pair is in flight, then takes
exactly ``count`` words on the fill port and writes word ``k`` (from 0) at
texel buffer word address ``(start + k) mod 1024``. Its status word follows
the last word. A pair accepted after the fill reads the new words.

In release 1.5 a fill command with ``count`` 0 is a malformed packet. It
gives an error status word (code 15, type 9, its tag, words moved 0) and holds
the packet stream as any malformed packet does. It takes no word on the fill
port, so ``fill_ready`` stays low, and it writes nothing into the texel
buffer, so a pair accepted after it reads the old texels. Filling the whole
texel buffer takes two fill commands there.

Status stream
-------------

Every tile command, fill command and malformed packet gives exactly one
status word, in packet order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:28
     - code: 1 fill done, 2 load done, 3 flush done, 4 clear done, 15 malformed
   * - 27:24
     - for code 15, bits 127:124 of the packet; otherwise 0
   * - 23:16
     - bits 123:116 of the packet (the tag)
   * - 15:0
     - words moved: the fill count (1 to 1024 before release 1.5, 1 to 1023
       in release 1.5), 512 for a load or flush, 0 otherwise

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two texels of one pair in one bank word, or in a word that the
       previous pair also read
     - Results are as if every texel were read alone. Within a pair the
       word is read once and shared. Between pairs it is shared when the two
       were accepted in consecutive cycles (Macro activity gives the other
       cases).
   * - Two different words of one bank wanted in one cycle
     - Results are unchanged. The packet stream loses at most ``n - 1``
       cycles for a pair, where ``n`` is the largest number of different
       words that the pair still needs from one bank once every pair
       before it has been read; words read for it earlier, in cycles that
       the pairs before it left a bank idle, are not counted (see
       Throughput).
   * - One pixel written by several pairs in flight
     - Every pair sees the tile as left by all pairs accepted before it, so
       depth test and blend use the newest stored values. A pixel that
       fails the depth test, or in release 1.2 the alpha test, changes
       nothing that a later pair sees.
   * - A read and a write of one tile word in one cycle
     - Internal. The pairs see the outcome of the row above.
   * - Fill against texel reads
     - A pair accepted before the fill reads the old contents, one accepted
       after it the new.
   * - Tile command against pairs
     - Pairs before the command are in the tile that the command loads over,
       flushes or clears; pairs after it see the result of the command.
   * - State packet against pairs
     - As under State packets: packet order.
   * - Fill words or tile load words offered while no command takes them
     - They wait: ``fill_ready`` and ``tld_ready`` stay low.

Throughput
----------

A pair's texel words are the words that its covered pixels with texturing
need, counted once each. A pair is conflict-free when, after removing every word
that the previous packet read (whether it shared it or asked for it), if that
packet was a pair accepted in the cycle before, it asks no bank for more than
one word. With every pair of a stream
offered back to back and conflict-free, and no other packet between them, the
block accepts one pair each cycle.

Under bank conflicts, the block reads words for up to two pairs behind the
oldest unread one from the banks that the older pairs leave idle in a cycle,
as far as free staging entries allow, so the loss of a pair counts only what
is left for it to read, and more staging entries let it read further ahead
(the design plan, Staging file sizing, gives measured losses). Counted from a
cycle in which no pair is in flight, the cycles in which ``pkt_ready`` is low
while a packet is offered and no command holds the stream are at most the sum
of ``n - 1`` over the pairs accepted since, and over a pair on offer counted
alone, with ``n`` counted without the words read early. One stream
is specified: pairs that alternate between asking banks 0 and 2 for two
different words each and asking banks 1 and 3 for two different words each,
offered back to back with no word shared between neighbours (for instance
base columns 0 and 4, then 2 and 6, on one even row), are accepted at one pair
each cycle.

Macro activity
--------------

The texel buffer is held in four single-port macros, one per bank, and the
tile in four macros with one read and one write port, a color and a depth
macro for each lane. A macro is enabled only in a cycle in which it makes
one of the accesses below, each of one word.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Macro
     - Reads
     - Writes
   * - Texel bank ``b``
     - each texel word in bank ``b`` that a pair does not share with the
       pair before it
     - each fill word with ``a[1:0] = b``
   * - Color macro of lane ``l``
     - each covered pixel of lane ``l``, and 128 words in every flush
     - each covered pixel of lane ``l`` that passes the depth test (and
       in release 1.2 the alpha test), and
       128 words in every load and every clear
   * - Depth macro of lane ``l``
     - each covered pixel of lane ``l``, and 128 words in every flush
     - each covered pixel of lane ``l`` that passes the depth test (and
       in release 1.2 the alpha test) with
       ``depth_write`` set, and 128 words in every load and every clear

A covered pixel reads both of its lane's macros whether or not it is
textured, blended, alpha tested or depth tested. A pair reads each of its texel words
(Throughput) once. A word that the pair before it also read is shared and not
read again when the two pairs were accepted in consecutive cycles. It is read
again when a state packet, a fill command, a tile command or a reset came
between the two pairs. In other cases, such as an idle cycle or a malformed
packet between them, the word may be read again or shared, depending on
internal timing. A word of a pair further back is always read again. So the
reads of each bank over a stream lie between the count that shares every such
word and the count that shares only those of pairs accepted back to back. Both
counts are the same when no word repeats from one pair to the next except
between pairs accepted back to back.

No macro is enabled while the block is idle. Every access of a load, flush
or clear, and of the packets accepted before it, takes place at or before the
edge that transfers the command's status word. Every access of a fill takes
place at or before the edge that transfers its status word. No access takes
place after the first edge at which the logic is reset (Reset) until a packet
is accepted after the reset. The accesses of a packet that a reset catches in
flight may be made in part or not at all. A pair is in flight until it has
written the tile, at most 25 cycles after it is accepted, and a command until
its status word is transferred.

Reset
-----

There is one clock domain, so a reset is always of the whole block. ``rst_n``
is sampled at every rising edge of ``gpu_clk`` by a two-flop synchronizer,
which one more register follows. ``rst_n`` is held low for at least four
cycles of ``gpu_clk``, so that three or more edges sample it low.
Counting the edges at which ``rst_n`` is sampled low as 1, 2, 3 and so on:

* a transfer at edge 1, 2 or 3 may take place and is then lost,
* the ready outputs are low after edge 3, the logic is reset at edge 4 and
  every later edge, and ``sts_valid`` and ``tfl_valid`` are low after edge 4,
* counting the edges at which ``rst_n`` is sampled high again as 1, 2, 3 and
  so on, edge 3 is the last at which the logic is reset, the ready outputs
  stay low until after edge 4, and the first transfer can take place at
  edge 5.

So no port accepts a transfer while the logic behind it is in reset, and every
ready output falls one cycle before the logic enters reset and rises one cycle
after it leaves. After reset:

* every packet, pair, command and status word that was in flight is lost,
* the primitive state is 0 (texture off, planes 0, depth function always,
  fog and blend off),
* the texel buffer and the tile keep their contents, which are undefined after
  power-up.

The L2 ends of the fill, tile load and flush streams must be reset with
``rst_n``, because their bursts would lose their framing if only one end were
reset. The shader core's packet and status stream ends must be reset with
``rst_n`` too: while ``rst_n`` is low they hold ``pkt_valid`` and
``sts_ready`` low, drop the packet that they were offering, and drop every
command whose status word has not arrived. A packet offered and held across a
reset would otherwise enter ahead of the new primitive state, and be drawn
with the state of reset into a tile that kept its contents, while the shader
core waited for a status word that never comes. After reset the shader core
sends the primitive state before its next pair; a pair sent before it is
drawn with the state of reset.

Scan and test
-------------

With ``test_mode`` high the reset synchronizer is bypassed, so every edge
that samples ``rst_n`` low resets the logic and lowers the ready and valid
outputs, and the first transfer can take place at the second edge that
samples it high. With ``scan_en`` high the eight scan chains shift
from ``scan_in[i]`` to ``scan_out[i]``. Both are 0 in functional mode.
``scan_out`` is 0 whenever ``test_mode`` is low. With ``test_mode`` high it
shows the last flop of its chain, in shift and in capture alike, so that no
path runs from ``scan_en`` to a pin.
