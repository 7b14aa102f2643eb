source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# the outline was derived at RTL freeze from 52% utilization of the
# synthesized cells and macros in a 4:1 strip, and is now fixed, so that a
# change of synthesis or tool version does not move it; the derivation is
# still printed beside it
set utilization 0.52
set row_height 0.27
set site_width 0.054
set derived_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_height [expr {ceil(sqrt($derived_area / 4.0) / $row_height) * $row_height}]
set derived_width [expr {ceil($derived_area / $derived_height / $site_width) * $site_width}]

# frozen outline: die 276.102 x 72.36 um, core 271.782 x 68.04 um; the
# margin is a multiple of the row height and of the M4 pitch, so that macros
# flush with the core edge have their pins on track
set die_box {0 0 276.102 72.36}
set core_box {2.16 2.16 273.942 70.2}
lassign $core_box core_lx core_ly core_ux core_uy
set margin $core_lx
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, frozen core %.3f x %.3f um at utilization %.1f%%, derived from 52%% %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $derived_width $derived_height]
initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform/openRoad/make_tracks.tcl

# M1 holds only the cells' pins
set_routing_layers -signal M2-M7 -clock M4-M7

# macros in one row on the south edge
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(u_(?:bank|color|depth)\d)\.} [$inst getName] -> unit]} {
        error "macro [$inst getName] belongs to no known unit"
    }
    set macro($unit) $inst
}
proc macro_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}
}

# pins are on the left edge, so the west half is mirrored to face east
set channel 12.0
set grid 0.432
set center [expr {($core_lx + $core_ux) / 2.0}]
set bank_width [macro_width $macro(u_bank0)]
set bank_row_width [expr {4 * $bank_width + 4 * $channel}]
set x [expr {floor(($center - $bank_row_width / 2.0) / $grid) * $grid}]
foreach unit {u_bank0 u_bank1} {
    dict set placement $unit [list $x MY]
    set x [expr {$x + $bank_width + $channel}]
}
set x [expr {ceil(($center + $channel) / $grid) * $grid}]
foreach unit {u_bank2 u_bank3} {
    dict set placement $unit [list $x R0]
    set x [expr {$x + $bank_width + $channel}]
}

set x $core_lx
foreach unit {u_color0 u_depth0} {
    dict set placement $unit [list $x MY]
    set x [expr {ceil(($x + [macro_width $macro($unit)] + $channel) / $grid) * $grid}]
}

# the tile macros' pins lie 0.144 um apart; unmirrored on the grid, an M5
# track runs through their column, and vias dropped onto the pins from it
# broke the M4 spacing, so the east pair stands 24 nm off the grid, midway
# between two tracks like the mirrored west pair
set pin_offset 0.024
set x $core_ux
foreach unit {u_color1 u_depth1} {
    set x [expr {$x - [macro_width $macro($unit)]}]
    set x [expr {floor($x / $grid) * $grid + $pin_offset}]
    dict set placement $unit [list $x R0]
    set x [expr {$x - $channel}]
}

dict for {unit spot} $placement {
    lassign $spot x orientation
    place_macro -macro_name [$macro($unit) getName] -location [list $x $core_ly] -orientation $orientation -exact
    puts [format "macro %-9s %-22s at %8.3f %8.3f %s" $unit [$macro($unit) getName] $x $core_ly $orientation]
}

# keep-outs around the macros
set halo 2.0
foreach unit [dict keys $placement] {
    set box [$macro($unit) getBBox]
    set lx [expr {[$box xMin] / double($dbu) - $halo}]
    set ly [expr {[$box yMin] / double($dbu) - $halo}]
    set ux [expr {[$box xMax] / double($dbu) + $halo}]
    set uy [expr {[$box yMax] / double($dbu) + $halo}]
    create_blockage -region [list $lx $ly $ux $uy]
}

# taps, with rows cut around the macros
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# north and south streams over the middle third, clock reset and scan on the west
set north_pins {}
set south_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -regexp -- $name {
        {^(pkt|sts)_} { lappend north_pins $name }
        {^(fill|tld|tfl)_} { lappend south_pins $name }
        default { lappend west_pins $name }
    }
}

# west pins from the top down, the chains in order and the clock lowest,
# just above the tile macro at mid-height
set west_order {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend west_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west_order scan_en test_mode rst_n gpu_clk
if {[lsort $west_order] ne [lsort $west_pins]} {
    error "west pins differ from the plan: [lsort $west_pins]"
}
set die_height [expr {$core_uy + $margin}]
set west_top [expr {$die_height - $margin}]
set west_low [expr {$core_ly + [[$macro(u_color0) getMaster] getHeight] / double($dbu) + 2 * $halo}]
set pitch [expr {($west_top - $west_low) / ([llength $west_order] - 1)}]
set y $west_top
foreach name $west_order {
    set y [expr {round($y / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.084 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# the north and south pins stand where release 1.0 put them, over the middle
# third of their edges, so that every later layout keeps its slot in the chip
source [file dirname [info script]]/pins.tcl
set third [expr {$core_width / 3.0}]
set middle [list [expr {$core_lx + $third}] [expr {$core_lx + 2 * $third}]]
foreach {edge names} [list north $north_pins south $south_pins] {
    foreach name $names {
        set bterm [$block findBTerm $name]
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} { error "pin $name is not placed by pins.tcl" }
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set at_edge [expr {$edge eq "north" ? [$box yMax] == [[$block getDieArea] yMax] : [$box yMin] == 0}]
        if {!$at_edge || $x < [lindex $middle 0] || $x > [lindex $middle 1]} {
            error "pin $name lies outside the middle third of the $edge edge"
        }
    }
}

# placement regions along the data flow: the staging file north of the banks
# and the post units over their tile macros, with the filters free to settle
# between them; the channels stay free for the macros' own registers, and the
# rest of the north side for the aligner, the lanes and the packet input
set bank_top [expr {$core_ly + [[$macro(u_bank0) getMaster] getHeight] / double($dbu) + $halo}]
set tile_top [expr {$core_ly + [[$macro(u_color0) getMaster] getHeight] / double($dbu) + $halo}]
set staging_west [expr {[[$macro(u_bank0) getBBox] xMax] / double($dbu)}]
set staging_east [expr {[[$macro(u_bank3) getBBox] xMin] / double($dbu)}]
set post_west [expr {$core_lx + 0.2 * $core_width}]
set post_east [expr {$core_ux - 0.2 * $core_width}]
set regions [list \
    staging {^u_staging\.}           [list $staging_west $bank_top $staging_east $core_uy] \
    post0   {^u_post0\.}             [list $core_lx $tile_top $post_west $core_uy] \
    post1   {^u_post1\.}             [list $post_east $tile_top $core_ux $core_uy]]
foreach {name pattern box} $regions {
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {expr {round($value * $dbu)}}] lx ly ux uy
    odb::dbBox_create $region $lx $ly $ux $uy
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "region %-8s %6d cells in %.1f %.1f %.1f %.1f" $name $members {*}$box]
}

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def

source [file dirname [info script]]/scan.tcl
replace_scan_flops

write_db $build/2_2_scan.odb
write_def $build/2_2_scan.def
