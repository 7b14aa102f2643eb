Runs t1 to t7: revision B, correlation and clock tree
=====================================================

Revision B was built as trial layouts t1 to t7 in ``build/flow_revb`` (t1 was
rebuilt in a folder of its own, byte for byte, for the flow's side of the
correlation). Trials t1 to t6 ran from the working tree before commit
6eb64c7; t7 is the flow of that commit. Each trial changed what the one before it showed to be the
cause of a miss. Trials t1 and t7 had sign-off runs (t1 timing, clocks and
electrical; t7 every check); the others were judged by the closing rounds on
sign-off's extraction, ``make check-clock`` and ``make hold-cells``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 10 10 10 10

   * - Run
     - Change
     - Skew SS (ps)
     - Insertion SS, FF (ps)
     - Hold cells
     - Setup, hold (ps)
     - Result
   * - t1
     - the released tree and repairs, without the 60 um bound, hold margin 13 ps
     - 32.7
     - 295.3, 180.7
     - 4,426
     - +9.6, +11.8
     - correlation trial; insertion 40 ps short
   * - t2
     - own tree stage: a delay cell at the trunk's head, write and read leaves
       on each tile macro's nearest leaf, banks 45 ps early, the synchronizer
       at the mean; setup margin 30 ps, hold 12 ps; closing rounds
     - 35.5
     - 331.7, 199.9
     - 3,799
     - +7.2, +4.2
     - ``rst_n`` shift hold stuck at +4.2 ps
   * - t3
     - ``rst_n`` bounded from the pin; leaf buffers beside their tree net's
       driver
     - 37.7
     - 330.5, 199.2
     - 3,826
     - +54.5, +12.1
     - skew over 33.6 ps
   * - t4
     - memory leaves hung by arrival, one to a tree net; chains in the tree's
       order; setup repair leaves the tree alone
     - 43.3
     - 332.6, 200.4
     - 3,112
     - +62.0, +12.1
     - one gate's far registers 20 ps late
   * - t5
     - copies of clock gates beside far registers; two delay cells at the
       trunk's head
     - 31.3
     - 331.2, 200.7
     - 2,029
     - +53.0, +12.1
     - bank clock pin slew 52 ps at TT
   * - t6
     - memory leaf buffers beside the pin
     - 38.3
     - 337.0, 204.8
     - 2,008
     - +56.3, +12.1
     - FF insertion and skew over
   * - t7
     - two buffers to each memory leaf, one at the tree net's driver and one
       at the pin
     - 27.0
     - 331.0, 200.5
     - 2,066
     - +59.3, +12.0
     - every target met

Skew and insertion are those of the project's clock check on the final
parasitics (t1: sign-off's). Setup and hold are sign-off's for t1 and t7 and
the closing rounds' last reading on sign-off's extraction for t2 to t6; the
setup of t1 and t2 is the reset's bound, which t3 moved to the pin.

Correlation (t1)
----------------

Trial t1 used the released tree script and repairs without the wire bound,
and was signed off for timing. ``make correlation`` then compared the flow's
timing of the same layout with sign-off's: the flow read hold up to 3.3 ps
better than sign-off at sign-off's worst 100 endpoints, and up to 7.3 ps
better below clock nets longer than 60 um, whose sinks it saw up to 8.6 ps
early at SS. On sign-off's parasitics the flow's timer agreed within 0.1 ps
on the optimistic side. The fix is the closing rounds on sign-off's
extraction (the plan, section Revision B).

.. list-table::
   :header-rows: 1

   * - Compared (flow minus sign-off, ps)
     - Endpoints
     - Mean
     - Min
     - Max
     - Largest
   * - func, worst 100 setup at SS
     - 100
     - -7.07
     - -17.34
     - -0.26
     - 17.34
   * - func, setup at SS below clock nets over the bound (448 sinks)
     - 52
     - -4.55
     - -18.69
     - -0.31
     - 18.69
   * - func, worst 100 setup at SS, flow's timer on sign-off's parasitics
     - 100
     - -1.55
     - -12.54
     - +1.04
     - 12.54
   * - func, setup at SS below clock nets over the bound, flow's timer on sign-off's parasitics
     - 52
     - -0.07
     - -0.70
     - +0.09
     - 0.70
   * - func, clock arrival at SS at sinks below clock nets over the bound, flow's against sign-off's extraction
     - 448
     - -3.54
     - -8.64
     - -0.30
     - 8.64
   * - func, worst 100 hold at FF
     - 100
     - +0.66
     - +0.01
     - +3.32
     - 3.32
   * - func, hold at FF below clock nets over the bound (448 sinks)
     - 52
     - +1.79
     - -0.65
     - +7.08
     - 7.08
   * - func, worst 100 hold at FF, flow's timer on sign-off's parasitics
     - 100
     - -0.00
     - -0.04
     - +0.07
     - 0.07
   * - func, hold at FF below clock nets over the bound, flow's timer on sign-off's parasitics
     - 52
     - -0.17
     - -2.94
     - +0.11
     - 2.94
   * - func, clock arrival at FF at sinks below clock nets over the bound, flow's against sign-off's extraction
     - 448
     - -2.80
     - -6.66
     - -0.24
     - 6.66
   * - shift, worst 100 setup at SS
     - 100
     - -13.77
     - -23.13
     - -11.89
     - 23.13
   * - shift, setup at SS below clock nets over the bound (448 sinks)
     - 82
     - -6.13
     - -18.69
     - -0.31
     - 18.69
   * - shift, worst 100 setup at SS, flow's timer on sign-off's parasitics
     - 100
     - +1.34
     - +0.84
     - +1.45
     - 1.45
   * - shift, setup at SS below clock nets over the bound, flow's timer on sign-off's parasitics
     - 82
     - +0.33
     - -0.70
     - +1.28
     - 1.28
   * - shift, clock arrival at SS at sinks below clock nets over the bound, flow's against sign-off's extraction
     - 448
     - -3.54
     - -8.64
     - -0.30
     - 8.64
   * - shift, worst 100 hold at FF
     - 100
     - +0.66
     - +0.01
     - +3.32
     - 3.32
   * - shift, hold at FF below clock nets over the bound (448 sinks)
     - 82
     - +2.44
     - -0.65
     - +7.33
     - 7.33
   * - shift, worst 100 hold at FF, flow's timer on sign-off's parasitics
     - 100
     - -0.00
     - -0.04
     - +0.07
     - 0.07
   * - shift, hold at FF below clock nets over the bound, flow's timer on sign-off's parasitics
     - 82
     - -0.39
     - -2.94
     - +0.11
     - 2.94
   * - shift, clock arrival at FF at sinks below clock nets over the bound, flow's against sign-off's extraction
     - 448
     - -2.80
     - -6.66
     - -0.24
     - 6.66

Worst disagreeing:

.. list-table::
   :header-rows: 1

   * - Endpoint or sink
     - Group
     - Flow
     - Sign-off
     - Difference
   * - ``u_lane1.g_queue[1].u_gate.u_icg/SE``
     - shift, worst 100 setup at SS
     - 3974.10
     - 3997.23
     - -23.13
   * - ``u_lane1.g_queue[2].u_gate.u_icg/SE``
     - shift, worst 100 setup at SS
     - 3950.17
     - 3973.00
     - -22.84
   * - ``u_staging.g_entry[10].u_gate.u_icg/SE``
     - shift, worst 100 setup at SS
     - 3987.02
     - 4006.18
     - -19.15
   * - ``u_lane1.u_s2_gate.u_icg/SE``
     - shift, worst 100 setup at SS
     - 3930.86
     - 3949.55
     - -18.70
   * - ``u_lane1.weight_s_s2[7]$_DFF_P_/D``
     - func, setup at SS below clock nets over the bound (448 sinks)
     - 256.81
     - 275.50
     - -18.69
   * - ``u_lane1.weight_s_s2[7]$_DFF_P_/D``
     - shift, setup at SS below clock nets over the bound (448 sinks)
     - 9256.81
     - 9275.49
     - -18.69
   * - ``u_color0.write_data_q[22]$_DFF_P_/D``
     - func, worst 100 setup at SS
     - 27.60
     - 44.94
     - -17.34
   * - ``u_color0.write_data_q[54]$_DFF_P_/D``
     - func, worst 100 setup at SS
     - 21.76
     - 39.00
     - -17.24
   * - ``u_color0.write_data_q[21]$_DFF_P_/D``
     - func, worst 100 setup at SS
     - 24.65
     - 41.74
     - -17.09
   * - ``u_color0.write_data_q[53]$_DFF_P_/D``
     - func, worst 100 setup at SS
     - 25.61
     - 42.60
     - -16.99
   * - ``u_color1.u_read_gate.u_icg/SE``
     - shift, worst 100 setup at SS
     - 3878.26
     - 3895.20
     - -16.93
   * - ``u_lane1.weight_t_s2[7]$_DFF_P_/D``
     - shift, setup at SS below clock nets over the bound (448 sinks)
     - 9380.99
     - 9397.43
     - -16.45
   * - ``u_lane1.weight_t_s2[7]$_DFF_P_/D``
     - func, setup at SS below clock nets over the bound (448 sinks)
     - 380.99
     - 397.43
     - -16.44
   * - ``u_color1.u_write_gate.u_icg/SE``
     - shift, worst 100 setup at SS
     - 3780.36
     - 3796.72
     - -16.36
   * - ``u_color0.write_data_q[23]$_DFF_P_/D``
     - func, worst 100 setup at SS
     - 21.03
     - 37.26
     - -16.23

Correlation after the fix (t7)
------------------------------

.. list-table::
   :header-rows: 1

   * - Compared (flow minus sign-off, ps)
     - Endpoints
     - Mean
     - Min
     - Max
     - Largest
   * - func, worst 100 setup at SS
     - 100
     - -1.83
     - -7.91
     - -0.01
     - 7.91
   * - func, setup at SS below clock nets over the bound (1396 sinks)
     - 2566
     - -0.15
     - -11.39
     - +0.44
     - 11.39
   * - func, worst 100 setup at SS, flow's timer on sign-off's parasitics
     - 100
     - -1.83
     - -7.91
     - -0.01
     - 7.91
   * - func, setup at SS below clock nets over the bound, flow's timer on sign-off's parasitics
     - 2566
     - -0.15
     - -11.39
     - +0.44
     - 11.39
   * - func, clock arrival at SS at sinks below clock nets over the bound, flow's against sign-off's extraction
     - 1396
     - +0.00
     - +0.00
     - +0.00
     - 0.00
   * - func, worst 100 hold at FF
     - 100
     - +0.01
     - -0.03
     - +0.04
     - 0.04
   * - func, hold at FF below clock nets over the bound (1396 sinks)
     - 2566
     - -0.30
     - -11.92
     - +0.21
     - 11.92
   * - func, worst 100 hold at FF, flow's timer on sign-off's parasitics
     - 100
     - +0.01
     - -0.03
     - +0.04
     - 0.04
   * - func, hold at FF below clock nets over the bound, flow's timer on sign-off's parasitics
     - 2566
     - -0.30
     - -11.92
     - +0.21
     - 11.92
   * - func, clock arrival at FF at sinks below clock nets over the bound, flow's against sign-off's extraction
     - 1396
     - +0.00
     - +0.00
     - +0.00
     - 0.00
   * - shift, worst 100 setup at SS
     - 100
     - -0.78
     - -1.08
     - -0.70
     - 1.08
   * - shift, setup at SS below clock nets over the bound (1396 sinks)
     - 3850
     - -0.42
     - -14.92
     - +2.09
     - 14.92
   * - shift, worst 100 setup at SS, flow's timer on sign-off's parasitics
     - 100
     - -0.78
     - -1.08
     - -0.70
     - 1.08
   * - shift, setup at SS below clock nets over the bound, flow's timer on sign-off's parasitics
     - 3850
     - -0.42
     - -14.92
     - +2.09
     - 14.92
   * - shift, clock arrival at SS at sinks below clock nets over the bound, flow's against sign-off's extraction
     - 1396
     - +0.00
     - +0.00
     - +0.00
     - 0.00
   * - shift, worst 100 hold at FF
     - 100
     - +0.01
     - -0.03
     - +0.04
     - 0.04
   * - shift, hold at FF below clock nets over the bound (1396 sinks)
     - 3850
     - -0.32
     - -11.92
     - +0.21
     - 11.92
   * - shift, worst 100 hold at FF, flow's timer on sign-off's parasitics
     - 100
     - +0.01
     - -0.03
     - +0.04
     - 0.04
   * - shift, hold at FF below clock nets over the bound, flow's timer on sign-off's parasitics
     - 3850
     - -0.32
     - -11.92
     - +0.21
     - 11.92
   * - shift, clock arrival at FF at sinks below clock nets over the bound, flow's against sign-off's extraction
     - 1396
     - +0.00
     - +0.00
     - +0.00
     - 0.00

Worst disagreeing:

.. list-table::
   :header-rows: 1

   * - Endpoint or sink
     - Group
     - Flow
     - Sign-off
     - Difference
   * - ``u_pkt_in.command_started$_DFF_P_/D``
     - shift, setup at SS below clock nets over the bound (1396 sinks)
     - 4552.71
     - 4567.63
     - -14.92
   * - ``u_pkt_in.command_started$_DFF_P_/D``
     - shift, setup at SS below clock nets over the bound, flow's timer on sign-off's parasitics
     - 4552.71
     - 4567.63
     - -14.92
   * - ``u_aligner.busy_count[2]$_DFF_P_/D``
     - shift, setup at SS below clock nets over the bound (1396 sinks)
     - 4490.28
     - 4502.57
     - -12.29
   * - ``u_aligner.busy_count[2]$_DFF_P_/D``
     - shift, setup at SS below clock nets over the bound, flow's timer on sign-off's parasitics
     - 4490.28
     - 4502.57
     - -12.29
   * - ``u_aligner.busy_count[1]$_DFF_P_/D``
     - shift, setup at SS below clock nets over the bound (1396 sinks)
     - 4489.21
     - 4501.50
     - -12.29
   * - ``u_aligner.busy_count[1]$_DFF_P_/D``
     - shift, setup at SS below clock nets over the bound, flow's timer on sign-off's parasitics
     - 4489.21
     - 4501.50
     - -12.29
   * - ``u_aligner.busy_count[13]$_DFF_P_/D``
     - shift, setup at SS below clock nets over the bound (1396 sinks)
     - 4489.40
     - 4501.59
     - -12.19
   * - ``u_aligner.busy_count[13]$_DFF_P_/D``
     - shift, setup at SS below clock nets over the bound, flow's timer on sign-off's parasitics
     - 4489.40
     - 4501.59
     - -12.19
   * - ``u_aligner.g_queue[1].stored_granted[3]$_DFF_P_/D``
     - func, hold at FF below clock nets over the bound (1396 sinks)
     - 39.23
     - 51.15
     - -11.92
   * - ``u_aligner.g_queue[1].stored_granted[3]$_DFF_P_/D``
     - func, hold at FF below clock nets over the bound, flow's timer on sign-off's parasitics
     - 39.23
     - 51.15
     - -11.92
   * - ``u_aligner.g_queue[1].stored_granted[3]$_DFF_P_/D``
     - shift, hold at FF below clock nets over the bound (1396 sinks)
     - 39.23
     - 51.15
     - -11.92
   * - ``u_aligner.g_queue[1].stored_granted[3]$_DFF_P_/D``
     - shift, hold at FF below clock nets over the bound, flow's timer on sign-off's parasitics
     - 39.23
     - 51.15
     - -11.92
   * - ``u_bank0.address_q[2]$_DFFE_PP_/D``
     - func, setup at SS below clock nets over the bound (1396 sinks)
     - 183.22
     - 194.61
     - -11.39
   * - ``u_bank0.address_q[2]$_DFFE_PP_/D``
     - func, setup at SS below clock nets over the bound, flow's timer on sign-off's parasitics
     - 183.22
     - 194.61
     - -11.39
   * - ``u_bank0.address_q[2]$_DFFE_PP_/D``
     - shift, setup at SS below clock nets over the bound (1396 sinks)
     - 9183.22
     - 9194.61
     - -11.39

The tables are written by ``scripts/timing_correlation.py`` (``make
correlation REVB=1 SIGNOFF_OUT=...``), from the flow's tables and sign-off's
run of each trial. The script failed, as it must, on a copy of t1's shift
table at FF without the endpoint ``u_reset_sync.sync_n[0]$_DFF_P_/D``
("the flow times 27381 endpoints and sign-off 27382").

Causes and fixes
----------------

t2: the closing rounds could not pad ``rst_n`` into the bypassed
synchronizer in the shift mode past +4.2 ps, because the same path's
functional bound, counted from the reference register's insertion, had +7.2
ps left. t3 counts the bound from the pin, and the closing rounds met the
margin there; in t7 the path has +28.5 ps (``make hold-classes``).

t3 and t4: skew grew from 28.6 and 22.5 ps on the tree's estimates to 37.7
and 43.3 ps once routed. The latest registers sat under a lane's queue gate at
``x`` = 172 um whose three registers at 68 to 161 um hung on wires of 113
and 152 um:

.. code-block:: text

   late 355.5 u_lane1.g_queue[1].stored[72]$_DFF_P_/CLK clknet_leaf_1_u_lane1__0781_
   late 362.1 u_lane1.g_queue[1].stored[71]$_DFF_P_/CLK clknet_leaf_0_u_lane1__0781_
   q 0.5 331.2  q 0.99 348.4

t5 copies such gates (45 copies for 658 registers) and skew fell to 31.3 ps.
The gated branches got shorter, so the mean insertion fell by 18 ps at SS and
8 ps at FF, which the second delay cell at the trunk's head put back.

t5 and t6: a leaf buffer beside the tree net's driver drove the long wire to
a bank's 25 fF clock pin at 52 ps of slew at TT; beside the pin, it put that
wire on level-2 nets of the tree, and the FF insertion rose to 204.8 ps and
the skew to 38.3 ps. t7 uses both buffers.

t4: ordering the leaves of each chain by a walk of the tree cut the
scan-input hold cells from 1,134 to 228.

What stayed unchecked: DRC outside the windows drawn by the trials' seeds
(t7 drew seed 0 only, 45 of 224 windows, no violation), and the trials t2 to
t6 had no sign-off run.
