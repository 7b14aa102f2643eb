# Decaps in the free sites before detailed routing, locked, since the filler
# removal of every closing round deletes each spacer cell that is not. A bin's
# decaps may take at most its share (decap_share, a list of columns by rows
# over the core, from the south row up) of the bin's free area; within a bin, gaps beside clock
# buffers, delay cells and clock gates come first, then gaps beside the
# staging file and the filters, then the rest from the narrowest up, so that
# wide gaps stay for the closing rounds' repair cells.
proc place_decaps {share columns rows} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set decaps [lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} { [ord::get_db] findMaster ${cell}_ASAP7_75t_L }]
    set smallest [[lindex $decaps end] getWidth]

    set spans {}
    set clock_spans {}
    set busy_spans {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER} || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set clock_cell [expr {[string match ICG* $master] || [string match clock_* $name] || [string match clkbuf* $name]}]
        if {$clock_cell} { dict lappend clock_spans [$box yMin] [list [$box xMin] [$box xMax]] }
        if {[regexp {^u_(staging|filter)} $name]} { dict lappend busy_spans [$box yMin] [list [$box xMin] [$box xMax]] }
    }

    # the free gaps of every row, with the class of their neighbours
    set gaps {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set taken [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
        set x [$box xMin]
        foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
            lassign $span lo hi
            if {$lo > $x && $lo <= [$box xMax]} {
                set width [expr {$lo - $x}]
                if {$width >= $smallest} {
                    set kind 2
                    foreach {table rank} [list $clock_spans 0 $busy_spans 1] {
                        if {$kind <= $rank} break
                        if {![dict exists $table $y]} continue
                        foreach cell [dict get $table $y] {
                            if {[lindex $cell 0] == $lo || [lindex $cell 1] == $x} { set kind $rank; break }
                        }
                    }
                    set column [expr {min($columns - 1, max(0, int(($x + $width / 2 - [$core xMin]) * $columns / [$core dx])))}]
                    set bin_row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) * $rows / [$core dy])))}]
                    lappend gaps [list $kind $width $x $y [$row getOrient] [expr {$bin_row * $columns + $column}]]
                }
            }
            set x [expr {max($x, $hi)}]
        }
    }

    # each bin's budget from its free area
    set free [lrepeat [expr {$columns * $rows}] 0]
    foreach gap $gaps { lset free [lindex $gap 5] [expr {[lindex $free [lindex $gap 5]] + [lindex $gap 1]}] }
    set budget {}
    foreach area $free fraction [concat {*}$share] {
        lappend budget [expr {$area * $fraction}]
    }

    set count 0
    set area 0
    set index 0
    set by_kind {0 0 1 0 2 0}
    foreach gap [lsort -integer -index 0 [lsort -integer -index 1 $gaps]] {
        lassign $gap kind width x y orient bin
        if {[lindex $budget $bin] < $width} continue
        lset budget $bin [expr {[lindex $budget $bin] - $width}]
        dict incr by_kind $kind
        set left $width
        foreach master $decaps {
            while {$left >= [$master getWidth]} {
                set inst [odb::dbInst_create $block $master [format decap_%d $index]]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus LOCKED
                set x [expr {$x + [$master getWidth]}]
                set left [expr {$left - [$master getWidth]}]
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                incr count
                incr index
            }
        }
    }
    global_connect
    puts [format "decaps: %d cells, %.1f um2, locked; gaps filled beside the clock %d, beside the staging file and filters %d, others %d" \
        $count [expr {$area / double($dbu * $dbu)}] {*}[dict values $by_kind]]
}
