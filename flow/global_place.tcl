source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
read_sdc $::env(FLOW_SDC)

# the first placement keeps each unit in its region, by the pins that the
# floorplan fixed; the timed placement then starts from it with the regions
# lifted, so that they guide the units without fencing them
set density 0.60
global_placement -skip_io -density $density

foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# its repairs also build the buffer tree of scan_en
global_placement -skip_initial_place -timing_driven -density $density

stitch_scan_chains

# scan_en switches in the shift mode, so it takes a buffer at its pin like the
# other inputs; port buffering passes over it, because the functional mode
# holds it constant
set scan_enable_pin [[lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0] getBBox]
set scan_enable_y [expr {([$scan_enable_pin yMin] + [$scan_enable_pin yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set scan_enable_buffer [insert_buffer -net scan_en -buffer_cell BUFx4f_ASAP7_75t_L -location [list 3.0 $scan_enable_y] \
    -buffer_name scan_en_buffer -net_name scan_en_buffered]
set_dont_touch $scan_enable_buffer

global_connect
write_db $build/3_1_global.odb
write_def $build/3_1_global.def
write_verilog $build/3_1_global.v
