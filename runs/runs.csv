run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,staging_slack_ps,staging_area_um2,staging_slvt_pct,note
p1,ee12a6d,placement,-44.1,-864.4,,,,37291,10047,134.2,977,0.0,first full-size placement at 1.0 GHz with scan and clock gates; staging depth 16
p2,8483e97,placement,-32.6,-149.7,,,,40514,,121.1,1443.4,0.0,run-ahead scheduler and 24 staging entries
s1,2057ee2,signoff,29.8,0,2.7,0,0,48941,11341,,,,first whole sign-off run: gatesim scan_out; rtl status bits; unread inputs; the staging report was not taken and the routed layout cannot be rebuilt (see s1r)
s1r,2057ee2,placement,-14.1,-27.3,,,,40280,,92.2,1436.2,0.0,placement of s1's commit rebuilt from its committed flow for the staging report; the commit holds the flow only to placement
s2,cf4bc72,signoff,39.2,0,4.5,0,0,48388,11389,82.1,1456.8,0.0,SIGNOFF PASS from a clean clone; IR 2.75%; RTL freeze
s3,b45d11d,signoff,43.0,0,8.6,0,0,49961,11489,81.8,1452.0,0.0,SIGNOFF PASS from a clean clone; hold repaired to 12 ps; shader core ends reset with rst_n and the alternating conflict stream in the bench; IR 2.75%
s4,7d4a07e,signoff,32.2,0,11.3,0,0,47139,11315,76.9,1452.0,0.0,SIGNOFF FAIL on the rtl check only (time-out; passed alone with patience 2); lock passed; scan_en free in shift; scan_out gated by test_mode; chains by clock leaf; via resistance in extraction; M7 straps over the tile macros; IR 1.29%; 4119 hold cells
r1,449df07,signoff,32.2,0,11.3,0,0,47139,11315,76.9,1452.0,0.0,release 1.0: SIGNOFF PASS in make signoff and in signoff run --release (faults, rebuilt views, record); lock passed; layout of s4; handoff manifest in runs/r1_manifest.txt
