proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# the clock gate between a clock net and the clock port, or NULL
proc clock_gate_above {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return NULL }
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# the ungated leaf of the tree whose driver stands nearest to a memory clock
# pin; every leaf of the tree arrives within its skew, so the memory is clocked
# with the registers in front of it, and its wire stays short
proc memory_leaf {clock_pin} {
    lassign [$clock_pin getAvgXY] found x y
    set best NULL
    set best_distance 0
    foreach net [[$clock_pin getBlock] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
        }
        if {!$registers || [clock_gate_above $net] ne "NULL"} continue
        lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "no ungated leaf for [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]" }
    return $best
}
