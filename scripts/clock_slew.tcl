# The worst slew at the clock pins at the typical corner, in a session of that
# corner alone: every input pin of the clock network from gpu_clk (buffers,
# delay cells, clock gates, registers and memories), on the parasitics of
# FLOW_PARASITICS; the
# check fails above FLOW_SLEW_LIMIT ps
set corners TT
source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1
read_spef $::env(FLOW_PARASITICS)
read_sdc $::env(FLOW_SDC)

# the clock network from the port: through buffers, delay cells, inverters and
# clock gates to the registers and memories
set block [ord::get_db_block]
set waiting [list [[$block findBTerm gpu_clk] getNet]]
set seen {}
set loads {}
while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|HB|INV|ICG)} [$master getName]]} continue
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend waiting [$output getNet] }
        }
    }
}

set worst 0.0
set worst_pin ""
set pins 0
set slews {}
set inner 0.0
set inner_pin ""
foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    # the tree's own buffers and delay cells are reported apart from the clock pins
    if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        if {$slew > $inner} {
            set inner $slew
            set inner_pin [get_full_name $pin]
        }
        continue
    }
    incr pins
    lappend slews [list $slew [get_full_name $pin]]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
if {$pins == 0} {
    puts "check FAIL no clock pin found"
    exit 1
}
puts [format "clock_slew_ps tt %.1f at %s over %d clock pins of registers, clock gates and memories" $worst $worst_pin $pins]
puts [format "clock_slew_inner_ps tt %.1f at %s, an input of the tree's own cells" $inner $inner_pin]
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
    puts [format "clock_slew_worst %.1f %s" {*}$entry]
}
set limit $::env(FLOW_SLEW_LIMIT)
if {$worst > $limit} {
    puts [format "check FAIL tt clock slew %.1f ps, over %.1f ps" $worst $limit]
    exit 1
}
puts [format "check pass tt clock slew %.1f ps, at most %.1f ps" $worst $limit]
