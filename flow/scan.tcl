set scan_chains 8

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# every plain flop becomes its scan twin of the same drive and flavour, but the
# first stage of the reset synchronizer, whose only input must stay rst_n
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net $block scan_en]

    set first_stages {}
    foreach iterm [[port_net $block rst_n] getITerms] {
        set inst [$iterm getInst]
        if {[string match DFF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend first_stages [$inst getName]
        }
    }
    if {[llength $first_stages] != 1} {
        error "rst_n reaches [llength $first_stages] flop inputs, expected the synchronizer alone"
    }

    set replaced 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
        if {$name in $first_stages} continue
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $scan_enable
        if {$group ne "NULL"} { $group addInst $scan }
        incr replaced
    }
    puts "scan: $replaced flops replaced, [join $first_stages] left plain"
}

# the tie that held a scan output low, and the buffers between, once nothing
# reads them any more
proc remove_unloaded {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
            set driver [$iterm getInst]
        }
        if {$driver eq "NULL" || ![regexp {^(TIELO|TIEHI|BUF)} [[$driver getMaster] getName]]} { return }
        set input [$driver findITerm A]
        set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input_net eq "NULL"} { return }
        set net $input_net
    }
}

# chains in bands of equal count from north to south; each runs east along the
# upper half of its band and back west along the lower half, so that both ends
# lie at the west edge
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[center $inst]]
        }
    }
    set count [llength $flops]
    set flops [lsort -integer -decreasing -index 2 $flops]

    set scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
    set scan_out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set first 0
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set last [expr {($index + 1) * $count / $::scan_chains}]
        set band [lrange $flops $first [expr {$last - 1}]]
        set first $last
        set half [expr {[llength $band] / 2}]
        set order [concat \
            [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

        set previous [port_net $block "scan_in\[$index\]"]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # scan_out stays 0 while test_mode is low, so the chain ends in an
        # AND gate beside its last flop. Gated by scan_en, the gate made a path
        # from pin to pin that the shift mode's half-period budgets at both
        # ends leave no time for. Its buffer at the port is placed here,
        # because port buffering passes over a net that the functional mode
        # holds constant.
        set out [$block findBTerm "scan_out\[$index\]"]
        set tie [$out getNet]
        $out disconnect
        set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$index"]
        set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$index"]
        foreach cell [list $gate $buffer] {
            $cell setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
            $cell setPlacementStatus PLACED
        }
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect [port_net $block test_mode]
        set gated [odb::dbNet_create $block "scan_out_gated_$index"]
        [$gate findITerm Y] connect $gated
        [$buffer findITerm A] connect $gated
        set port [odb::dbNet_create $block "scan_out_port_$index"]
        [$buffer findITerm Y] connect $port
        $out connect $port
        if {$tie ne "NULL"} { remove_unloaded $tie }
        puts "scan: chain $index has [llength $order] flops"
    }
}

# the flops of one chain in order from its scan_in port, through the buffers
# that repairs put on the way
proc chain_flops {block index} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        set next {}
        set nets [list $net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend next $inst
                } elseif {[regexp {^BUF} $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

# Once the tree stands, each chain is restitched so that flops on one leaf
# of the tree follow each other. Shift paths between leaves see the skew and
# the derate of the branches below their common point, and before this step
# they took most of the hold buffers. The chains keep their flops, and the
# leaves follow each other in the order that the chain first reached them.
proc restitch_scan_chains {} {
    set block [ord::get_db_block]
    set moved_total 0
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set flops [chain_flops $block $index]
        set gate [$block findInst "scan_out_gate_$index"]
        set last_net [[[lindex $flops end] findITerm QN] getNet]
        if {[[$gate findITerm A] getNet] ne $last_net} {
            error "chain $index does not end at scan_out_gate_$index"
        }

        set leaves {}
        foreach inst $flops { dict lappend leaves [[$inst findITerm CLK] getNet] $inst }
        set order [concat {*}[dict values $leaves]]

        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        set moved 0
        foreach inst $order old $flops {
            if {$inst ne $old} { incr moved }
            set scan_input [$inst findITerm SI]
            set old_net [$scan_input getNet]
            $scan_input disconnect
            if {$old_net ne "NULL"} { remove_unloaded $old_net }
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        [$gate findITerm A] disconnect
        [$gate findITerm A] connect $previous
        incr moved_total $moved
        puts "scan: chain $index restitched over [dict size $leaves] clock leaves, [llength $order] flops, $moved moved"
    }
}
