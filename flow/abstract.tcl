source [file dirname [info script]]/setup.tcl

# every layer that the block uses is blocked over the die, but for its pins
write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEW)
