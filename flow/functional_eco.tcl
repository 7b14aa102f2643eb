set corners {SS FF}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# the stage's own settings of the place-and-route tool
if {[info exists ::env(FLOW_ECO_HOOKS)]} { source $::env(FLOW_ECO_HOOKS) }

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the start's cells, which stay where they are and keep their sizes
set start_names {}
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend start_names [$inst getName]
        dict set start_status [$inst getName] [$inst getPlacementStatus]
    }
}
set start_count [llength $start_names]

# edits
set new_cells {}
set touched_nets [dict create]
set lost_load_nets [dict create]
set neighbours [dict create]

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
    odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    if {[$::block findInst $name] ne "NULL"} { error "instance $name exists already" }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::new_cells $inst
}

proc eco_connect {name pin net_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} { return }
        $iterm disconnect
        dict set ::touched_nets [$old getName] 1
        dict set ::lost_load_nets [$old getName] 1
    }
    $iterm connect $net
    dict set ::touched_nets $net_name 1
}

# every load of a net moves to another net; the old driver is swept below
proc eco_replace {old_name net_name} {
    set old [$::block findNet $old_name]
    set net [$::block findNet $net_name]
    if {$old eq "NULL" || $net eq "NULL"} { error "no net $old_name or $net_name" }
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $net
    }
    dict set ::touched_nets $old_name 1
    dict set ::lost_load_nets $old_name 1
    dict set ::touched_nets $net_name 1
}

proc eco_port {name net_name} {
    error "the edits change the driver of port $name, which this stage does not do"
}

proc eco_beside {name partner} {
    dict set ::neighbours $name $partner
}

source $::env(FLOW_ECO_EDITS)

# A new flop on a leaf that a clock buffer drives goes on a buffer of its own
# on the same input net: the leaf keeps its load and slew, and the new flops
# see the leaf's clock within a few ps. It is a BUFx12f, larger than most of
# the tree's leaf buffers, because it stands between the trunk and flops that
# may lie apart.
set clock_buffers [dict create]
foreach inst $new_cells {
    if {![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver NULL
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set leaf_name [$leaf getName]
    if {![dict exists $clock_buffers $leaf_name]} {
        set index [expr {[dict size $clock_buffers] + 1}]
        set net [odb::dbNet_create $block eco1_clock_net$index]
        $net setSigType CLOCK
        eco_cell eco1_clock$index BUFx12f_ASAP7_75t_L
        set buffer [$block findInst eco1_clock$index]
        set trunk [[$driver findITerm A] getNet]
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm Y] connect $net
        dict set touched_nets [$trunk getName] 1
        dict set touched_nets [$net getName] 1
        dict set clock_buffers $leaf_name $net
    }
    $clock_pin disconnect
    $clock_pin connect [dict get $clock_buffers $leaf_name]
    dict set touched_nets $leaf_name 1
}
puts "eco: [dict size $clock_buffers] leaf buffers for the new flops"

# dead logic: a cell whose outputs no longer reach anything goes, and so on
# back through its inputs; flops, clock gates and macros stay
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}
set swept {}
set work [dict keys $lost_load_nets]
while {[llength $work] > 0} {
    set work [lassign $work net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [net_loads $net] > 0} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [string match ICG* [$master getName]]} continue
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal] && [net_loads $other] > 0} { set live 1 }
        if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
    }
    if {$live} continue
    lappend swept "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    foreach input $inputs {
        dict set touched_nets $input 1
        lappend work $input
    }
}
foreach net_name [dict keys $touched_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $net_name
        odb::dbNet_destroy $net
    }
}
set start_cells {}
foreach name $start_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend start_cells $inst }
}
set report [open $reports/7_eco_swept.txt w]
puts $report [join $swept \n]
close $report

# new flops start beside their partner, other new cells at the middle of
# what they connect to, placed cells first
proc connected_centre {inst placed limit} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > $limit} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
            set box [$neighbour getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} { return {} }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set placed [dict create]
foreach inst $start_cells { dict set placed $inst 1 }
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $neighbours $name]} {
        set partner [$block findInst [dict get $neighbours $name]]
        $inst setLocation {*}[$partner getLocation]
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
set pending [lmap inst $new_cells { if {[dict exists $placed $inst]} continue; set inst }]
for {set round 0} {$round < 60 && [llength $pending] > 0} {incr round} {
    set still {}
    foreach inst $pending {
        set centre [connected_centre $inst $placed [expr {$round < 50 ? 40 : 100000}]]
        if {$centre eq {}} { lappend still $inst; continue }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
    set pending $still
}
if {[llength $pending] > 0} { error "[llength $pending] new cells reach no placed cell" }

# only the new cells move: the start's cells are locked and untouchable for
# the placer and the repairs
foreach inst $start_cells {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
remove_fillers
global_route -start_incremental
detailed_placement
check_placement -verbose
foreach net_name [dict keys $touched_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco: [llength $new_cells] cells added, [llength $swept] removed, [dict size $touched_nets] nets touched"

# the copied logic comes from synthesis without the layout's sizing and
# buffering, so it is repaired on the global routes before detailed routing,
# to a setup margin of 15 ps that the detailed routes take back in part
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
run_hook eco_repair_settings
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 15 -skip_pin_swap
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1

# repair on the extracted wires in both modes, as the routing stage does
read_sdc -mode shift [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
foreach corner {SS FF} {
    set libraries [lmap library [get_libs *] {
        set name [get_name $library]
        if {[string match *_${corner}_* $name] || [string match fake* $name]} { set name } else continue
    }]
    define_scene shift_[string tolower $corner] -mode shift -liberty $libraries
}
source $platform/setRC.tcl
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set extraction_rules $platform/rcx_patterns.rules
set drc_report $reports/7_eco_drc.rpt
run_hook routed_repair

foreach inst $start_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
run_hook route_check
set report [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set final_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr final_count }
}
puts "eco: $start_count cells before, $final_count after, $violations router violations"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[hook_options extract_final]
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/6_setup_ss.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/6_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/6_hold_ff.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/6_hold_ff.rpt
report_checks -path_group staging -path_delay max -scenes ss -digits 1 > $reports/6_staging.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_limits.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -violators

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
