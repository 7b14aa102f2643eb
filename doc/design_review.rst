ZEVIO-TEX design review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each finding below was shown with a failing case,
and the plan was corrected for each. No target was eased. Later changes to the
architecture get a row here too.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the bank address register loaded at the end of cycle 5 and the
       entry allocated at the grant, an entry lives five cycles. A
       conflict-free 2:1 minification from odd base columns then needs 18 to
       22 entries, and runs at no more than 0.89 pairs a cycle with 16.
     - serious
     - Pipeline renumbered (tile write at 15). Entries are allocated in
       cycle 7, when the bank data register loads, and the scheduler grants
       against the count free in cycle 7, so at most 16 entries are live on
       any conflict-free stream.
     - bench run ``test=workload`` with the three worst-case streams,
       ``FIGURE pair_rate`` at least 1.0
   * - R2
     - Every stage added between the grant and the staging read keeps each
       entry live one cycle longer and raises the bound by four, so spare
       latency spent there breaks throughput at any allowed depth.
     - serious
     - Extra stages go before cycle 4 or after cycle 9 only. Stages between
       tile read and tile write each add one forwarded write.
     - latency script and ``test=workload`` after every change of the
       pipeline
   * - R3
     - Pair A is read and its entries freed. After a gap of five cycles
       pair B matches A's words in the history and reads entries that were
       reallocated and overwritten.
     - serious
     - The history holds only the previous cycle's requests, and is empty
       after a cycle with no pair in the compare stage, after a fill and
       after reset.
     - bench run with gaps of 1 to 8 cycles between overlapping pairs
   * - R4
     - A tile clear is accepted in cycle k and a pair in cycle k+1, because a
       registered ``pkt_ready`` can't see the command. The pair is written
       about 150 cycles after it was accepted (over 500 behind a load),
       against the limit of 22.
     - serious
     - ``pkt_valid`` and the packet type bits feed the D input of the
       ``pkt_ready`` register, a named exception to the port rule.
     - bench run with a pair right behind each command type, and the
       latency script
   * - R5
     - With ``tfl_ready`` and ``sts_ready`` only registered, the output
       registers can't know whether the word on the port was taken, so a word
       is lost or repeated, or the stream runs at half rate.
     - serious
     - Each of these ready inputs drives its own stream's output hold mux
       through one logic level, a named exception to the port rule.
     - bench run with random back-pressure on ``sts`` and ``tfl``, and the
       full-rate flush check
   * - R6
     - Reset asserts at one edge while ``pkt_ready`` still holds the high
       value it loaded at that edge, so a packet is accepted at the next edge
       while the logic behind the port is in reset.
     - serious
     - Three-stage synchronizer. The second stage clears the ready registers
       and the third resets the logic.
     - the port checker's ready check in every reset window, the bench run
       with reset in mid-traffic, and an access in the first cycle after
       reset
   * - R7
     - Reset during a tile load after 200 of 512 words. The L2 keeps
       offering word 200, and every later load, fill or flush is shifted.
     - serious
     - The L2 ends of the fill, tile load and flush streams must be reset
       with ``rst_n``. The shader core need not be, but sends the primitive
       state again (the shader core's ends are reset too since R14). Stated
       in the interface document and the integration notes.
     - bench run with reset in mid-fill, mid-load and mid-flush, the L2
       model reset with the block
   * - R8
     - The status and flush output registers sit behind clock gates because
       they hold on back-pressure. An ICG adds 47 to 110 ps at SS, so these
       registers land up to 60 ps from the port-register mean, against 30 ps.
     - serious
     - Every port register is on the ungated clock, and output registers
       hold by a data mux.
     - the clocks check of sign-off and the project's skew script after the
       clock tree
   * - R9
     - A pair that asks every bank twice was held five cycles, although its
       eight words are granted in two.
     - minor
     - The stream is held for the largest number of different words asked
       of one bank, minus one.
     - bench run with conflicts of every shape, loss checked against the
       bound
   * - R10
     - The plan claimed that a footprint always lies in four banks. With an
       even base column it is two words in two banks.
     - minor
     - Restated: no two different words of one footprint share a bank.
     - bench footprints with even and odd base columns
   * - R11
     - The sign-off power analysis adds the requirements' 3.0 and 2.5 mW to
       each macro's Liberty power, which is already about 2.8 and 5.5 mW at
       1 GHz, so about 55 mW of macro power is analysed where the
       requirements assume 22 mW.
     - minor
     - No change. No setting lowers the Liberty part, and the surplus only
       makes the 3% IR check harder. The plan's power section says so.
     - IR figure of the sign-off run

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - With run-ahead, accepted pairs wait in the grant stage behind a head
       pair with conflicts instead of at the port. On a stream that asks two
       banks twice in every pair, a pair is written 25 cycles after it was
       accepted, and 24 cycles after it less the cycles in which the stream
       was held, so the shader core's scoreboard can't tell the delay from
       ``pkt_ready``.
     - minor
     - No change. The limit of 22 cycles holds for conflict-free streams,
       which stay at 15. The integration notes give the figure with
       conflicts, for the scoreboard's sizing.
     - latency bench, ``FIGURE latency_conflict_cycles``
   * - R13
     - The crossing check requires every stage of a synchronizer but the last
       to feed only the next flop. The second stage of the three-stage reset
       synchronizer also cleared the ready registers.
     - minor
     - Two-flop synchronizer followed by a plain register. The second flop
       clears the ready registers and the third register resets the logic,
       so the timing at the ports is unchanged.
     - bench runs ``test=reset_traffic`` and ``test=reset_l2``, and the
       crossings check of sign-off
   * - R14
     - The plan kept the shader core out of reset. With a flush running,
       ``pkt_ready`` low and the next pair already offered, a reset drops the
       flush, so its status word never comes, and the pair, held on the
       stream as valid/ready requires, enters before any new state packet
       and is drawn with the state of reset into the tile that kept its
       contents. With the testbench's shader core left offering across the
       reset, the pair was taken after it.
     - serious
     - The shader core's packet and status ends are reset with ``rst_n``:
       they drop the packet on offer and the commands whose status word is
       outstanding, and send the state again before the next pair. No RTL
       change: the block already drops all that was in flight.
     - bench run ``test=reset_l2`` (a pair waits behind each interrupted
       fill, load and flush and must be dropped), and the port checker's
       rule on ``pkt_valid`` and ``sts_ready`` in reset
   * - R15
     - Read as a fixed hold, the rule that a pair asking one bank for ``n``
       words holds the stream ``n - 1`` cycles gives 0.5 pairs a cycle at
       any depth on pairs that alternate between banks 0 and 2 twice and
       banks 1 and 3 twice, where run-ahead gives one. The testbench bounded
       the loss only from above, so a scheduler built to the fixed rule
       passed it.
     - serious
     - ``n`` counts only the words still to read once the pairs before have
       been read, and the alternating stream is specified at one pair a
       cycle. The RTL already ran it at that rate; no RTL change.
     - bench run ``test=conflicts``, ``FIGURE alternate_pair_rate``, which
       fails below 1.000
   * - R16
     - The shift mode held ``scan_en`` at 1, so its tree, the clock gates'
       scan enables and the first capture after shift were timed in neither
       mode. Left free, ``scan_en`` reached the reset synchronizer's scan
       enable with no buffer and missed hold by 40 ps at SS, and the gates
       that held ``scan_out`` low with ``scan_en`` made a path from pin to
       pin that missed setup by 145 ps, since the shift mode gives half the
       period to each side outside the block.
     - serious
     - ``scan_en`` is free in the shift mode and buffered at its pin, hold
       is repaired in that mode too, and ``scan_out`` is gated by
       ``test_mode`` instead, so it is 0 whenever ``test_mode`` is low. No
       RTL change: the chains and their gates are made by the layout flow.
     - sign-off slack check in mode ``shift``, ``make check-scan-enable``
       (no path from ``scan_en`` to a pin, settling time), the floorplan
       check on the gates of the scan outputs, and the port checker's rule
       on ``scan_out`` with ``test_mode`` low
   * - R17
     - Two control mutants (a texel bank enabled while idle, a tile macro
       written in every cycle) changed no port-visible result, so the
       testbench could not see extra macro accesses.
     - minor
     - The interface specification (Macro activity) states when each macro
       is enabled, the macro models count their accesses and the testbench
       compares them with the reference model's bounds. No RTL change.
     - every bench run (the macro activity line), the sign-off mutants check
   * - R18
     - The rtl check of sign-off paired three unpacked register arrays only
       in its first reading of the RTL; where that proof ran out of time, its
       second reading named their flops by bit against synthesis's element
       and bit, and release 1.0 failed on a clean clone.
     - serious
     - The arrays are declared packed (release 1.0.1), with no change of
       function; the pins of the north and south edges are fixed where 1.0
       put them.
     - ``make register-names``, ``make equiv-frozen``, the rtl check without
       ``patience`` in run r12
   * - G1
     - At 909 ps with the port budgets kept in ps, the 1.0 path from
       ``tfl_ready`` to ``u_tile_if.spare_data[14]`` (88 ps of hold cells)
       misses by about 60 ps.
     - serious
     - The grade keeps the port times; the ready inputs' fan-out is rebuilt
       only if their paths still miss. The layout of 1.0.1 already had no
       hold cell there (+16.8 ps at 909 ps), and the grade met with +33.7 ps.
     - sign-off of ``zevio_tex_1100`` (run r12), the plan's grade section
   * - G2
     - The grade draws about 10% more current, so a chip grid sized to the
       1.0 notes would leave about 3.3% of drop.
     - serious
     - The integration notes give the grade's own drop and current at each
       supply pin and the smaller share left to the chip grid.
     - sign-off IR of both grades and ``make ir-breakdown`` (run r12)
   * - G3
     - SLVT flops could cut the grade's hold to about +7 ps while sign-off
       still passes, breaking the margin promised to the chip.
     - serious
     - The last hold repair comes after the last threshold-voltage change;
       long clock wires, which sign-off's extraction reads slower, are
       bounded to 60 um and hold is repaired to 13 ps in both grades.
     - hold in both modes in sign-off (+11.3 ps for the grade, run r12) and
       the hold-cell census
   * - E1
     - Alpha fields in bits of the fog and blend state that 1.0.1 ignores
       would be set at random by a shader core built to 1.0.1, and one type 6
       packet in eight would set ``never`` and drop pixels that 1.0.1 writes.
     - serious
     - The alpha state is packet type 7, malformed until release 1.2; type 6
       is unchanged. The patched testbench sends its malformed packets as
       types 0 and 10 to 15.
     - the released runs on the ECO's RTL and netlists, each held to a
       cycle-by-cycle port and macro signature of release 1.0.1's RTL
       (sign-off bench and gatesim of ``zevio_tex_eco1``)
   * - E2
     - A new state flop on another stage's clock leaf loads the state of a
       younger pair while an older pair waits in the grant queue, and the
       older pair's pixels are dropped.
     - serious
     - Each new flop goes on a leaf of its own stage's gated clock net.
     - equivalence of the ECO netlist (sign-off equiv and rtl), and
       ``+test=alpha``, which changes the alpha state between pairs that wait
       behind bank conflicts
   * - E3
     - About 180 new flops on the nearest chains would lengthen two or three
       chains by tens of flops.
     - serious
     - The new flops are dealt out over the leaves of their clock net and
       shared out among the chains by count, each beside a flop of its own
       leaf; released flops move to a shorter chain only beside a flop of
       their own leaf.
     - ``make scan-sim ECO=1`` and ``make check-floorplan ECO=1``
   * - E4
     - Gating the write registers' clock enable with the alpha result makes
       every write data, address and group register of both tile sides a
       changed register, and the ECO would rebuild both post units' back end
       on the tile write path.
     - serious
     - The alpha result gates the write request registers of the tile macro
       wrappers and the forwarding flags only; the write data registers and
       their clock gates keep their function.
     - the frozen check's cells added and removed, equivalence, and setup on
       the tile write paths against 1.0.1
   * - E5
     - A configuration that includes another level's locked limits fails the
       lock check, and freezing every supply layer freezes the M1 and M2
       wiring that the first new flop needs.
     - serious
     - ``zevio_tex_eco1`` includes its own locked limits, those of
       ``zevio_tex``; the frozen layers are M8, M9, V7 and V8.
     - the lock and frozen checks of ``zevio_tex_eco1``
   * - C1
     - One target of 2,500 hold cells, expecting less insertion to remove
       register-to-register cells, cannot be met: the trunk is shared by
       every register, so its derate cancels, and 1.0.1 keeps 2,613 cells
       with every macro-input cell removed.
     - serious
     - Targets for each class of hold cell, set from a trial layout;
       register-to-register hold is judged by the clock delay below the
       common point of each pair.
     - the class targets of revision B from trial t7, held by
       ``make hold-cells REVB=1`` in the release run, against 1.0.1 and 1.2
   * - C2
     - An early macro clock of 50 ps at FF costs about 84 ps of setup at SS on
       the write side, and the tile macros' write data, 576 of the 872 macro
       input pins, cannot pay for it.
     - serious
     - Useful skew at the texel banks only (296 pins); a write and a read
       leaf buffer for each tile macro; each pin group's skew bounded by its
       setup slack at SS over the tree's SS-to-FF ratio.
     - sign-off setup of the macro write paths (``make setup-groups``), the
       memory clocks of ``make check-clock REVB=1`` and the census at macro
       inputs
   * - C3
     - Port budgets count from the mean arrival, and the chip's tree is
       balanced to the released insertion; taking 55 ps out of the tree
       moves the port registers earlier and costs the neighbours' hold.
     - serious
     - The insertion stays in the released window; delay removed below the
       tap goes into the shared trunk.
     - ``make check-clock REVB=1`` against 1.2's mean insertion, and the
       integration notes' insertion table of release 1.3
   * - B1
     - Repairing register hold only to the specification's bar, with the
       13 ps margin taken for the miscorrelation, could leave a lane path at
       about +0.5 ps, which a flat top would read negative.
     - serious
     - Every timed hold path is repaired to 12 ps in both modes, sign-off
       must read at least +11.2 ps everywhere, and only the 13th ps goes.
     - sign-off hold of revision B in both modes, and ``make hold-classes``
   * - B2
     - A revision B inside a 5 ps window launches its outputs up to 5 ps
       late into a chip tree balanced to 1.2, and the block's own sign-off
       still passes.
     - serious
     - The window is on the mean insertion over all registers, and every
       port budget of revision B is 5 ps tighter in both modes.
     - ``make check-clock REVB=1`` against 1.2's insertion, and sign-off's
       port timing with ``constraints/revb``
   * - B3
     - Agreement measured on a layout that still has the 60 um bound says
       nothing of the 9 ps gap behind long clock nets without it, and those
       registers need not be among the flow's worst.
     - serious
     - The agreement is measured on a routed trial without the bound, below
       every clock net over 60 um and at sign-off's worst endpoints, and
       the class targets follow that trial.
     - ``make correlation`` on trials t1 (before) and t7 (after), and the
       failing case of ``scripts/timing_correlation.py`` with an endpoint
       missing
   * - B4
     - Hold asked of every input port and ``rst_n`` in both modes asks for
       paths that do not exist (``rst_n`` in ``func``, ``test_mode``,
       ``scan_en`` in ``func``), so the row could never pass.
     - serious
     - The row covers every timed hold endpoint of both modes, ``rst_n`` in
       shift included, at +11.2 ps.
     - sign-off hold in both modes, and ``make hold-classes`` by mode
   * - D1
     - The closing rounds run after routing, and each removes every spacer
       cell that is not locked before it places its repairs. The kit's
       decaps are spacers, so the first round would remove them all, and a
       fill that names the decaps would put them back after routing, where
       they can break spacing to the wires.
     - serious
     - Decaps are placed locked before detailed routing, the fill after
       each round names only the plain fillers, and the count and area are
       taken from the final layout.
     - ``make decap-count REVC=1`` (count, area, places and lock from
       before detailed routing to the final layout) and the router's check
       of the final layout in sign-off
   * - D2
     - Cells at the foot of a macro pin channel lie 27 um and more from any
       free site outside the channel, so a grid over the open area alone
       left channel cells 37 to 47 um from a cluster.
     - serious
     - A small cluster stands at the south end of each channel, and grid
       spots move out of the macros' halos and the narrow channels.
     - ``make spare-report REVC=1`` on the final layout (worst distance from
       any standard cell), and its failing case with a cluster removed
   * - D3
     - A spare flop on the free clock costs about 1.2 to 2 uW at TT, and
       1 to 2% of the cell area in clusters of two flops would be 76 to 150
       flops, up to 0.3 mW, against 0.2 mW of room under the power target.
     - serious
     - About 40 spare flops, one for each grid spot or channel, with gates
       making up the rest of the area; the spare flops' power on a line of
       its own.
     - sign-off power of the final layout and ``make spare-power REVC=1``
   * - D4
     - A spacing rule put on by the tree builder reaches only the nets that
       it builds, never the trunk or the delay cells' nets, and the repair
       after a tree built with a rule is known to stop.
     - serious
     - The tree is built with no rule; after its repairs a double-spacing
       rule goes on every clock net above the leaves, found by a walk of the
       tree, and the clock check fails any such net without it.
     - ``make check-clock REVC=1`` (its rule count, seen to fail on a layout
       without the rule) and sign-off's routing check
   * - F1
     - An incremental detailed route of the touched nets also moves
       neighbouring wires and clock trunks, whatever their wire type, and
       the packet input lies where revision C's trunk ends and its taps
       begin; revision C has 0.8 ps of hold room over the target, and the
       frozen check's clock-tree and base-layer keeps pass when a clock wire
       moves.
     - serious
     - The edit's nets are routed in a session of their own from revision
       C's DEF, with every other net held as special wiring, and spliced
       into the edited DEF; nets rerouted are bounded by the edit list's 30.
     - sign-off's frozen check (``nets_rerouted`` at most 30, every cell
       kept, base layers kept), ``make check-clock REVC1=1`` (217 of 217 nets
       with the rule, insertion, skew and slew within 1 ps of revision C's),
       and ``make clock-spacing REVC1=1``
   * - F2
     - A zero-count flag registered beside the port register reloads at
       every edge, so a fill of count 5 waiting in stage 1 would read the
       flag of a fill of count 0 on the port, and a fill of count 0 taken
       from the skid buffer would read a later packet's flag.
     - serious
     - A flag, if one is needed, loads exactly when the stage-1 packet
       register loads and from the same source. Revision C1 needs none: the
       decode is qualified by the count in stage 1 itself, with 43.0 ps of
       setup left.
     - the patched testbench's directed cases (b) behind a fill of count 5
       and (c) from the skid buffer behind a bank conflict, and sign-off
       setup with ``make setup-groups REVC1=1``
   * - F3
     - Revision C1 starts from the routed database and has no placed
       netlist of its own, while its final netlist keeps revision C's
       clock-gate copies, so its final-netlist equivalence could not run.
     - serious
     - The edit list is applied to revision C's placed netlist too, which is
       proved equal to revision C1's RTL, and the final netlist equal to it
       register by register, copies taken as their originals.
     - ``make equiv-final REVC1=1``, and sign-off's equiv and rtl checks
   * - F4
     - Splitting the released runs' fills of 1,024 words with a new random
       draw changes every later draw, the workload's stimulus with it, and
       the released bench already has sign-off's twelve runs.
     - serious
     - Each such fill is split into two of 512 from the same drawn word and
       the next tag with no new draw, the directed cases go into existing
       runs, and revision C's power on the patched workload is the
       reference.
     - sign-off's bench check (twelve runs), the workload run's cycles and
       status words on revision C's RTL and revision C1's (5,172 cycles on
       both), and ``make power-reference``
   * - F5
     - Flat synthesis can build the malformed decode without a type-9
       term, so qualifying only the fill start would leave a fill of count 0
       in stage 1 with neither a fill nor a status word.
     - minor
     - The edit list is derived from revision C's netlists by function, and
       moves every load of the one net that carries the fill decode, the
       malformed decode's among them.
     - simulation of both edited netlists against revision C1's synthesized
       netlist at every endpoint (``scripts/metal_eco.py``), ``make
       equiv-final REVC1=1``, and the directed cases in sign-off's gate-level
       bench run

Left unchecked by the review: the exit from scan mode while reset is held,
clock gates against the synchronous reset, the timing of the cycle-14 blend
with forwarding (estimated at about 0.8 ns at SS), and the SLVT share.
