# laypnr's own settings for the functional ECO stage (flow/functional_eco.tcl),
# kept apart from the hook file of the released layouts so that their inputs
# stay as they were

# the ECO's copied logic is repaired harder: its area is small against the block
set hook_step(eco_repair_settings) {
    set_opt_config -effort high -area_per_period 30
}
