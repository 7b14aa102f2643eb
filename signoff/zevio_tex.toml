include = "signoff/zevio_tex.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[allow]]
what = "unread_input"
names = ["pkt_data[96]", "pkt_data[97]", "pkt_data[98]", "pkt_data[99]", "pkt_data[100]", "pkt_data[101]", "pkt_data[102]", "pkt_data[103]", "pkt_data[104]", "pkt_data[105]", "pkt_data[106]", "pkt_data[107]", "pkt_data[108]", "pkt_data[109]", "pkt_data[110]", "pkt_data[111]", "pkt_data[112]", "pkt_data[113]"]
reason = "no packet format uses bits 113:96 of a packet, and the interface specification has them ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
stages = 2
reason = "the reset pin is asynchronous and is sampled by a two-flop synchronizer, which a third register follows"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizer is bypassed and the tester drives reset directly"

[[fault]]
name = "staging_latch"
patch = "signoff/faults/staging_latch.patch"
build = "make synth"
command = "make staging-netlist"
says = "latch cells under u_staging"
release = true
needs = ["build/flow/6_final.v", "build/flow/1_synth.v"]
