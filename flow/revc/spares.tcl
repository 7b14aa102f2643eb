# Spare clusters, placed and fixed before global placement. Spare inputs are
# tied low through the cluster's own tie cells and outputs stay open; a spare
# flop sits on gpu_clk and scan_en, so the tree builder and the chain
# stitching take it like any other flop.
source [file dirname [info script]]/../setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_master {cell} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "no cell ${cell}_ASAP7_75t_L" }
    return $master
}

# rows by their y, each a list of segments {x_min x_max site_width orient}
set rows [dict create]
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set row_height [$site getHeight]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set site_width [lindex [dict get $rows [lindex $row_ys 0]] 0 2]

# what stands in the rows already: the taps, and each cluster as it is placed
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_free {y x_min x_max} {
    if {![dict exists $::rows $y]} { return "" }
    set inside ""
    foreach segment [dict get $::rows $y] {
        lassign $segment lo hi width orient
        if {$x_min >= $lo && $x_max <= $hi} { set inside $orient }
    }
    if {$inside eq ""} { return "" }
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            lassign $span lo hi
            if {$x_min < $hi && $x_max > $lo} { return "" }
        }
    }
    return $inside
}

# the cells of one cluster as {name cell}, gate sets first, then flop sets
proc cluster_cells {index sets} {
    set cells {}
    set prefix [format spare_c%02d $index]
    set tie 0
    for {set set 0} {$set < [dict get $sets gates]} {incr set} {
        lappend cells [list ${prefix}_tie$tie TIELOx1 tie]
        foreach {kind cell} $::spare_gate_set { lappend cells [list ${prefix}_${kind}$set $cell $tie] }
        incr tie
    }
    for {set set 0} {$set < [dict get $sets flops]} {incr set} {
        lappend cells [list ${prefix}_tie$tie TIELOx1 tie]
        foreach {kind cell} $::spare_flop_set { lappend cells [list ${prefix}_${kind}$set $cell $tie] }
        incr tie
    }
    return $cells
}

# the two rows' widths of a cluster whose cells are split in order, in dbu
proc split_widths {cells} {
    set widths [lmap entry $cells { [spare_master [lindex $entry 1]] getWidth }]
    set total [tcl::mathop::+ {*}$widths]
    set first 0
    set count 0
    foreach width $widths {
        if {$first + $width > $total / 2.0 && $count > 0} break
        incr first $width
        incr count
    }
    return [list $count $first [expr {$total - $first}]]
}

# the free spot for a cluster nearest (x, y), both in dbu: a site in a row
# and the row above it where both parts of the cluster fit
proc find_spot {x y cells} {
    lassign [split_widths $cells] count lower upper
    set width [expr {max($lower, $upper)}]
    set best {}
    set reach [expr {30 * $::dbu}]
    foreach row_y $::row_ys {
        set dy [expr {abs($row_y + $::row_height - $y)}]
        if {$dy > $reach || ([llength $best] && $dy > [lindex $best 0])} continue
        set above [expr {$row_y + $::row_height}]
        set start [expr {$x - $width / 2}]
        for {set step 0} {$step < 2 * $reach / $::site_width} {incr step} {
            set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $::site_width}]
            set left [expr {$start + $offset}]
            set left [expr {$left - ($left % $::site_width)}]
            set cost [expr {hypot($left + $width / 2 - $x, $dy)}]
            if {[llength $best] && $cost >= [lindex $best 0]} continue
            set lower_orient [row_free $row_y $left [expr {$left + $lower}]]
            if {$lower_orient eq ""} continue
            set upper_orient [row_free $above $left [expr {$left + $upper}]]
            if {$upper_orient eq ""} continue
            set best [list $cost $left $row_y $lower_orient $upper_orient]
        }
    }
    if {![llength $best]} { error "no free rows for a spare cluster near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]" }
    return [list {*}[lrange $best 1 end] $count]
}

# the macros' keep-outs, and the narrow channels between neighbouring macros
set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax] [$inst getName]
}]]
set halo [expr {int($spare_macro_halo * $dbu)}]
set keep_outs {}
foreach macro $macros {
    lassign $macro lo hi top
    lappend keep_outs [list [expr {$lo - $halo}] [expr {$hi + $halo}] [expr {$top + $halo}]]
}
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    if {[lindex $east 0] - [lindex $west 1] >= $spare_narrow_channel * $dbu} continue
    lappend keep_outs [list [lindex $west 1] [lindex $east 0] [expr {min([lindex $west 2], [lindex $east 2]) + $halo}]]
}

# a grid spot in a keep-out moves north past it, so that no grid cluster
# stands in a macro's pin channel; spots that meet take both spots' cells
set spots [dict create]
lassign $spare_grid columns grid_rows
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows)}]
        foreach box $keep_outs {
            lassign $box lo hi top
            if {$x >= $lo && $x <= $hi && $y <= $top} { set y [expr {$top + $row_height}] }
        }
        dict lappend spots [list grid $x $y] $spare_grid_sets
    }
}

# the south end of each macro pin channel, a gap between neighbouring macros
# narrower than spare_channel_width
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 1]}]
    if {$gap >= $spare_channel_width * $dbu} continue
    set x [expr {([lindex $east 0] + [lindex $west 1]) / 2}]
    dict lappend spots [list channel $x [$core yMin] "between [lindex $west 3] and [lindex $east 3]"] $spare_channel_sets
}

set clock_net [[$block findBTerm gpu_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} { error "gpu_clk or scan_en has no net" }

set index 0
set area 0
set flops 0
dict for {spot set_list} $spots {
    lassign $spot kind x y
    set sets {gates 0 flops 0}
    foreach taken_sets $set_list {
        dict for {key count} $taken_sets { dict incr sets $key $count }
    }
    set cells [cluster_cells $index $sets]
    lassign [find_spot $x $y $cells] left row_y lower_orient upper_orient count
    set prefix [format spare_c%02d $index]
    set tie_nets {}
    set position 0
    foreach entry $cells {
        lassign $entry name cell tie
        set master [spare_master $cell]
        set inst [odb::dbInst_create $block $master $name]
        if {$position < $count} {
            set at_y $row_y
            set orient $lower_orient
        } else {
            set at_y [expr {$row_y + $row_height}]
            set orient $upper_orient
        }
        if {$position == 0 || $position == $count} { set cursor $left }
        $inst setOrient $orient
        $inst setLocation $cursor $at_y
        $inst setPlacementStatus FIRM
        dict lappend taken $at_y [list $cursor [expr {$cursor + [$master getWidth]}]]
        set cursor [expr {$cursor + [$master getWidth]}]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        incr position

        if {$tie eq "tie"} {
            set net [odb::dbNet_create $block ${name}_lo]
            [$inst findITerm L] connect $net
            dict set tie_nets [regsub {.*_tie} $name ""] $net
            $inst setDoNotTouch 1
            continue
        }
        set low [dict get $tie_nets $tie]
        if {[string match SDFH* $cell]} {
            [$inst findITerm D] connect $low
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_qn]
            incr flops
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $inst setDoNotTouch 1
    }
    dict for {tie net} $tie_nets { $net setDoNotTouch 1 }
    set where [format "%.1f %.1f" [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}]]
    puts "spares: $prefix [join [concat $kind [lrange $spot 3 end]]] at $where, [llength $cells] cells"
    incr index
}
global_connect
puts [format "spares: %d clusters, %d spare flops, %.1f um2" $index $flops [expr {$area / double($dbu * $dbu)}]]

write_db $build/2_4_spares.odb
write_def $build/2_4_spares.def
