run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,staging_slack_ps,staging_area_um2,staging_slvt_pct,note
p1,zevio_tex,ee12a6d,placement,-44.1,-864.4,,,,37291,10047,134.2,977,0.0,first full-size placement at 1.0 GHz with scan and clock gates; staging depth 16
p2,zevio_tex,8483e97,placement,-32.6,-149.7,,,,40514,,121.1,1443.4,0.0,run-ahead scheduler and 24 staging entries
s1,zevio_tex,2057ee2,signoff,29.8,0,2.7,0,0,48941,11341,,,,"first whole sign-off run: gatesim scan_out; rtl status bits; unread inputs; staging report not taken, and commit 2057ee2 holds the flow only to placement, so no commit rebuilds the routed layout (s1r gives the placement's figures)"
s1r,zevio_tex,2057ee2,placement,-14.1,-27.3,,,,40280,,92.2,1436.2,0.0,placement of s1's commit rebuilt from its committed flow for the staging report; the commit holds the flow only to placement
s2,zevio_tex,cf4bc72,signoff,39.2,0,4.5,0,0,48388,11389,82.1,1456.8,0.0,SIGNOFF PASS from a clean clone; IR 2.75%; RTL freeze
s3,zevio_tex,b45d11d,signoff,43.0,0,8.6,0,0,49961,11489,81.8,1452.0,0.0,SIGNOFF PASS from a clean clone; hold repaired to 12 ps; shader core ends reset with rst_n and the alternating conflict stream in the bench; IR 2.75%
s4,zevio_tex,7d4a07e,signoff,32.2,0,11.3,0,0,47139,11315,76.9,1452.0,0.0,SIGNOFF FAIL on the rtl check only (time-out; passed alone with patience 2); lock passed; scan_en free in shift; scan_out gated by test_mode; chains by clock leaf; via resistance in extraction; M7 straps over the tile macros; IR 1.29%; 4119 hold cells
r1,zevio_tex,449df07,signoff,32.2,0,11.3,0,0,47139,11315,76.9,1452.0,0.0,"release 1.0: SIGNOFF PASS in make signoff and in signoff run --release (faults, rebuilt views, record); lock passed; layout of s4; handoff manifest in runs/r1_manifest.txt"
r101,zevio_tex,e13221f,signoff,43.9,0,4.2,0,0,,,40.5,1458.6,0.0,"1.0.1 candidate: SIGNOFF PASS in make signoff and --release; rtl check passed without patience (602 s and 567 s); hold only +4.2 ps behind a 190 um clock net under a lane clock gate; not released (see runs/r101_candidate.rst); staging figures from its layout as e13221f rebuilds it, on which sign-off's timing read the run's +43.9 and +4.2 ps again"
g1,zevio_tex_1100,70715f1+,signoff,18.3,0,6.8,0,0,49365,11488,83.0,,,"first grade layout: synthesis at 909 ps, SLVT clock tree, SLVT rule armed (swapped none); every check passed but rebuilt and record (nothing committed yet); hold +6.8 ps behind a 192 um clock net; staging slack by the flow; staging area and SLVT share not taken, and the run's grade settings were uncommitted changes to 70715f1, so no commit rebuilds its layout"
g2,zevio_tex_1100,70715f1+,timing,34.3,0,-0.3,,,,,,,,"clock wires under 60 um: functional hold +11.2 ps, insertion 284 ps; the reset synchronizer input missed hold in shift by 0.3 ps (reset bound 454.5 ps); staging report not taken, and the run's grade settings were uncommitted changes to 70715f1, so no commit rebuilds its layout"
g3,zevio_tex_1100,70715f1+,,,,,,,,,,,,"a delay cell at the reset synchronizer's own pin: the flow left it, for the same 12.3 ps of setup slack on the functional reset paths as in g2; no figure of the run was recorded, its staging report was not taken, and the run's grade settings were uncommitted changes to 70715f1, so no commit rebuilds its layout"
g4,zevio_tex_1100,70715f1+,timing,26.3,0,10.6,,,,11468,81.6,,,"reset bound 500 ps as in zevio_tex: slack passed in both modes; staging slack by the flow; staging area and SLVT share not taken, and the run's grade settings were uncommitted changes to 70715f1, so no commit rebuilds its layout"
g5,zevio_tex_1100,70715f1+,timing,34.6,0,8.7,,,,,,,,"clock wires under 100 um and hold margin 13 ps: insertion 245 ps but hold +8.7 ps; staging report not taken, and the run's grade settings were uncommitted changes to 70715f1, so no commit rebuilds its layout"
z2,zevio_tex,e13221f+,timing,24.9,0,8.0,,,,,,,,"zevio_tex with clock wires under 100 um: hold +8.0 ps; staging report not taken, and the tree bound was an uncommitted change to e13221f, so no commit rebuilds its layout"
z3,zevio_tex,851d9c6,timing,38.0,0,-5.5,,,,11520,53.6,1474.8,0.0,"clock wires under 60 um, hold margin 13 ps: functional hold +11.2 ps; the shift mode read -5.5 ps on the reset synchronizer input in the release run of 5543c7e (r11), which was stopped; staging figures from its layout as 851d9c6 rebuilds it, on which sign-off's timing read the run's +38.0 and -5.5 ps again"
z4,zevio_tex,86fc78d+,route,,,,,,,,,,,"padding of the rst_n input to the bypassed reset synchronizer with setup violations allowed took 40 ps of the functional reset bound on the global routes and stopped the flow, so no routed layout was made; the run record does not tell z4 and z5 apart; staging report not taken, and the padding was an uncommitted change to 86fc78d, so no commit rebuilds the run"
z5,zevio_tex,86fc78d+,route,,,,,,,,,,,"padding of the rst_n input to the bypassed reset synchronizer with setup violations allowed took 40 ps of the functional reset bound on the global routes and stopped the flow, so no routed layout was made; the run record does not tell z4 and z5 apart; staging report not taken, and the padding was an uncommitted change to 86fc78d, so no commit rebuilds the run"
g6,zevio_tex_1100,851d9c6+,timing,26.3,0,11.3,,,,,96.6,1440.9,0.0,"final grade settings before the shift-mode repair on routed wires: +11.3 ps in both modes; the grade's level files, which 900c39e commits, were uncommitted changes to 851d9c6; staging figures from its layout as 900c39e rebuilds it, on which sign-off's timing read the run's +26.3 and +11.3 ps again"
z6,zevio_tex,326809d,timing,18.3,0,5.0,,,,,53.6,1474.8,0.0,"shift-mode hold repaired on the routed wires too: functional hold +11.2 ps, the reset synchronizer input +5.0 ps in shift (setup slack is its 500 ps bound); staging figures from its layout as 326809d rebuilds it, whose DEF is that of release 1.0.1 byte for byte"
g9,zevio_tex_1100,326809d,timing,26.3,0,11.3,,,,,96.6,1440.9,0.0,"grade with the shift-mode hold repair on the routed wires: +11.3 ps in both modes; staging figures from its layout as 326809d rebuilds it, whose netlist and parasitics are byte for byte those of release 1.1's hand-off (r12)"
r12,zevio_tex,7dbf22f,signoff,18.3,0,5.0,0,0,48878,11520,53.6,1474.8,0.0,"release 1.0.1: SIGNOFF PASS in make signoff and in signoff run --release (faults, rebuilt views, record); lock passed; rtl check 832 s and 716 s without patience; worst setup is the reset bound (registers +38.0 ps), worst hold the reset synchronizer input in shift (functional +11.2 ps); handoff manifest in runs/r12_manifest.txt"
r12,zevio_tex_1100,7dbf22f,signoff,26.3,0,11.3,0,0,49253,11487,96.6,1440.9,0.0,release 1.1 at 909 ps: SIGNOFF PASS in make signoff and in signoff run --release; drop-in check passed; SLVT 3.0%; 74.2 mW; IR 1.42%; handoff manifest in runs/r12_manifest_1100.txt
e1,zevio_tex_eco1,3ab817d,signoff,,,,0,0,,,,,,"first alpha-test ECO on the 1.0.1 layout (working tree): SIGNOFF FAIL, equiv 44 and rtl 364 registers differ (cuts found with test_mode held at 0), 424 nets open in the DEF (new flops' names unescaped), ports without buffers, frozen exceptions missing; run record e1_alpha_eco.rst; staging report not taken, and the run was made on a working tree of 3ab817d, so no commit rebuilds its layout"
e2,zevio_tex_eco1,3ab817d,signoff,,,,,,,,,,,"partial sign-off after test_mode was freed and names escaped: equiv, rtl, frozen, parasitics and gatesim pass; clock slew 409 ps at eleven new flops on one leaf; staging report not taken, and the run was made on a working tree of 3ab817d, so no commit rebuilds its layout"
e4,zevio_tex_eco1,3ab817d,signoff,14.8,0,6.8,0,0,49853,,46.2,1474.8,0.0,"new flops dealt out over their clock's leaves: SIGNOFF FAIL on clock slew at TT, 173 ps on 207 pins; macros left PLACED by the stage"
e5,zevio_tex_eco1,3ab817d,signoff,13.0,0,5.9,0,0,49860,,,,,"leaf buffers of their own for the new flops, copies of the leaf's buffer: SIGNOFF FAIL on clock slew, 64.1 ps on three pins (limit 60); staging report not taken, and the run was made on a working tree of 3ab817d, so no commit rebuilds its layout"
e6,zevio_tex_eco1,3ab817d,route,,,,,,,,,,,"leaf buffers placed among their flops: detailed routing over the texel banks did not converge and the flow read -193 ps of hold; stopped; staging report not taken, and the run was made on a working tree of 3ab817d, so no commit rebuilds its layout"
e7,zevio_tex_eco1,659f1d4,signoff,8.6,0,5.4,0,0,50107,11676,46.2,1474.8,0.0,"BUFx12f leaf buffers: every check but record passed (no row yet); 2182 cells added, 953 removed, 6829 nets rerouted, no start cell moved; functional hold +10.8 ps against 1.0.1's +11.2 ps"
r13,zevio_tex,659f1d4,signoff,18.3,0,5.0,0,0,48878,11520,53.6,1474.8,0.0,"release 1.2 run, 1.0.1 rebuilt: layout byte for byte that of r12; SIGNOFF PASS in make signoff and in signoff run --release; handoff manifest in runs/r13_manifest.txt"
r13,zevio_tex_1100,659f1d4,signoff,26.3,0,11.3,0,0,49253,11487,96.6,1440.9,0.0,"release 1.2 run, 1.1 rebuilt unchanged: SIGNOFF PASS in make signoff and in signoff run --release; handoff manifest in runs/r13_manifest_1100.txt"
r13,zevio_tex_eco1,659f1d4,signoff,8.6,0,5.4,0,0,50107,11676,46.2,1474.8,0.0,"release 1.2, the alpha-test ECO: layout byte for byte that of e7; SIGNOFF PASS in make signoff (30 passed) and in signoff run --release (32 passed); 2182 cells added, 953 removed, 6829 nets rerouted, 0 moved; handoff manifest in runs/r13_manifest_eco1.txt"
t1,zevio_tex_revb,uncommitted,signoff (timing),9.6,0,11.8,0,,,,,,,"correlation trial: the released tree and repairs without the 60 um bound, hold margin 13 ps; sign-off slack, clocks and electrical only; setup is the reset's bound; skew 32.7 ps, insertion 295.3/180.7 ps at SS/FF; 4426 hold cells; flow hold up to 7.3 ps better than sign-off below long clock nets; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t2,zevio_tex_revb,uncommitted,route,7.2,0,4.2,0,0,,,,,,"own tree stage, closing rounds on sign-off's extraction: rst_n shift hold stuck at +4.2 ps (flow on sign-off's SPEF) against the reset's bound; skew 35.5 ps; 3799 hold cells; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t3,zevio_tex_revb,uncommitted,route,54.5,0,12.1,0,0,,,,,,"reset bound counted from the pin, leaf buffers at their tree net's driver: skew 37.7 ps over 33.6; 3826 hold cells; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t4,zevio_tex_revb,uncommitted,route,62.0,0,12.1,0,0,,,,,,"memory leaves by arrival, chains in the tree's order: scan-input hold cells 1134 to 228, 3112 in all; skew 43.3 ps from one gate's far registers; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t5,zevio_tex_revb,uncommitted,route,53.0,0,12.1,0,0,,,,,,"45 copies of clock gates beside far registers, two delay cells at the trunk head: skew 31.3 ps, insertion 331.2/200.7 ps, 2029 hold cells; bank clock pin slew 52 ps at TT; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t6,zevio_tex_revb,uncommitted,route,56.3,0,12.1,0,0,,,,,,"memory leaf buffers beside the pin: FF insertion 204.8 ps and skew 38.3 ps over their targets; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t7,zevio_tex_revb,6eb64c7,signoff,59.3,0,12.0,0,0,46949,11445,116.6,1472.4,0.0,"two buffers to each memory leaf: every check passed but rebuilt and record (no views or row yet); skew 27.0 ps, slew 30.9 ps, insertion 331.0/200.5 ps, 2066 hold cells, 67.9 mW; flow and sign-off hold agree within 0.2 ps"
r14,zevio_tex,ffd14a9,signoff,18.3,0,5.0,0,0,48878,11520,53.6,1474.8,0.0,"release 1.3 run, 1.0.1 rebuilt: DEF byte for byte that of r12 and r13; SIGNOFF PASS in make signoff and in signoff run --release; handoff manifest in runs/r14_manifest.txt"
r14,zevio_tex_1100,ffd14a9,signoff,26.3,0,11.3,0,0,49253,11487,96.6,1440.9,0.0,"release 1.3 run, 1.1 rebuilt unchanged; SIGNOFF PASS in make signoff and in signoff run --release; its hand-off now carries the grade's own functional SDC; manifest in runs/r14_manifest_1100.txt"
r14,zevio_tex_eco1,ffd14a9,signoff,8.6,0,5.4,0,0,50107,11676,46.2,1474.8,0.0,"release 1.3 run, 1.2 rebuilt unchanged and its frozen table matched; SIGNOFF PASS in make signoff and in signoff run --release; manifest in runs/r14_manifest_eco1.txt"
r14,zevio_tex_revb,ffd14a9,signoff,59.3,0,12.0,0,0,46949,11445,116.6,1472.4,0.0,"release 1.3, revision B: DEF byte for byte that of t7; SIGNOFF PASS in make signoff (29 passed) and in signoff run --release (31 passed); every own check passed; skew 27.0 ps, slew 34.0 ps, insertion 331.0/200.5 ps, 2066 hold cells, 67.9 mW; manifest in runs/r14_manifest_revb.txt"
t8,zevio_tex_revc,uncommitted,route,43.7,0,12.1,0,0,,,,,,"first revision C layout: grid spots snapped into the narrow macro channels (three clusters in the channel of u_bank0 and u_bank1); global routes at 141% of capacity at that channel's foot; setup 43.7 ps; grid spots moved north past the macros after it; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t9,zevio_tex_revc,2e684bf,signoff,57.2,0,12.0,0,0,48635,7551,,,,"spare flops as sinks of the tree: 1,063 clock buffers against 516, 13 levels; insertion 345.0/207.7 ps with the clock rule; every sign-off check passed but rebuilt and record (no views yet); power 68.64 mW, over the 68.1 mW target; staging report not taken; commit 2e684bf has no make rules for revision C's stages, and 12d670c, which adds them, stops in the tree stage at spare_c00_flop0/CLK, so no commit rebuilds its layout"
t10,zevio_tex_revc,uncommitted,route,60.3,0,12.1,0,0,,,,,,"t9 without the clock rule: insertion 359.9/217.8 ps, skew 28.3 ps; the rule took 14.9/10.1 ps out of the insertion; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t11,zevio_tex_revc,uncommitted,route,57.8,0,12.1,0,0,,,,,,"spare flops hung on the nearest ungated leaves after the tree (516 buffers); revision B's two HB1xp67: insertion 318.0/190.0 ps, below the window; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t12,zevio_tex_revc,uncommitted,route,57.9,0,12.1,0,0,,,,,,"HB2xp67 then HB1xp67 at the trunk's head: insertion 331.1/197.7 ps, skew 27.0 ps, slew 31.5 ps; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t13,zevio_tex_revc,b7e5df4,signoff,52.5,0,12.0,0,0,48727,7557,105.1,1466.4,0.0,"HB1xp67 then HB2xp67: insertion 332.8/199.3 ps, skew 29.9 ps, slew 33.0 ps; every check passed but record (no row yet); 67.84 mW; spare worst distance 23.8 um, 1.19%; 16,686 decaps; register hold cells 1,123 and scan-input 204 over the class targets 700 and 200"
t14,zevio_tex_revc,uncommitted,route,49.8,0,12.1,0,0,,,,,,"t13 without the clock rule: insertion 343.1/204.8 ps, skew 34.9 ps, slew 34.3 ps; the clock check failed on its rule count and insertion; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t15,zevio_tex_revc,uncommitted,cts,,,,,,,,,,,"t13 with clone_reach 80 um: 38 gate copies, 1,478 hold cells at the tree against 1,375; stopped; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t16,zevio_tex_revc,uncommitted,cts,,,,,,,,,,,"t13 with clone_reach 120 um: 25 gate copies, 1,009 clock buffers, 1,686 hold cells at the tree; stopped; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t17,zevio_tex_revc,uncommitted,cts,,,,,,,,,,,"t13 with clone_reach 40 um: 130 gate copies, 1,401 hold cells at the tree; stopped; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t18,zevio_tex_revc,uncommitted,cts,,,,,,,,,,,"t13 with clone_reach 30 um: 223 gate copies, 1,453 hold cells at the tree; stopped; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
r15,zevio_tex,e33fed2,signoff,18.3,0,5.0,0,0,48878,11520,53.6,1474.8,0.0,"release 1.4 run, 1.0.1 rebuilt: DEF byte for byte that of r14's commit; SIGNOFF PASS in make signoff and in signoff run --release; manifest in runs/r15_manifest.txt"
r15,zevio_tex_1100,e33fed2,signoff,26.3,0,11.3,0,0,49253,11487,96.6,1440.9,0.0,"release 1.4 run, 1.1 rebuilt: DEF byte for byte that of r14's commit; SIGNOFF PASS in make signoff and in signoff run --release; manifest in runs/r15_manifest_1100.txt"
r15,zevio_tex_eco1,e33fed2,signoff,8.6,0,5.4,0,0,50107,11676,46.2,1474.8,0.0,"release 1.4 run, 1.2 rebuilt: DEF byte for byte that of r14's commit and its frozen table matched; SIGNOFF PASS in make signoff and in signoff run --release; manifest in runs/r15_manifest_eco1.txt"
r15,zevio_tex_revb,e33fed2,signoff,59.3,0,12.0,0,0,46949,11445,116.6,1472.4,0.0,"release 1.4 run, 1.3 rebuilt: DEF byte for byte that of r14; SIGNOFF PASS in make signoff and in signoff run --release; manifest in runs/r15_manifest_revb.txt"
r15,zevio_tex_revc,e33fed2,signoff,52.5,0,12.0,0,0,48727,11577,105.1,1466.4,0.0,"release 1.4, revision C: DEF byte for byte that of t13; SIGNOFF PASS in make signoff (29 passed) and in signoff run --release; every own check passed but hold-cells (registers 1,123 of 700, scan inputs 204 of 200; listed in signoff/pending); skew 29.9 ps, slew 33.0 ps, insertion 332.8/199.3 ps, 2,422 hold cells, 67.84 mW; manifest in runs/r15_manifest_revc.txt"
t19,zevio_tex_revc1,uncommitted,eco,,,,,1,,,,,,"first edit list (9 spares in c03 to c05), routing session with every other net held as special wiring: a short between the B and Y pins of spare_c04_nand23 after 63 rounds, in three sessions; the spare is left out since; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t20,zevio_tex_revc1,uncommitted,eco,4.8,0,12.0,,0,48727,11577,,,,"edit nets under the clock rule in the session, no widening: no violation, but setup +4.8 ps on the fill decode (a NAND2xp5 driving 25 um at 219 ps slew) and 87 shape pairs within the clock rule's spacing; staging report not taken, and the run was made on uncommitted changes, so no commit rebuilds its layout"
t21,zevio_tex_revc1,63f9636,signoff,43.1,0,12.0,0,0,48727,11577,105.0,1466.4,0.0,"bits paired nearest first, spare buffers on hops over 10 um, clock shapes widened in the session: SIGNOFF PASS (30 passed), 0 cells changed, 30 nets rerouted, 67.84 mW, clock within 0.1 ps of revision C's, clock spacing kept; the release layout"
r16,zevio_tex,8fefd68,signoff,18.3,0,5.0,0,0,48878,11520,53.6,1474.8,0.0,"release 1.5 run, 1.0.1 rebuilt: DEF byte for byte that of r15; SIGNOFF PASS under make signoff with the release bars, levels side by side; manifest in runs/r16_manifest.txt"
r16,zevio_tex_1100,8fefd68,signoff,26.3,0,11.3,0,0,49253,11487,96.6,1440.9,0.0,"release 1.5 run, 1.1 rebuilt: DEF byte for byte that of r15; SIGNOFF PASS with the release bars; manifest in runs/r16_manifest_1100.txt"
r16,zevio_tex_eco1,8fefd68,signoff,8.6,0,5.4,0,0,50107,11676,46.2,1474.8,0.0,"release 1.5 run, 1.2 rebuilt: DEF byte for byte that of r15 and its frozen table matched; SIGNOFF PASS with the release bars; manifest in runs/r16_manifest_eco1.txt"
r16,zevio_tex_revb,8fefd68,signoff,59.3,0,12.0,0,0,46949,11445,116.6,1472.4,0.0,"release 1.5 run, 1.3 rebuilt: DEF byte for byte that of r15; SIGNOFF PASS with the release bars; manifest in runs/r16_manifest_revb.txt"
r16,zevio_tex_revc,8fefd68,signoff,52.5,0,12.0,0,0,48727,11577,105.1,1466.4,0.0,"release 1.5 run, 1.4 rebuilt: DEF byte for byte that of r15; SIGNOFF PASS with the release bars; hold-cells missed as listed; manifest in runs/r16_manifest_revc.txt"
r16,zevio_tex_revc1,8fefd68,signoff,43.1,0,12.0,0,0,48727,11577,105.0,1466.4,0.0,"release 1.5, revision C1: DEF byte for byte that of t21; SIGNOFF PASS with the release bars (32 passed); 0 cells changed, 30 nets rerouted; every own check passed but hold-cells (revision C's, listed); manifest in runs/r16_manifest_revc1.txt"
h1,zevio_tex,622b438,eco,18.3,0,6.9,,0,48881,11520,53.6,1474.8,0.0,"the timing ECO stage on the 1.0.1 layout, hold repaired to 13 ps at FF in both modes: 3 hold buffers for 7 endpoints under the margin (a packet input register and six scan enables), the rst_n input to the bypassed synchronizer left at +6.9 ps in shift; the stage of 9ed482c added none; flow figures; record h1_eco_hold.rst"
