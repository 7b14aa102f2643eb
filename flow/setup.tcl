set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
set nldm $platform/lib/NLDM

# Options and steps that only the place-and-route tool in use offers stand in a
# hook file kept with that tool's settings, so that these scripts keep to
# OpenROAD's commands. FLOW_TOOL_HOOKS names the file. It sets
# hook_options(STEP) to the options that a step's command takes in addition,
# and hook_step(STEP) to the script that a step of the tool's own runs. A step
# of the tool's own without a script stops the stage.
array set hook_options {}
array set hook_step {}
if {[info exists ::env(FLOW_TOOL_HOOKS)]} { source $::env(FLOW_TOOL_HOOKS) }

proc hook_options {step} {
    if {[info exists ::hook_options($step)]} { return $::hook_options($step) }
    return {}
}

proc run_hook {step} {
    if {![info exists ::hook_step($step)]} {
        error "the step $step needs a script in the tool's hook file (FLOW_TOOL_HOOKS)"
    }
    uplevel #0 $::hook_step($step)
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# the slow corner up to placement; from the clock tree on, a stage sets
# corners to {SS FF} first, for setup at SS and hold at FF
if {![info exists corners]} { set corners SS }
if {[llength $corners] > 1} { define_corners {*}[string tolower $corners] }
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
    foreach flavour {LVT SLVT} {
        read_liberty {*}$scene $nldm/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        read_liberty {*}$scene $nldm/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$scene $nldm/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$scene $nldm/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$scene $nldm/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    }

    # the memories have typical views only, the same at every corner
    read_liberty {*}$scene $nldm/fakeram_256x64.lib
    read_liberty {*}$scene $nldm/fakeregfile_128x64.lib
}

# design
set design $::env(FLOW_INPUT)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_verilog $design
    link_design zevio_tex
}

# wires
source $platform/setRC.tcl

# The technology LEF gives the cuts no resistance, so extraction took the vias
# as shorts and read hold 3 to 4 ps better than sign-off on clock leaves. The
# cuts take the kit's values in ohms, those that the estimates above use, with
# V9 as V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# hold is repaired to this margin in ps at FF, at the tree, the global routes
# and the extracted wires; a top reads hold inside a block a few ps worse than
# the block alone, and the block keeps about 12 ps for it in sign-off, which
# reads up to 1.5 ps under the flow
set hold_margin 13

# cells the repairs may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFASRHQN* DHL* DLL* DFFHQx4*}

# repairs for slew and load take lvt, and slvt stays where synthesis put it
set_dont_use *_ASAP7_75t_SL

# settings that a level may change, at the values of zevio_tex: the clock
# tree's flavour, and slvt by the rule of flow/vt.tcl below a setup slack in ps
set clock_flavour L
set slvt_margin {}
set slvt_limit 31.0

# sign-off's extraction gave the far end of clock wires of 100 um and more up
# to 9 ps more delay than the flow's, and hold at FF up to 8 ps less, so the
# tree's wires are bounded to 60 um
set clock_tree_options {-distance_between_buffers 60}
if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} { source $::env(FLOW_LEVEL_SETTINGS) }
source [file dirname [info script]]/vt.tcl
