set corners {SS FF}
source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_PARASITICS)

# worst setup slack at SS into each group of endpoints, by register name
set groups {
    tile_write_request {u_color*.write_q* u_depth*.write_q*}
    tile_write_data {u_color*.write_data_q* u_depth*.write_data_q*}
    tile_write_address {u_color*.write_address_q* u_depth*.write_address_q* u_color*.write_groups_q* u_depth*.write_groups_q*}
    post_units {u_post0.* u_post1.*}
    packet_input {u_pkt_in.*}
    status {u_status.*}
}
foreach {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
                lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 0"]
            }
        }
    }
    if {[llength $pins] == 0} {
        puts "setup_groups: group $group matches no register"
        exit 1
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -scenes ss -group_path_count 1] 0]
    puts [format "setup_groups %-20s %7.1f ps  %s" $group [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
