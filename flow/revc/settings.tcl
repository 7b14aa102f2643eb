# revision C (zevio_tex_revc): revision B's settings, and those of the spare
# clusters, the decaps and the clock rule; the plan's section on revision C
# derives each value
source [file dirname [info script]]/../revb/settings.tcl

# the tree builder puts no rule on the nets it makes: the clock rule comes
# after the repairs that follow the tree, on every net above the leaves
set clock_tree_options {-apply_ndr none}

# spare clusters on a grid of columns by rows over the core, plus one at the
# south end of each macro pin channel (a gap between neighbouring macros
# narrower than spare_channel_width um); grid spots keep out of the macros'
# halos and of channels narrower than spare_narrow_channel um
set spare_grid {12 3}
set spare_channel_width 30.0
set spare_narrow_channel 15.0
set spare_macro_halo 2.0

# the cells of a cluster: gate sets of one inverter, NAND2, NOR2, AOI22, OAI22,
# XNOR2 and buffer, and flop sets of a scan flop with its own select (AO22
# and the inverter of its select), each set with a tie cell of its own
set spare_gate_set {inv INVx1 nand2 NAND2xp5 nor2 NOR2xp33 aoi22 AOI22xp5 oai22 OAI22xp5 xnor2 XNOR2xp5 buf BUFx2}
set spare_flop_set {flop SDFHx1 sel AO22x1 seln INVx1}
set spare_grid_sets {gates 3 flops 1}
set spare_channel_sets {gates 1 flops 1}

# the double-spacing rule of the clock nets above the leaves
set clock_rule clock_double_spacing

# the trunk's delay cells, set on routed trials with the rule: two HB1xp67
# (revision B's) left the mean insertion at 318.0 ps at SS and 190.0 ps at FF
set trunk_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}

# decaps: bins of columns by rows over the core, each with its share of the
# free area (flow/revc/decap_share.tcl, from revision B's repair cells there)
set decap_bins {12 3}
