ZEVIO-TEX verification
======================

The block is verified against a transaction-level reference model
(``model/tex_model_pkg.sv``) written from the interface specification. The
model holds the primitive state, the texel buffer and the tile, and gives for
every packet what the block must send on the status and flush streams and
what it must leave in the tile. Outputs depend only on the order of packets
and L2 words, so the model has no cycle timing.

Testbench
---------

The top-level testbench ``zevio_tex_tb`` was written from the specification
alone. It drives the packet stream as the shader core, the fill, tile load and
flush streams as the L2 (reset together with the block), and takes the status
stream. Every status word and every flush word is compared bit for bit with the
model, each exactly once and in order, and every run ends by flushing the tile
and comparing all 512 words. A port checker holds the handshakes to the
specification in every cycle: the reset edges, ``pkt_ready`` low after each
command, data held while valid and not ready, and kept while valid is low,
``fill_ready`` and ``tld_ready`` only while a command takes words, and
``scan_out`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - sustained conflict-free stream with the three worst cases of the plan
       review (2:1 from odd base columns, a texture turned 90 degrees at 1:1,
       2:1 copy from even columns); prints ``FIGURE pair_rate`` and fails
       below 1.0; gives the activity for power
   * - ``test=conflicts``
     - bank conflicts of every shape, cycles lost checked against
       ``n - 1`` per pair, and batches that fill the staging file
   * - ``test=gaps``
     - gaps of 1 to 8 cycles between overlapping pairs
   * - ``test=commands``
     - every tile command, fills and malformed packets, each with a pair
       right behind it
   * - ``test=backpressure``
     - random back-pressure on ``sts`` and ``tfl``, and a flush at one word a
       cycle with ready held high
   * - ``test=reset_traffic``
     - reset in mid-traffic with ``pkt_valid`` held high, an access in the
       first cycle after reset, and the state read back as 0 after reset
   * - ``test=reset_l2``
     - reset in mid-fill, mid-load and mid-flush, with the L2 model reset and
       the shader core model not
   * - ``test=pixels``
     - every depth function, blend, fog, modulate, LOD 0 to 3, every texture
       size, wrap at the edges and coverage patterns
   * - ``test=random``
     - random mixes of all packets, two seeds
   * - ``test=test_mode``
     - reset bypass in test mode, then a short functional sequence

The eleven runs take about 1.3 s together in Verilator and pass in the
four-state simulator too.

Own checks
----------

The latency bench (``scripts/latency_tb.sv``, ``make latency``) is
white-box. It counts the cycles from a pair accepted to the tile write of each
of its pixels, on the densest conflict-free stream, and fails above 22. It was
seen to fail with ``+limit=14``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - pair rate, conflict-free workload
     - 1.000
     - sign-off bench check, commit 2057ee2
   * - accept to tile write, conflict-free
     - 15 cycles
     - latency bench, commit 4df08c7
   * - accept to tile write, two banks asked twice
     - 25 cycles
     - latency bench, commit 4df08c7
   * - line and branch coverage
     - 99.9%, 98.8%
     - sign-off coverage check, commit 2057ee2
   * - mutants caught
     - 100% of all, 90% of control
     - sign-off mutants check, commit 2057ee2

Known weaknesses
----------------

* Two mutants survive. One keeps a texel bank enabled while idle, which only
  repeats a read whose data nothing takes. The other writes the last tile word
  again with its own data in every cycle, which changes nothing except for a
  pixel write at the very edge a reset hits, and the specification leaves the
  fate of that pair open.
* The testbench bounds the cycles lost under conflicts only from above, as
  the specification does. A scheduler without run-ahead would pass it.
* After a reset in mid-traffic the testbench treats the pixels of pairs
  accepted in the last 160 cycles as unknown, so a pair written to a wrong
  pixel just before a reset goes unseen.
* Scan shift is not simulated by the testbench, and no gate-level scan shift
  simulation has been run yet.
