# Revision C1's edits on revision C's routed database: spare gates joined,
# the decode's loads moved, and the wires of every net whose pins change
# taken off, so that the routing session of its own routes them again. No
# cell is added, removed, moved or resized.
source [file dirname [info script]]/../setup.tcl
set block [ord::get_db_block]

# every cell as it stands
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set touched [dict create]

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
    odb::dbNet_create $::block $name
    dict set ::touched $name 1
}

proc eco_connect {name pin net_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    # spares and their ties are dont_touch against the repairs, and stay so
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} { $inst setDoNotTouch $keep; return }
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
        dict set ::touched [$old getName] 1
    }
    set net_keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_keep
    $inst setDoNotTouch $keep
    dict set ::touched $net_name 1
}

# a spare pin joins the net on a pin that both netlists name
proc eco_join {name pin driver driver_pin} {
    set inst [$::block findInst $driver]
    if {$inst eq "NULL"} { error "no instance $driver" }
    set net [[$inst findITerm $driver_pin] getNet]
    if {$net eq "NULL"} { error "$driver/$driver_pin is on no net" }
    eco_connect $name $pin [$net getName]
}

proc eco_touched {count} {
    if {[dict size $::touched] != $count} {
        error "the edits touch [dict size $::touched] nets, the edit list $count"
    }
}

source $::env(FLOW_ECO_EDITS)

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# the same cells in the same places
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} { error "cell $name is new" }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne [dict get $cells $name]} { error "cell $name changed: [dict get $cells $name] -> $now" }
}
if {[llength [$block getInsts]] != [dict size $cells]} { error "cells were removed" }

set list [open $build/eco_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
puts "eco: [dict size $touched] nets unrouted for the routing session, [dict size $cells] cells unchanged"
write_db $build/7_1_edit.odb
write_def $build/7_1_edit.def
