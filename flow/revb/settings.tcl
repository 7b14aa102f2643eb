# revision B (zevio_tex_revb): the settings that differ from flow/setup.tcl,
# which keeps those of the released layouts; the plan's section on revision B
# derives each value

# the clock tree's wires are not bounded: the bound of release 1.0.1 stood in
# for the flow's extraction reading long clock wires faster than sign-off's,
# which revision B settles by closing on sign-off's extraction (flow/revb/close.tcl)
set clock_tree_options {}

# hold to 12 ps over the uncertainty at FF in both modes, as release 1.0
# promised the chip; the 13th ps of 1.0.1 paid for the miscorrelation
set hold_margin 12

# setup at SS to this margin in the repairs after the tree and on the global
# routes, for at least release 1.0.1's +38.0 ps on register paths at sign-off
set setup_margin 30

# cells at the head of the shared trunk, which put back the insertion that the
# unbounded tree takes out below the tap
set trunk_delay_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}

# the texel banks' clock ahead of the registers' mean, in ps at FF
set bank_clock_advance 45

# a clock gate's registers further than this, in um, from the median of its
# registers get a copy of the gate beside them (flow/revb/cts.tcl)
set clone_reach 60.0
