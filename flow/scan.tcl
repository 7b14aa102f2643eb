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

        # scan_out stays 0 while scan_en is low, as in the RTL, so the chain
        # ends in an AND gate beside its last flop; its buffer at the port is
        # placed here, because port buffering passes over a net that the
        # functional mode holds constant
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
        [$gate findITerm B] connect [port_net $block scan_en]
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
