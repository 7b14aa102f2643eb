# revision C without the clock rule, for the routed trial that measures the
# rule's effect on insertion and slew: make REVC=1 BUILD=build/flow_revc_no_rule LEVEL_SETTINGS=flow/revc/no_rule.tcl
source [file dirname [info script]]/settings.tcl
set clock_rule {}
