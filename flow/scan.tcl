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

        set out [$block findBTerm "scan_out\[$index\]"]
        set tie [$out getNet]
        $out disconnect
        $out connect $previous
        if {$tie ne "NULL"} {
            foreach iterm [$tie getITerms] {
                set driver [$iterm getInst]
                if {[string match TIELO* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tie getITerms]] == 0 && [llength [$tie getBTerms]] == 0} { odb::dbNet_destroy $tie }
        }
        puts "scan: chain $index has [llength $order] flops"
    }
}
