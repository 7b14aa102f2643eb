set corners [list $::env(FLOW_CORNER)]
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build/6_final.spef

# the session holds this one corner, so that the model carries its delays alone
write_timing_model -library_name zevio_tex_[string tolower $::env(FLOW_CORNER)] -cell_name zevio_tex $::env(FLOW_VIEW)
