# the 1.1 GHz grade zevio_tex_1100: settings that differ from flow/setup.tcl

# SLVT on the paths that still miss after the repairs of the tree and of the
# global routes: the rule of flow/vt.tcl with a margin of 10 ps, within 31% of
# the cells, under the specification's 32%
set slvt_margin 10.0
set slvt_limit 31.0

# the clock tree in SLVT buffers, for less insertion and so less lost to the
# on-chip variation of its unshared branches
set clock_flavour SL
