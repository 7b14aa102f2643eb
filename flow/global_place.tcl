source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
read_sdc $::env(FLOW_SDC)

# the first placement keeps each unit in its region and finds the pins' order
# along their edges; the timed placement then starts from it with the regions
# lifted, so that they guide the units without fencing them
set density 0.60
global_placement -skip_io -density $density
place_pins -hor_layers M4 -ver_layers M5

foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# its repairs also build the buffer tree of scan_en
global_placement -skip_initial_place -timing_driven -density $density

stitch_scan_chains

global_connect
write_db $build/3_1_global.odb
write_def $build/3_1_global.def
write_verilog $build/3_1_global.v
