# The flow's side of the timing correlation with sign-off: one mode at one
# corner in a session of its own, as sign-off times them. It writes a table
# (FLOW_TABLE) of the worst slack at every timed endpoint, setup at SS and
# hold at FF, and the clock arrival at every sink below a clock net whose
# routed wire is longer than FLOW_CLOCK_LENGTH um. FLOW_PARASITICS names the
# SPEF: the flow's own, or sign-off's of the same layout, which leaves only the
# extraction different between two tables.
set corners $::env(FLOW_CORNER)
source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1
# the parasitics first, as sign-off reads them: the port budgets count from
# the register nearest the mean clock arrival, which the SDC picks as it is read
read_spef $::env(FLOW_PARASITICS)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $::env(FLOW_TABLE) w]
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

# every endpoint once, at its worst path
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set ends 0
foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $table [join [list end $mode $corner $check $endpoint [format %.3f [get_property $path slack]]] \t]
    incr ends
}

# sinks below long clock nets: every load (buffer, clock gate, register or
# memory clock pin) of a net of the clock tree whose wire is longer than the bound
set bound [expr {$::env(FLOW_CLOCK_LENGTH) * $dbu}]
set sinks 0
set long_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length [$wire getLength]
    if {$length <= $bound} continue
    incr long_nets
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts $table [join [list sink $mode $corner [get_full_name $pin] [$net getName] \
            [format %.1f [expr {$length / double($dbu)}]] [format %.3f $late] [format %.3f $early]] \t]
        incr sinks
    }
}
close $table
puts "timing_correlation: $mode $corner $ends endpoints, $long_nets clock nets over $::env(FLOW_CLOCK_LENGTH) um with $sinks sinks"
