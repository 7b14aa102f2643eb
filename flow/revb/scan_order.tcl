# Revision B's restitch of the scan chains after the tree: as in
# restitch_scan_chains (flow/scan.tcl), each chain keeps its flops and the
# flops of one leaf of the tree follow each other, but the leaves follow each
# other in the order of a walk of the tree from the clock pin, so that each
# shift path from one leaf to the next sees only the branches below a near
# common point, and needs fewer hold cells.

# the leaf nets of the tree in the order of a depth-first walk from gpu_clk,
# through buffers, delay cells and clock gates
proc clock_tree_order {} {
    set block [ord::get_db_block]
    set order {}
    set stack [list [[$block findBTerm gpu_clk] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $order [$net getName]]} continue
        dict set order [$net getName] [dict size $order]
        set below {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|HB|ICG)} [$master getName]]} continue
            if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend below [$output getNet] }
            }
        }
        # the walk takes the branches in the order of their names, from the stack's end
        foreach next [lsort -decreasing -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $below] {
            lappend stack $next
        }
    }
    return $order
}

proc restitch_scan_chains_by_tree {} {
    set block [ord::get_db_block]
    set rank [clock_tree_order]
    set moved_total 0
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set flops [chain_flops $block $index]
        set gate [$block findInst "scan_out_gate_$index"]
        set last_net [[[lindex $flops end] findITerm QN] getNet]
        if {[[$gate findITerm A] getNet] ne $last_net} {
            error "chain $index does not end at scan_out_gate_$index"
        }

        set leaves {}
        foreach inst $flops { dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst }
        set ranked {}
        dict for {leaf insts} $leaves {
            if {![dict exists $rank $leaf]} { error "the clock net $leaf is not below gpu_clk" }
            lappend ranked [list [dict get $rank $leaf] $insts]
        }
        set order {}
        foreach entry [lsort -integer -index 0 $ranked] { lappend order {*}[lindex $entry 1] }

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
        puts "scan: chain $index restitched over [dict size $leaves] clock leaves in the tree's order, [llength $order] flops, $moved moved"
    }
}
