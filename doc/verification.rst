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
alone. It drives the packet stream and takes the status stream as the shader
core, and drives the fill, tile load and flush streams as the L2; both ends are
reset with ``rst_n``, so a packet on offer when the reset comes is dropped. Every status word and every flush word is compared bit for bit with the
model, each exactly once and in order, and every run ends by flushing the tile
and comparing all 512 words. A port checker holds the handshakes to the
specification in every cycle: the reset edges, ``pkt_ready`` low after each
command, data held while valid and not ready, and kept while valid is low,
``fill_ready`` and ``tld_ready`` only while a command takes words, and
``scan_out`` at 0, and the environment's own rule that ``pkt_valid``,
``sts_ready``, ``fill_valid``, ``tld_valid`` and ``tfl_ready`` are low while
``rst_n`` is.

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
       ``n - 1`` per pair, batches that fill the staging file, and 200 pairs
       alternating between banks 0 and 2 twice and banks 1 and 3 twice;
       prints ``FIGURE alternate_pair_rate`` and fails below 1.000
   * - ``test=gaps``
     - gaps of 1 to 8 cycles between overlapping pairs
   * - ``test=commands``
     - every tile command, fills and malformed packets, each with a pair
       right behind it
   * - ``test=backpressure``
     - random back-pressure on ``sts`` and ``tfl``, and a flush at one word a
       cycle with ready held high
   * - ``test=reset_traffic``
     - reset in mid-traffic, an access in the first cycle after reset, and
       the state read back as 0 after reset
   * - ``test=reset_l2``
     - reset in mid-fill, mid-load and mid-flush, each with a pair waiting
       behind the command, which the reset must drop: the run fails if it is
       taken
   * - ``test=pixels``
     - every depth function, blend, fog, modulate, LOD 0 to 3, every texture
       size, wrap at the edges and coverage patterns
   * - ``test=random``
     - random mixes of all packets, two seeds
   * - ``test=test_mode``
     - reset bypass in test mode, then a short functional sequence

The eleven runs take about 1.3 s together in Verilator and pass in the
four-state simulator too.

The checks for the reset of the shader core's ends and for the alternating
stream were each seen to fail on a changed copy. With the testbench's shader
core left offering a packet across the reset, ``test=reset_l2`` failed on the
environment rule and on the pair that was taken after the reset. With the
grant stage's idle banks given to its head pair only (a scratch copy of the
aligner), the alternating stream ran at 0.512 pairs a cycle and
``test=conflicts`` failed.

Macro activity
~~~~~~~~~~~~~~

The testbench also counts the cycles in which each texel bank and each tile
macro is enabled, reads and writes apart, and holds them to the Macro activity
section of the interface specification. The macro models count their own
enabled cycles into a package that they share with the testbench
(``tb/tex_activity_pkg.sv``), each under its instance path. No reference into
the design is needed, so the check runs unchanged on the flat netlists of the
gate-level runs. The testbench finds each macro by its unit's name in the path
(``u_bank0`` to ``u_bank3``, ``u_color0``, ``u_depth0``, ``u_color1``,
``u_depth1``), and fails when one is missing or found twice.

For every packet taken, the reference model adds the accesses that it causes,
as the fewest and the most for each macro, reads and writes apart. The counts
are compared in windows. A window closes at the edge that transfers the status
word of a load, flush or clear when no packet has been taken after the
command, and then in every cycle until the next packet is taken. Windows also
close at every reset and in each cycle after it until a packet is taken. An
idle window must show no access at all, so a macro that is enabled while idle
fails in the first such cycle. The other windows are exact except in three
cases: texel reads where a pair shares words with a pair that was not taken in
the cycle before it, tile writes of a pixel whose stored depth is unknown, and
all that a reset catches in flight, which may have made none or all of its
accesses. Each run prints its number of windows, how many were exact and how
many idle, and its totals, with their range where the count is not exact.

The check was seen to fail on three changed copies of the RTL, each in every
one of the eleven runs. With ``u_bank1`` enabled in every cycle,
``test=workload`` found 2,231 reads of that bank in a window where exactly 704
were due. With the write enable of ``u_color1`` held at 1, every run failed in
the first cycle after its first reset. With the aligner's history cleared in
every cycle, so that no word is shared between pairs, every run failed on a
bank read more often than the most allowed (``test=workload``: 886 reads of
``u_bank0`` against 703 to 860).

The two control mutants of the sign-off command's mutants check that no port
showed are now caught: ``read || write`` stuck at 1 in the enable of
``u_bank1``, and the write enable of ``u_color1`` stuck at 1. Both fail
``test=workload``, which brings the control draw to 20 of 20 (two more are set
aside by the command as changing only a RAM's idle pins or scan mode).

Own checks
----------

The latency bench (``scripts/latency_tb.sv``, ``make latency``) is
white-box. It counts the cycles from a pair accepted to the tile write of each
of its pixels, on the densest conflict-free stream, and fails above 22. It was
seen to fail with ``+limit=14``.

``make register-names`` reads the synthesized netlist and fails on any flop
or latch whose name ends in two indices, which a reading of the RTL that
flattens unpacked arrays could not pair (Equivalence). It failed on the
netlist of release 1.0 (388 registers in four arrays).

Layout checks
-------------

Nine scripts hold the layout and its views to the plan. Each exits non-zero
on a miss and was seen to fail on a changed input. Every check runs on each
level, in its own folders (``GRADE=1100`` for the grade); the drop-in check is
the grade's alone.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - What it holds
     - Seen to fail on
   * - ``make flow-ci``
     - no unconstrained endpoint, no constraint that matches nothing, legal
       macros and every supply pin connected, in both modes
     - a constraint with a query that matches nothing, and one without the
       scan output delays
   * - ``make check-floorplan``
     - the frozen die and core boxes and the die area goal, 52% utilization
       at the floorplan, macro order, orientation, channels and keep-outs,
       pin edges, routing layers, the eight chains of equal length within one
       flop, the ``scan_en`` tree to every scan enable, and the scan outputs
       gated by ``test_mode``
     - a tile macro mirrored the wrong way and lifted off the south edge, an
       outline 0.06 um lower than the frozen one, a core box shifted east by
       0.054 um, and the scan outputs gated by ``scan_en``
   * - ``make check-clock``
     - insertion delay and skew at SS and FF, every stream port register on
       the ungated clock and within 30 ps of the mean
     - the placed database before the tree, and a port register moved onto
       the trunk (214.5 ps off the mean)
   * - ``make check-scan-enable``
     - in mode ``shift`` at SS and FF: every flop and clock gate scan enable
       on the tree behind the buffer at the ``scan_en`` pin and timed from
       it, setup and hold met, no path from ``scan_en`` to an output; prints
       the settling time
     - the layout of commit 703bda7, whose scan outputs were gated by
       ``scan_en`` and whose pin met a delay cell and the gates directly
   * - ``make staging-report``
     - worst slack of the path group ``staging``, cell area and SLVT share of
       the staging file, and SLVT on at most 32% of the block's cells
     - a limit of 0.5% SLVT given through ``SLVT_LIMIT``
   * - ``make check-views``
     - the LEF abstract's class, its size against the die, a pin with a shape
       for every port of the routed netlist with its direction, and the
       supply pins; in each timing model the same ports, the kit's nominal
       voltage for its corner, the mean clock insertion that ``check-clock``
       measured at that corner inside its clock tree path range, and at FF
       clock-to-output delays at most 0.85 of those at SS
     - the SS model given as the FF one (103 rules failed), and an abstract
       without the pin ``sts_valid``
   * - ``make view-top``
     - the two timing models read into a small top with a register of the
       kit on every block pin, timed with an ideal clock (which the timer
       takes as balanced with the block's registers), setup with the SS
       model and hold with the FF model, 5% OCV and the sign-off's
       uncertainty: no negative slack, and a timed path through every block
       pin but the unread packet bits, the reset, the test controls and the
       scan outputs
     - the top's registers clocked 168.6 ps late (hold -132.8 ps at FF), and
       the scan outputs before they were allowed
   * - ``make vt-census``
     - the cells of the final netlist by threshold voltage, flops and
       combinational cells apart and the staging file alone, and SLVT on at
       most 32% of the cells (taps, fill and macros aside)
     - the final netlist of release 1.0 with every LVT cell renamed to its
       SLVT twin (100%)
   * - ``make check-dropin``
     - the grade's LEF abstract against the committed one of ``zevio_tex``:
       size and origin, every pin's name, direction, use, layers and shapes,
       the supply pins' shapes on M8 and M9
     - the LEF of ``zevio_tex`` with the pin ``tfl_ready`` moved east by
       0.144 um

Gate-level checks
-----------------

Three checks read the routed netlist as it is and never rebuild the layout.

The scan shift check (``make scan-sim``) first traces the eight chains in the
netlist from ``scan_in[i]`` to ``scan_out[i]``, through buffers, inverters and
gates that pass the chain once ``scan_en`` and ``test_mode`` are 1. It fails
when a chain forks or ends elsewhere, when a scan flop lies on no chain, when
the ``SE`` pin of a flop or clock gate does not follow ``scan_en``, or when
two chains differ by more than one flop. The netlist is then simulated with
the PDK's cell models from all X, in mode ``shift`` with ``gpu_clk`` at 10 ns.
Each chain is shifted zeros, a walking one, alternating bits, a pseudo-random
sequence and ones, each longer than the longest chain and offset by the chain
number. Every bit at ``scan_out[i]`` is compared with the bit shifted in one
chain length earlier, inverted once for each inverting flop and inverter on
the chain, because the scan flops have only QN. The length is measured both as
the edges until ``scan_out[i]`` leaves X and as the delay of the walking one,
and both must equal the traced length.

The reset check (``make reset-sim``) runs in functional mode from all X, on
the RTL with the macro models and on the routed netlist with the PDK's cell
models. ``rst_n`` is held low for 12 edges and then high for 32, with every
valid input low, every ready input high and every data input X. Each control
output must then be known at the edges that the Reset section of the
interface specification gives, and ``scan_out`` must be 0. Data outputs may
stay X.

The staging netlist check (``make staging-netlist``) lists every instance of
the synthesized and the routed netlist whose name begins with ``u_staging``.
It fails when there is none, or when one is a latch or a macro, and prints
the count of each cell class, which the staging-file report takes. The clock
gates are the write gates of the staging entries and are counted apart. At a
release, the sign-off command plants eight latch cells in a copy of the
staging file (``signoff/faults/staging_latch.patch``), synthesizes it and
requires this check to fail.

Each check was seen to fail on a changed copy of its input: a flop whose
``SE`` follows its own data input, an expected chain length one too long, a
ready reset that falls together with the logic reset, and a latch and a
memory placed in the staging file. The simulations use zero-delay cell models
with timing checks off, so shift timing is covered only by static timing. The
PDK ships its cell models in one threshold flavour, and the checks map the
netlist's flavours onto them by name.

Equivalence
-----------

``make equiv`` proves the placed netlist equal to the RTL, and
``make equiv-final`` the final netlist with its clock tree, hold cells and
routed repairs. The reference is synthesized from the RTL without the scan
outputs, which are taken off a copy of the netlist too, ``scan_en`` is held
at 0, and the eight macros are compared at their pins. Registers are matched
by function, not one to one, from a start state that the RTL can take, with
the synthesis stages as hints. On the final netlist of run s4 the proof took
18 s; a copy of an earlier final netlist with one AND2 cell swapped for an OR2
was reported not equivalent.

The sign-off command's check of the final netlist against the RTL pairs the
registers one to one by name. What it proves one to one is every output
port, the next state of 25,976 of its 26,650 compare points, every
register's clock, edge, reset and set, and every macro input. The other 674
points rest on 64 random runs of 20,000 cycles. They are the registers
behind the arithmetic that synthesis restructured: the interpolation and
result registers of both filters (192), the colour and depth sums of both
lanes (178), the source and colour registers of both post units (176) and
the write data registers of the two colour tile macros (128). The next state
of each is a multiply-add, which the netlist builds differently from the
RTL, and a comparison register by register does not decide it. The
equivalence step above proves the final netlist at its outputs and at the
macros' pins, which these registers feed, so their function is proved there.
Neither check pairs their states one to one.

Release 1.0 declared three register arrays unpacked: the aligner's tables
of the pairs behind the head (``s7_ahead_table``), the lanes' plane sums
(``color_sum_s2``) and the packet input's skid buffer (``skid``). Synthesis
named their flops by element and bit (``u_aligner.s7_ahead_table[1][0]``),
but a reading of the RTL that flattens an unpacked array names them by one
bit index (``u_aligner.s7_ahead_table[24]``). The sign-off check first tries
its register proof on a plain reading of the RTL. Where that proof runs out
of time, it falls back to an optimising reading, in which 168 registers (the
aligner's 48 and the lanes' 120) had no partner, and the 88 registers that
they feed were reported as differing. That failed run s4 and a clean clone
of release 1.0, and it passed wherever the first proof finished in time.

Release 1.0.1 declares the three arrays packed, so every reading names their
flops bit by bit as synthesis does. ``make register-names`` fails on a
synthesized netlist with a register named by element and bit (it found 388
in four arrays in the netlist of release 1.0). ``make equiv-frozen`` proves
the new RTL equal to that of release 1.0: the RTL of 1.0 is synthesized by
the current script and proved equal to that netlist, and the netlist of the
new RTL, with those arrays' flops renamed to their 1.0 names, is proved
equal to it register by register. With ``make equiv`` on the new RTL this
closes the chain, in about 30 s. The target failed as it should when one
renaming rule was given the wrong width. The testbench, now part of the
specification's lock, passed unchanged.

The rtl check has no ``patience`` setting any more. On the layout of the
first 1.0.1 candidate (commit e13221f) it passed alone in 326 s with little
else running, and in 363 s beside a whole sign-off run of the grade,
equivalence runs and a layout flow. In the release run r12 it passed in 832 s
for ``zevio_tex`` and 830 s for the grade, each inside a whole sign-off run,
with three DRC runs beside them on the 15 cores. Release 1.0 had needed 860 s
with twice the time-outs.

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
     - sign-off run r12, commit 7dbf22f
   * - pair rate, alternating conflict stream
     - 1.000
     - sign-off run r12, commit 7dbf22f
   * - accept to tile write, conflict-free
     - 15 cycles
     - latency bench, run r12, commit 7dbf22f
   * - accept to tile write, two banks asked twice
     - 25 cycles
     - latency bench, run r12, commit 7dbf22f
   * - line and branch coverage
     - 99.9%, 98.8%
     - sign-off coverage check, run r12, commit 7dbf22f
   * - mutants caught
     - 100% of all (30 of 30), 100% of control (20 of 20)
     - sign-off mutants check, run r12, commit 7dbf22f
   * - scan chains shifted, lengths
     - 8 of 8, 1,069 to 1,070 flops, in each grade
     - scan check on run r12, commit 7dbf22f
   * - final netlist equal to the RTL
     - proved, in each grade
     - equivalence step on run r12, commit 7dbf22f
   * - RTL equal to that of release 1.0
     - proved through synthesis, about 30 s
     - ``make equiv-frozen``, run r12, commit 7dbf22f

Release 1.2: the alpha test
---------------------------

The level ``zevio_tex_eco1`` is verified with the released testbench and
model as patched in ``eco/`` (``eco/tb.patch``, ``eco/model.patch``), applied
with the RTL patch to copies by ``make eco-sources``; ``make ECO=1 function``
runs the sign-off command's bench, coverage and mutants on them, and CI runs
it on every landing. The released ``tb/`` and ``model/`` stay as locked.

The model takes the alpha state packet in packet order and applies the alpha
test after fog: a pixel that fails reads the tile, writes nothing and forwards
nothing, and the macro activity bounds follow. The patched testbench keeps
every released run. Its malformed packets are of types 0 and 10 to 15, no
longer 7, and the unnamed bits of type 6 are still filled at random. Each of
the eleven released runs must also reproduce a port signature taken from
the released RTL (``rtl/``) under the same bench: a hash over every cycle
from the first reset on of all valid and ready bits, ``rst_n``, each stream's
data while its valid is high, and each macro's reads and writes in that
cycle. All eleven match on the ECO's RTL, and on its synthesized and final
netlists in sign-off's gate-level runs (gatesim, 24 of 24 in run e7), so a
stream with no alpha packet gives release 1.0.1's tiles, status words,
accesses and cycles.

``+test=alpha`` (one seed, 50,041 cycles) covers:

* each of the eight functions with ``alpha_ref`` at 0, 255, equal to the
  source alpha, one below and one above, with the source alpha from a
  texel, a modulated texel and the plane, each without and with fog and
  blend (240 probes, 121 passing and 119 failing);
* each depth function three times under an alpha test;
* forwarding: runs of three to five pairs at one pixel, back to back or with
  idle cycles, a failing pixel between writes, against blend and against a
  depth test that a forwarded depth would fail;
* an alpha state change between pairs that wait in the grant queue behind
  bank conflicts, the state flipping between opposite tests (146 of 513
  allowed cycles were lost to conflicts, so pairs did wait);
* five resets in pair traffic with an alpha state that would reject the
  pixels drawn in the reset state, each followed by such a pixel at the first
  edge that accepts a packet;
* 20 random rounds of alpha state, fills, tile commands, malformed packets,
  back-pressure, resets and revisited pixels.

On the released RTL only ``+test=alpha`` fails, as it must: release 1.0.1
answers the first alpha packet with an error status word (54 failures, the
first ``status word f78f0000 with none expected``). On the ECO's RTL all
twelve runs pass in the simulator and in Verilator with the same streams;
two released bench functions had built different streams in the two, because
they evaluate call arguments in different orders, and were made to agree.

Coverage on the ECO's RTL is 749 of 750 lines and 252 of 255 branches; the
line left is the default arm of the state-packet case, which types 2 to 7 no
longer reach. Mutants: 30 of 30 caught and 20 of 20 control mutants. Thirteen
mutants of the alpha logic made by hand (no alpha reset, a write or a
forward not gated, the wrong stage's state, state swapped in the grant queue,
wrong compares, the wrong channel or reference bits) were all caught by
``+test=alpha``. Draws under other seeds left seven survivors in released
logic after two got better tests; they are listed below.

The ECO's netlist is proved equal to the patched RTL's synthesized netlist
register by register (sign-off equiv) and to the RTL (sign-off rtl, with 673
points on random cycles as for 1.0.1), and ``make equiv-final ECO=1`` proves
it equal to the RTL at its outputs and macro pins. Every project check of
``zevio_tex`` also runs on the ECO level (``make project-checks ECO=1``): the
scan shift through the 8 chains of 1,091 and 1,092 flops, the four-state reset,
the floorplan and scan check on the routed layout (its chain trace goes
through hold cells too), the staging-file netlist, the clock check and the
threshold-voltage count, and two of its own: the committed frozen table
against the layout (``make check-frozen-table``) and the LEF against that of
``zevio_tex`` (``make check-dropin ECO=1``).

Release 1.3: revision B
-----------------------

Revision B (``zevio_tex_revb``) has the RTL, model and testbench of release
1.2, as ``make eco-sources`` builds them, and the sign-off command runs the
patched bench, coverage, mutants and gatesim on it as for 1.2. What is new is
the layout, so its checks are those of the layout and the netlist:

* every project check of ``zevio_tex`` (``make project-checks REVB=1``):
  the scan shift through the 8 chains (1,091 and 1,092 flops, the even chains
  inverting), the four-state reset on the RTL and the netlist, the floorplan
  and scan check, the staging-file netlist, the threshold-voltage count
  (0.6% SLVT, none in the staging file), the views and their small top, the
  ``scan_en`` tree (settling 1,372 ps at SS), the latency bench (15 cycles),
  the LEF against that of 1.0 (``make check-dropin REVB=1``);
* the clock check with the level's targets (mean insertion within 5 ps of
  1.2's at SS and FF, skew over all registers at SS at most 33.6 ps) and the
  clock-pin slew at TT at most 40 ps;
* the hold cells by class against the targets of the plan (``make
  hold-cells REVB=1``);
* equivalence: the placed netlist against the patched RTL with free
  registers, and the final netlist against the placed one register by
  register, with each copy of a clock gate taken as its original
  (``make equiv-final REVB=1``). The copies power up alike by assumption,
  which the checker states in its pass line. Against the RTL directly, with
  free registers, the final netlist had no answer after 11 minutes and the
  run was stopped. The sign-off command's own equiv and rtl checks compare
  the final netlist with the synthesized netlist and the RTL.

``make correlation REVB=1`` compares the flow's timing of the routed layout
with a sign-off run's (the plan, section Revision B). It reads sign-off's
endpoint tables and the flow's, and stops with an error when an endpoint is
missing from either side, a table is missing or a line cannot be read.

Each new check was seen to fail: the clock check's targets on trials t2,
t3, t4 and t6 (skew 35.5 to 43.3 ps, FF insertion 204.8 ps); the slew check
on t5 (52.0 ps at a bank's clock pin) and on t7 with its limit set to 30 ps;
the hold-cell targets on t7 with a total of 2,000 and 150 scan-input cells
asked; the correlation report on a copy of a flow table without one endpoint;
the proof through the placed netlist on a copy of the final netlist whose
first copied clock gate takes its enable from the wrong net (no answer,
exit 2).

Release 1.4: revision C
-----------------------

Revision C (``zevio_tex_revc``) has the RTL, model, testbench and constraints
of revision B, and the sign-off command runs the same bench, coverage,
mutants and gatesim on it. It has every project check of revision B (``make
project-checks REVC=1``), with the same clock, slew and hold-cell targets,
and three of its own:

* ``make spare-report REVC=1`` reads the final DEF and checks each spare
  cluster's content (every gate kind, a buffer of drive 2 or more, a select
  and an inverter of its own for each flop), that every spare input and each
  spare flop's D is on a tie net of its own cluster, that every spare output
  is open but a flop's, which reaches the next scan input, that each spare
  flop's clock is on the tree and its scan enable on the ``scan_en`` tree,
  the worst distance from a standard cell's centre to the nearest cluster
  centre (at most 25 um) and the spare area's share of the standard-cell
  area (1 to 2%). It writes the spare map of the hand-off. CI runs it on the
  placed layout.
* ``make decap-count REVC=1`` holds the decaps of the final layout to those
  placed before detailed routing: the same instances, places and masters, and
  every one locked.
* ``make check-clock REVC=1`` also walks the tree from ``gpu_clk`` and fails
  a clock net above the leaves without ``clock_double_spacing`` (the DEF's
  own rule names).

``make spare-power REVC=1`` reports the spare cells' power from a sign-off
run's instance table: the spare flops' internal power, the switching of their
clock pins from Liberty's capacitance, and an estimate of the leaf wire that
each adds (its distance to the nearest other sink of its leaf, at the
platform's clock wire capacitance). It is a report, and fails only when the
table cannot be read or has no spare flop.

Each new check was seen to fail: the spare report on the final layout with
cluster c30 taken as removed (``--drop 30``: an empty cluster, and a tile
interface cell 35.9 um from the nearest cluster), and on a copy of the placed
DEF with a gate input moved to another cluster's tie, a gate output tied and
a spare cell renamed; the clock rule count on trial t14, which has no rule
(217 nets without it), and on revision B's final layout; the decap count on a
copy of the final DEF without one decap, and on one with a decap moved and
another unlocked; the spare power report on a copy of the instance table
without the spare cells.

Release 1.5: revision C1
------------------------

Revision C1 (``zevio_tex_revc1``) has its own model and testbench patches
(``eco/revc1``), written from the interface specification without reading
the RTL patch. The model and the port checker take a fill of count 0 as
malformed: the model expects the error status word (code 15, type 9, the
tag, words moved 0) and leaves the texel buffer as it was, and the checker
fails if ``fill_ready`` rises or a fill word is taken while such a fill is
the current command.

Every released run keeps its stimulus. Each fill of 1,024 words that a
released run draws, the texture setup's among them, is sent as two fills of
512 built from the same drawn packet word and payload, the second with the
next tag. Later command tags move up by one, and no random draw is added. A
dump of every item of all twelve runs from the old and new bench showed the
same generator state after the released stream and the same items apart
from the splits. The stored port signatures cover each run up to its first
fill of count 0; they were taken from release 1.0.1's RTL and match
revisions C and C1.

.. list-table:: Directed cases of revision C1
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Case
   * - ``random`` (seeds 1 and 2)
     - a fill of count 0 between pairs in mid-traffic, then a pair that reads
       the word where it starts
   * - ``backpressure``
     - a fill of count 0 right behind a fill of count 5 that waits in stage 1
       for pairs asking every bank twice to drain, at full and at 50% back
       pressure; the fill of 5 must take exactly 5 words
   * - ``conflicts``
     - a fill of count 0 taken into the skid buffer while a pair waits for
       its bank grants
   * - ``reset_traffic``
     - a fill of count 0 as the first packet after a reset, taken at the
       first edge that can take one
   * - ``commands``
     - fills of count 1, 0 and 1,023 back to back, then 1,023, 0 and 1

In each case the L2 end offers the next fill's first word on the fill port
from the time the fill of count 0 is offered, so ``fill_valid`` is high
throughout, and a later pair reads the old texels where the fill of count 0
would start. On revision C's RTL the six runs that hold directed cases fail
within about 25 cycles of the first fill of count 0 ("fill_ready high after
the fill of count 0 ..." or "fill word ... taken for the fill of count 0"),
and the other six pass. On revision C1's RTL all twelve pass, and in
sign-off's gatesim on its synthesized and final netlists.

The workload run sends no fill of count 0. It prints its cycles and a
signature of its status words, which are the same on revision C's RTL and
revision C1's (5,172 cycles, signature ``4d39fb02c66ce10d``); with the split
fill it runs 6 cycles longer than the released workload's 5,166. ``make
power-reference`` runs sign-off's power check on revision C's layout with
this workload, as the reference for revision C1's power.

Sign-off's function checks on revision C1's sources: 749 of 750 lines and
252 of 255 branches covered, 30 of 30 drawn mutants caught and 20 of 20
control mutants. No mutant of the sign-off draw survived, so none is listed
for the fill interface's term for a count of 0, which no input reaches in
revision C1; with ``--seed 2`` the mutant that holds that term at 0 was
proved to change nothing, as expected.

Revision C1 has every project check of revision C (``make project-checks
REVC1=1``), with the targets of its own plan:

* ``make check-clock REVC1=1`` holds the mean insertion at SS and FF within
  1 ps of revision C's (332.8 and 199.3 ps), skew at SS to 30.9 ps, the
  clock-pin slew at TT to 34.0 ps, and 217 of 217 nets above the leaves to
  the rule.
* ``make spare-report REVC1=1`` takes the edit list's 12 used spares
  (``--used``) and checks that each is wired as the list says; every other
  spare is held as before. It failed on revision C's layout with the same
  list (35 pins not as listed).
* ``make decap-count REVC1=1`` holds revision C1's decaps to revision C's
  placed before detailed routing.
* ``make check-frozen-table REVC1=1`` holds the committed ``[frozen]`` table
  to the one generated from the layouts just built; it refuses a layout
  with a cell added, removed or changed, and did so on revision B's final
  DEF against revision C's.
* ``make eco-path REVC1=1`` prints the edit list's simulation result, the
  router's check of the spliced layout (it fails on any violation) and the
  fill decode's path through the spares.
* ``make clock-spacing`` (revisions C and C1) measures the spacing that each
  net under the clock rule keeps from every other net's shapes on its layers:
  wires, vias and patches of other nets, special wiring, ports and cell
  pins, from edge to edge and straight across at corners. It passes on the
  final layouts of revisions C and C1, and failed on a copy of revision C's
  DEF with a wire planted 36 nm from a clock wire on M4 (the LEF's spacing
  is 24 nm, the rule's 48 nm), and on copies with a touching wire and an
  M6 wire at 48 nm. Shapes that the router wrote as taper near pins are
  reported but not failed, since in the DEF they keep the default rule.

CI (``make ci``, which ``.ci/run`` calls) runs the levels side by side: the
four that are laid out go through placement with their checks and early
sign-off runs, and releases 1.2 and 1.5 run the sign-off command's bench,
coverage and mutants on their patched sources and its early run on their
synthesized netlists. On a clean clone of commit 53b2b9f with an empty
``HOME``, on an otherwise idle machine of 15 cores, ``.ci/run`` passed in
760 s.

``scripts/metal_eco.py`` refuses an edit list that leaves any endpoint of the
edited placed or final netlist different from revision C1's synthesized
netlist in simulation, and ``scripts/eco_route_def.py`` refuses a routing
session that leaves a violation on an edit net; the latter failed on the
violation report of trial t19's session (the short at ``spare_c04_nand23``).

Known weaknesses
----------------

* Revision B's final netlist is proved equal to the RTL only through its
  placed netlist, and the step from the placed netlist takes each copy of a
  clock gate as its original, assuming that their latches power up alike.
* The flow's timer still differs from sign-off's on the safe side: up to
  12 ps more pessimistic on hold below long clock nets and up to 8 ps on
  functional setup, from a few cells with state-dependent arcs. In the shift
  mode it reads setup up to 2.1 ps better than sign-off, on paths with over
  4.4 ns of slack.
* Trials t2 to t6 of revision B had no sign-off run; their figures are the
  flow's on sign-off's extraction and the project's checks.
* Revision C misses revision B's hold-cell class targets for registers
  (1,123 against 700) and scan inputs (204 against 200), and ``make
  hold-cells REVC=1`` fails on them (pending row ``zevio_tex_revc-hold-cells``).
* Revision C's spare flops' leaf wire power is an estimate from routed
  distance, not from extraction; the decaps have no electrical model, and
  supply droop is not analyzed.
* Revision C1's directed cases show on revision C only the first failing
  case of each run, since the run stops there; the later ones were seen to
  fail on scratch copies with the first case taken out. The pairs that read
  the old texels never fired on revision C, because the port checks fire
  first, so their power to catch a write without a fill word is not shown.
  A reset while a fill of count 0 is active or its status word waits, a fill
  of count 0 in test mode and one with ``fill_valid`` low are not run.
* Runs with directed cases have port signatures only up to their first fill
  of count 0; after it only the model and the checker judge.
* With ``--seed 2``, two mutants of released logic survive on revision C1's
  sources (the aligner's ``release_mask[0]`` held at 0, and its owner
  compare held at 1); no test for them has been written.
* The clock-spacing check measures corners straight across; 45 corner pairs
  of revision C pass only by that measure, and fail with
  ``--axis-corners``. It leaves out end-of-line and parallel-run rules and
  macro obstructions.

* Macro activity is exact only where the specification makes it so. Texel
  reads are held to a range where a pair shares words with a pair that was not
  taken in the cycle before it, tile writes where the stored depth is unknown,
  and every count of what a reset catches in flight. An access too many or too
  few inside such a range goes unseen unless it falls in an idle cycle. The
  widest range in a run without resets is that of the bank reads of
  ``test=backpressure``, 363 to 492 over the run, with 492 seen.
* The testbench bounds the cycles lost under conflicts from above for every
  shape, and from below only on the alternating stream of the specification;
  how much run-ahead gains on other shapes is not checked.
* The sign-off command's check of the registers against the RTL leaves 674
  of its 26,650 compare points (the registers behind the filters', lanes' and
  post units' arithmetic, and the colour tile write data) to random cycles.
  The project's equivalence step proves them at the outputs and macro pins
  that they feed (Equivalence), not register by register.
* The proof that the RTL of 1.0.1 equals that of release 1.0 runs through
  synthesis and a renaming of 388 flops; it is not one proof between the two
  RTL sources.
* After a reset in mid-traffic the testbench treats the pixels of pairs
  accepted in the last 160 cycles as unknown, so a pair written to a wrong
  pixel just before a reset goes unseen.
* Scan shift is not simulated by the testbench, only by the gate-level scan
  check. The reset check covers one reset from power-up with idle inputs.
* Release 1.2: the alpha run uses one seed; the reset value of ``alpha_ref``
  cannot be seen at the ports, since a type 7 packet always sets both fields;
  a source alpha that is unknown because its texels are unknown is barely
  exercised; the bench infers from the conflict loss that pairs waited in the
  grant queue, and does not see the queue. Macro counts in a window that
  holds a reset are checked against a range.
* Release 1.2: the stored port signatures must be taken again from ``rtl/``
  whenever a released run's stream changes; every run prints its signature.
* Release 1.2: mutants that survive draws other than the sign-off's own, all
  in released logic and none shown to change nothing at the ports: a release
  mask bit of the staging file, one position of a grant-queue select, the
  tile read address enable, the reset value of a bank's read pending flag, the
  staging file's choice of the highest free entry, the skid buffer's push
  (it needs stage 1 blocked three cycles running with the buffer full) and the
  stage-7 valid in the staging release.
* Release 1.2: the port checker lets ``sts_data`` and ``tfl_data`` change
  through a reset only when a word of that stream was in flight, because both
  releases then show the word; the interface specification states no such
  exception to keeping the last word.
