set corners SS
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_spef $build/6_final.spef

# the port budgets are written against the register clock pin that the
# layout's mean arrival picked, so that the file stands without the procedures
# that the source file reads
read_sdc $::env(FLOW_SDC)
write_sdc -digits 4 $::env(FLOW_VIEW)
