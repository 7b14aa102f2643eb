# slvt by rule: the cells on the worst path of each endpoint under the margin
# take their slvt twins, worst endpoints first, while the slvt share stays
# under the limit. hold cells keep their delay, and dont_touch cells (clock
# trunk, scan_en buffer) stay as placed. the repairs take lvt only, so the
# share can only fall after this.

# cells and SLVT cells, counted as the staging report counts them
proc slvt_count {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        incr total
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    return [list $total $slvt]
}

proc swap_to_slvt {margin limit label} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    lassign [slvt_count] total slvt
    set start_slvt $slvt
    set paths [find_timing_paths -path_delay max -slack_max $margin -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1]

    # the cells of each path in order, the worst path first
    set order {}
    array set seen {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            set slash [string last / $name]
            if {$slash < 0} continue
            set inst_name [string range $name 0 [expr {$slash - 1}]]
            if {[info exists seen($inst_name)]} continue
            set seen($inst_name) 1
            lappend order $inst_name
        }
    }

    set swapped 0
    set kept 0
    set full 0
    foreach inst_name $order {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        set cell [$master getName]
        if {![string match *_ASAP7_75t_L $cell]} continue
        if {[regexp {^hold[0-9]+$} $inst_name] || [$inst isDoNotTouch]} {
            incr kept
            continue
        }
        set twin [$db findMaster [regsub {_L$} $cell _SL]]
        if {$twin eq "NULL"} continue
        if {100.0 * ($slvt + 1) / $total > $limit} {
            set full 1
            break
        }
        $inst swapMaster $twin
        incr slvt
        incr swapped
    }
    puts [format "vt: %s: %d endpoints under %.1f ps, %d cells on their worst paths; %d took SLVT, %d hold or fixed cells kept%s; SLVT %d -> %d of %d cells (%.1f%%)" \
        $label [llength $paths] $margin [llength $order] $swapped $kept [expr {$full ? ", stopped at the limit" : ""}] \
        $start_slvt $slvt $total [expr {100.0 * $slvt / $total}]]
    return $swapped
}
