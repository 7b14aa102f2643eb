# the clock nets above the leaves: from gpu_clk through buffers, delay cells
# and clock gates, every net whose loads are all such cells
proc clock_nets_above_leaves {} {
    set block [ord::get_db_block]
    set above {}
    set seen {}
    set stack [list [[$block findBTerm gpu_clk] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf 0
        set below {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set passes [expr {[regexp {^(BUF|HB)} [$master getName]] ||
                ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")}]
            if {!$passes} {
                set leaf 1
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend below [$output getNet] }
            }
        }
        if {!$leaf} { lappend above $net }
        lappend stack {*}$below
    }
    return $above
}

proc assign_clock_rule {name} {
    if {$name eq ""} {
        puts "clock rule: none"
        return
    }
    create_ndr -name $name -spacing *2 -width *1
    set nets [clock_nets_above_leaves]
    foreach net $nets { assign_ndr -ndr $name -net [$net getName] }
    puts "clock rule: $name on [llength $nets] clock nets above the leaves"
}
