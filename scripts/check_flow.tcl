source [file dirname [info script]]/../flow/setup.tcl

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "check FAIL $text"
}

# every query of the constraints must find something
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {[llength $found] == 0} { fail "$::env(FLOW_SDC): COMMAND $args matches nothing" }
        return $found
    }]
}
read_sdc $::env(FLOW_SDC)
foreach command $queries {
    rename $command {}
    rename checked_$command $command
}

# every endpoint constrained, no input or output without its delay
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    fail "check_setup in $::env(FLOW_SDC):\n$setup_report"
}

# macros inside the core, on the manufacturing grid, fixed and apart
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
if {[llength $macros] != 8} { fail "[llength $macros] macros, expected 8" }
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# every supply pin on its net, and each net whole from its block pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
# cells are not on their rows before detailed placement, so only the grid and
# the fixed cells are traced
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
        fail "$net has parts that its block pins don't reach"
    }
}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set reached 0
        foreach swire [[$iterm getNet] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                set box [$inst getBBox]
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    incr reached
                }
            }
        }
        if {!$reached} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid" }
    }
}

if {[llength $failures]} {
    puts "check flow: [llength $failures] failures"
    exit 1
}
puts "check flow: $::env(FLOW_SDC) passed"
