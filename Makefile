SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := zevio_tex
PLATFORM_DIR ?= $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7 /opt/orfs/flow/platforms/asap7))
ifeq ($(PLATFORM_DIR),)
$(error the ASAP7 platform is in neither $$FLOW_HOME/platforms/asap7 nor /opt/orfs/flow/platforms/asap7)
endif

# GRADE=1100 builds the 1.1 GHz grade zevio_tex_1100 from the same RTL and
# pins, with its own constraints, flow settings and folders; without it the
# targets build zevio_tex
GRADE ?=
SUFFIX := $(if $(GRADE),_$(GRADE))
LEVEL_SETTINGS := $(if $(GRADE),flow/grade$(SUFFIX).tcl)

# packages first, then the units
RTL_RELEASED := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL ?= $(RTL_RELEASED)

# ECO=1 builds zevio_tex_eco1, release 1.2: the alpha-test ECO, a scripted stage
# on the routed layout of zevio_tex (build/flow), from a copy of the RTL, model
# and testbench to which make applies the patches in eco/
ECO ?=
ECO_SOURCES := build/eco1/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_START := build/flow
ifeq ($(ECO),1)
SUFFIX := _eco1
RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL_RELEASED))
endif

# REVB=1 builds zevio_tex_revb, release 1.3 (revision B): the RTL of release
# 1.2, as make eco-sources builds it, on a layout of its own in the slot of
# zevio_tex, with its own constraints (constraints/revb), flow settings and
# stage scripts (flow/revb), so that nothing that rebuilds 1.0.1 changes
REVB ?=

# REVC=1 builds zevio_tex_revc, release 1.4 (revision C): revision B with
# spare clusters placed before global placement, decaps locked before
# detailed routing and a double-spacing rule on the clock nets above the
# leaves. It takes revision B's sources, constraints and stages, with its own
# settings, the spares' stage and global routes (flow/revc), and folders of
# its own; what rebuilds revision B is unchanged.
REVC ?=

# REVC1=1 builds zevio_tex_revc1, release 1.5 (revision C1): a fill of count 0
# is malformed, made in metal alone on revision C's routed layout (build/flow_revc)
# by a scripted stage that joins spare cells. Its sources are those of
# revision C with the patches of eco/revc1 applied after those of eco/, in a
# folder of their own; it takes revision C's constraints and settings.
REVC1 ?=
REVC1_SOURCES := build/revc1/src
REVC1_PATCHES := eco/revc1/rtl.patch eco/revc1/model.patch eco/revc1/tb.patch
REVC1_START := build/flow_revc
ifeq ($(REVC1),1)
REVC := 1
endif
ifeq ($(REVC),1)
REVB := 1
endif
ifeq ($(REVB),1)
SUFFIX := _revb
RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL_RELEASED))
LEVEL_SETTINGS := flow/revb/settings.tcl
endif
ifeq ($(REVC),1)
SUFFIX := _revc
LEVEL_SETTINGS := flow/revc/settings.tcl
endif
SOURCES := $(ECO_SOURCES)
SOURCE_PATCHES := $(ECO_PATCHES)
ifeq ($(REVC1),1)
SUFFIX := _revc1
SOURCES := $(REVC1_SOURCES)
SOURCE_PATCHES := $(ECO_PATCHES) $(REVC1_PATCHES)
RTL := $(patsubst rtl/%,$(REVC1_SOURCES)/rtl/%,$(RTL_RELEASED))
endif
LEVEL := $(TOP)$(SUFFIX)

# the layouts that the checks read before routing: the ECO levels have only
# their final layouts, and their floorplans are those of their starts
FINAL_ONLY := $(ECO)$(REVC1)
PLACED_ODB = $(if $(FINAL_ONLY),$(BUILD)/6_final.odb,$(BUILD)/3_place.odb)
GLOBAL_ODB = $(if $(FINAL_ONLY),$(BUILD)/6_final.odb,$(BUILD)/3_1_global.odb)
FLOORPLAN_ODB = $(if $(ECO),$(ECO_START)/2_1_floorplan.odb,$(if $(REVC1),$(REVC1_START)/2_1_floorplan.odb,$(BUILD)/2_1_floorplan.odb))
CTS_ODB = $(if $(FINAL_ONLY),$(BUILD)/6_final.odb,$(BUILD)/4_cts.odb)

# the RTL of release 1.0, read by the makes that equiv-frozen calls
FROZEN_DIR := build/frozen
ifeq ($(EQUIV_FROZEN),1)
RTL := $(sort $(wildcard $(FROZEN_DIR)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(FROZEN_DIR)/rtl/*.sv)))
endif
# the clock check's targets: the kit's clock slew limit at TT for every level;
# revision B also holds the mean insertion over all registers within 5 ps of
# release 1.2's at SS and FF, the skew at SS to release 1.0.1's and the clock
# slew at TT to 40 ps (the plan, Revision B)
# revision C1 keeps revision C's clock wiring, so its insertion, skew and slew
# stay within 1 ps of revision C's (29.9; 332.8, 199.3; 33.0 ps)
CLOCK_TARGETS := $(if $(REVC1),insertion_ss 332.8 insertion_ff 199.3 window 1 skew_ss 30.9,$(if $(REVB),insertion_ss 334.8 insertion_ff 198.8 window 5 skew_ss 33.6))
CLOCK_SLEW_LIMIT := $(if $(REVC1),34.0,$(if $(REVB),40,60))

# revision C's rule on every clock net above the leaves, which the clock
# check requires (flow/revc/settings.tcl names it)
CLOCK_RULE := $(if $(REVC),clock_double_spacing)

# revision B's hold cells: fewer than release 1.0.1's 3,833, and each class at
# most its target from the trial layout t7 (the plan, Revision B)
HOLD_TARGETS := $(if $(REVB),total 3832 scan_input 200 register 700 macro_input 600 input_port 700)

# the stage scripts: revision B has its own for the clock tree, the global
# routes and the final timing, and a closing stage of its own after routing
CTS_TCL := $(if $(REVC),flow/revc/cts.tcl,$(if $(REVB),flow/revb/cts.tcl,flow/cts.tcl))
GRT_TCL := $(if $(REVC),flow/revc/global_route.tcl,$(if $(REVB),flow/revb/global_route.tcl,flow/global_route.tcl))
FINAL_TCL := $(if $(REVB),flow/revb/final.tcl,flow/final.tcl)
SDC_FUNC := $(if $(REVB),constraints/revb/func.sdc,constraints/func$(if $(GRADE),_$(GRADE)).sdc)
SDC_SHIFT := $(if $(REVB),constraints/revb/shift.sdc,constraints/shift.sdc)
BUILD := build/flow$(SUFFIX)
LOGS := $(BUILD)/logs
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

.PHONY: all synth floorplan place cts route hold-cells check-scan-enable flow-ci equiv early check-floorplan staging-report staging-report-final staging-report-eco check-clock latency ci function \
	gds lef lib netlist spef sdc picture placement-picture spare-picture pin-table handoff views equiv-final eco signoff signoff-run project-checks check-views view-top \
	ir-breakdown ir-map equiv-frozen equiv-netlists register-names pin-file vt-census check-dropin signoff-level place-1100 signoff-1100 handoff-1100 grade-preview \
	eco-sources signoff-eco1 handoff-eco1 hold-classes setup-groups place-revb signoff-revb handoff-revb place-revc signoff-revc handoff-revc signoff-revc1 handoff-revc1 clean FORCE
all: place check-floorplan staging-report

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/7_eco.gds

# the place-and-route tool's own options and steps, which the layout scripts
# take through flow/setup.tcl
LAYOUT_HOOKS := tools/layout_hooks.tcl

# a stage is redone when the content of its inputs changes: each has a sum
# file that is rewritten only when the sums of its inputs differ. The new sum
# goes to a file of this shell's own, because levels that run side by side
# read the sums of a shared start.
define checksum
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo "$(strip $2)"; sha256sum $(filter-out FORCE,$1); } > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(BUILD)/1_synth.sum: $(RTL) tools/synth.tcl $(SDC_FUNC) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOP) $(RTL) $(TOOL_VERSIONS))

$(BUILD)/2_1_floorplan.sum: $(BUILD)/1_synth.v flow/setup.tcl $(LAYOUT_HOOKS) flow/floorplan.tcl flow/pins.tcl flow/scan.tcl $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

$(BUILD)/2_3_pdn.sum: $(BUILD)/2_2_scan.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/pdn.tcl $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

# revision C's spare clusters stand in the rows before global placement
GLOBAL_INPUT := $(BUILD)/$(if $(REVC),2_4_spares,2_3_pdn).odb
$(BUILD)/2_4_spares.sum: $(BUILD)/2_3_pdn.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/revc/spares.tcl $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

$(BUILD)/3_1_global.sum: $(GLOBAL_INPUT) flow/setup.tcl $(LAYOUT_HOOKS) flow/scan.tcl flow/global_place.tcl $(SDC_FUNC) $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

$(BUILD)/3_place.sum: $(BUILD)/3_1_global.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/place.tcl $(SDC_FUNC) $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

$(BUILD)/4_cts.sum: $(BUILD)/3_place.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/clock.tcl flow/scan.tcl flow/vt.tcl $(CTS_TCL) $(if $(REVB),flow/revb/scan_order.tcl) $(SDC_FUNC) $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

$(BUILD)/5_1_grt.sum: $(BUILD)/4_cts.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/vt.tcl $(GRT_TCL) $(if $(REVC),flow/revc/clock_rule.tcl flow/revc/decaps.tcl flow/revc/decap_share.tcl) $(SDC_FUNC) $(SDC_SHIFT) $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

$(BUILD)/5_2_route.sum: $(BUILD)/5_1_grt.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/route.tcl $(SDC_FUNC) $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

ifeq ($(ECO),1)
# the ECO level's final layout is the routed layout of zevio_tex with the
# ECO's edits: the changed registers' cones of the new netlist copied in, cut
# at nets of equal function, new flops on chains and leaves, dead cells swept
$(ECO_START)/6_final.odb $(ECO_START)/6_final.v: FORCE
	$(MAKE) ECO= $@

$(BUILD)/eco_edits.tcl: $(ECO_START)/6_final.v $(BUILD)/1_synth.v scripts/eco_patch.py scripts/netlist.py scripts/scan_chains.py
	python3 -B scripts/eco_patch.py --start $(ECO_START)/6_final.v --new $(BUILD)/1_synth.v --liberty $(CELL_LIBERTY) \
		--tcl $@ --report $(BUILD)/eco_patch.rpt

$(BUILD)/6_final.sum: $(ECO_START)/6_final.odb $(BUILD)/eco_edits.tcl flow/setup.tcl $(LAYOUT_HOOKS) tools/eco_hooks.tcl flow/functional_eco.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))
else ifeq ($(REVC1),1)
# revision C1's layout is revision C's routed layout with the edit list that
# scripts/metal_eco.py derives from revision C's netlists: the spares joined
# and the decode's loads moved (7_1_edit), the edit's nets routed in a
# session of their own with every other net held as special wiring
# (7_2_hold, 7_3_route), and their wires spliced into the edited DEF, so that
# every other wire stays as revision C has it
$(REVC1_START)/3_place.v $(REVC1_START)/6_final.odb $(REVC1_START)/6_final.v $(REVC1_START)/6_final.def $(REVC1_START)/5_1_grt.def: FORCE
	$(MAKE) REVC1= REVC=1 $@

# spares under which the routing session found no way into the pins past
# revision C's wires (trial t19: spare_c04_nand23, a short between its B and Y
# that 63 rounds left)
REVC1_AVOID := spare_c04_nand23
$(BUILD)/eco_edits.sum: $(REVC1_START)/3_place.v $(REVC1_START)/6_final.v $(REVC1_START)/6_final.def $(BUILD)/1_synth.v \
		scripts/metal_eco.py scripts/netlist.py scripts/scan_chains.py scripts/eco_patch.py FORCE
	$(call checksum,$^,$(REVC1_AVOID))

$(BUILD)/7_1_edit.sum: $(REVC1_START)/6_final.odb $(BUILD)/eco_edits.tcl flow/setup.tcl $(LAYOUT_HOOKS) flow/revc1/edit.tcl $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

$(BUILD)/7_2_hold.sum: $(BUILD)/7_1_edit.def $(BUILD)/eco_nets.txt scripts/eco_route_def.py scripts/clock_spacing.py FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(CLOCK_RULE))

$(BUILD)/7_3_route.sum: $(BUILD)/7_2_hold.def flow/revc1/route.tcl FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

$(BUILD)/6_final.sum: $(BUILD)/7_1_edit.def $(BUILD)/7_3_route.def $(BUILD)/eco_nets.txt scripts/eco_route_def.py \
		flow/revb/extract.tcl flow/revc1/load_def.tcl flow/revc1/final.tcl flow/setup.tcl $(LAYOUT_HOOKS) $(SDC_FUNC) $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS) $(shell openroad -version))
else ifeq ($(REVB),1)
# revision B closes on the parasitics that sign-off's extraction gives the
# routed layout: rounds of extraction and repair, rerouted in place, until a
# round finds nothing under the margins; its final timing reads the last
# extraction
$(BUILD)/5_3_close.sum: $(BUILD)/5_2_route.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/revb/extract.tcl flow/revb/close.tcl \
		$(SDC_FUNC) $(SDC_SHIFT) $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS) $(shell openroad -version))

$(BUILD)/6_final.sum: $(BUILD)/5_3_close.odb $(BUILD)/5_3_close.spef flow/setup.tcl $(LAYOUT_HOOKS) $(FINAL_TCL) $(SDC_FUNC) $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))
else
$(BUILD)/6_final.sum: $(BUILD)/5_2_route.odb flow/setup.tcl $(LAYOUT_HOOKS) $(FINAL_TCL) $(SDC_FUNC) $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))
endif

# repairs on the routed database, rerouted in place
$(BUILD)/7_eco.sum: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/setup.tcl $(LAYOUT_HOOKS) flow/eco.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LEVEL_SETTINGS) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

# the ECO's sources: the released RTL, model and testbench copied under
# build/ and patched, those of revision C1 with its own patches after the
# ECO's; a patch that needs fuzz or an offset to apply, or does not apply,
# stops the build
eco-sources: $(SOURCES)/applied

$(SOURCES)/applied.sum: $(SOURCE_PATCHES) $(RTL_RELEASED) $(wildcard model/* tb/*) FORCE
	$(call checksum,$^)

$(SOURCES)/applied: $(SOURCES)/applied.sum
	@rm -rf $(SOURCES)/rtl $(SOURCES)/model $(SOURCES)/tb
	@cp -r rtl model tb $(SOURCES)/
	@for patch in $(SOURCE_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(SOURCES) < $$patch > $(SOURCES)/patch.log 2>&1 \
			|| { cat $(SOURCES)/patch.log; echo "$$patch does not apply"; exit 1; }; \
		! grep -h "offset\|fuzz" $(SOURCES)/patch.log || { echo "$$patch does not apply cleanly"; exit 1; }; \
	done
	@touch $@

ifneq ($(ECO)$(REVB),)
$(RTL): $(SOURCES)/applied ;
endif

# a routed layout merged with the kit's cells in KLayout
.PRECIOUS: $(BUILD)/%.gds.sum
$(BUILD)/%.gds.sum: $(BUILD)/%.def flow/gds.py FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(shell klayout -v))

$(BUILD)/%.gds: $(BUILD)/%.gds.sum
	$(call run_logged,klayout -zz -rd platform=$(PLATFORM_DIR) -rd design_def=$(BUILD)/$*.def -rd design_gds=$@ -r flow/gds.py,$(LOGS)/$*_gds.log)
	@grep -h "^gds:" $(LOGS)/$*_gds.log

# a picture of the routed layout, drawn by OpenROAD from the DEF
picture: $(BUILD)/reports/6_final.png
$(BUILD)/reports/6_final.png: $(BUILD)/6_final.def flow/picture.tcl
	@mkdir -p $(@D)
	$(call run_logged,QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_DEF=$< FLOW_PICTURE=$@ openroad -no_init -exit flow/picture.tcl,$(LOGS)/6_final_picture.log)

# the final placement with a color for each unit, drawn in KLayout
placement-picture: $(BUILD)/reports/placement.png
$(BUILD)/reports/placement.png: $(BUILD)/6_final.def scripts/placement_picture.py
	@mkdir -p $(@D)
	$(call run_logged,python3 -B scripts/placement_picture.py --platform $(PLATFORM_DIR) --def $< --out $@,$(LOGS)/placement_picture.log)

# the same picture with revision C's spare cells, their numbered clusters and
# the decaps marked
spare-picture: $(BUILD)/reports/spares.png
$(BUILD)/reports/spares.png: $(BUILD)/6_final.def scripts/placement_picture.py
	@mkdir -p $(@D)
	$(call run_logged,python3 -B scripts/placement_picture.py --platform $(PLATFORM_DIR) --def $< --out $@ --mark-spares,$(LOGS)/spare_picture.log)

# revision C1's fix: the used spares and the edit's wires over the layout,
# on the whole die and around the packet input
.PHONY: fix-picture
fix-picture: $(BUILD)/6_final.def $(BUILD)/eco_edits.json scripts/fix_picture.py
	@mkdir -p $(BUILD)/reports
	python3 -B scripts/fix_picture.py --platform $(PLATFORM_DIR) --def $< --edits $(BUILD)/eco_edits.json --out $(BUILD)/reports/fix.png
	python3 -B scripts/fix_picture.py --platform $(PLATFORM_DIR) --def $< --edits $(BUILD)/eco_edits.json \
		--window 60 18 160 58 --out $(BUILD)/reports/fix_window.png

# static IR drop of the routed layout at the workload power of a sign-off run,
# split by layer along the worst node's main current path; neither target
# rebuilds the layout. The second split feeds each memory at one node tied to
# all of its M4 stripes, as the sign-off analysis does, and so reproduces its
# figures; the first keeps the current spread along the stripes.
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
IR := $(BUILD)/reports/ir
ir-breakdown:
	@for file in $(BUILD)/6_final.odb $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/ir/VDD.voltage.csv; do \
		test -f $$file || { echo "$$file is missing"; exit 1; }; done
	@mkdir -p $(IR)
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/6_final.odb FLOW_POWER=$(SIGNOFF_OUT)/power/instances.tsv \
		FLOW_LIMITS=signoff/$(LEVEL).limits.toml FLOW_IR=$(IR) $(PNR) scripts/ir_grid.tcl,$(LOGS)/ir_grid.log)
	@grep -h "^ir_grid" $(LOGS)/ir_grid.log
	python3 -B scripts/ir_breakdown.py --ir $(IR) --reference $(SIGNOFF_OUT)/ir --rst $(IR)/ir_breakdown.rst \
		| tee $(IR)/ir_breakdown.txt
	python3 -B scripts/ir_breakdown.py --ir $(IR) --reference $(SIGNOFF_OUT)/ir --tie-macros \
		--rst $(IR)/ir_breakdown_tied.rst | tee -a $(IR)/ir_breakdown.txt

ir-map:
	@test -f $(IR)/VSS.voltage.csv || { echo "$(IR) holds no analysis: run make ir-breakdown first"; exit 1; }
	python3 -B scripts/ir_map.py --ir $(IR) --out $(IR)/ir_map.png

# hand-off views
VIEWS := $(BUILD)/views
gds: $(BUILD)/6_final.gds
lef: $(VIEWS)/$(TOP).lef
lib: $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib
netlist: $(BUILD)/6_final.v
spef: $(BUILD)/6_final.spef
sdc: $(VIEWS)/func.sdc $(VIEWS)/shift.sdc

# the pin table of the integration notes, from the LEF abstract
pin-table: $(VIEWS)/$(TOP).lef scripts/pin_table.py
	python3 -B scripts/pin_table.py --lef $< --macro $(TOP) --out doc/pins.rst

# the timing models take no driving cell at the inputs, because it would count
# into every arc that starts at a port
$(BUILD)/timing_model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

# the sign-off command reads the placed layout for its early checks, and the
# synthesized netlist of an ECO level, which CI does not lay out
EARLY_INPUT = $(if $(FINAL_ONLY),$(BUILD)/1_synth.v,$(BUILD)/3_place.def)
early: $(EARLY_INPUT)
	@test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# the testbench, its coverage and mutants in the sign-off command
function: $(if $(ECO)$(REVB),eco-sources)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function$(SUFFIX)

# every level: the sources first, then each level's layout and views, the
# four that start from the RTL side by side and the two ECO levels after
# their starts, then the sign-off command and the level's own checks,
# SIGNOFF_JOBS levels side by side as memory allows, each on its share of
# the cores. Any level failing fails the target, after all have run.
LEVELS := base 1100 eco1 revb revc revc1
level_flags = $(if $(filter base,$1),GRADE=,$(if $(filter 1100,$1),GRADE=1100,$(if $(filter eco1,$1),ECO=1,$(if $(filter revb,$1),REVB=1,$(if $(filter revc,$1),REVC=1,REVC1=1)))))
VIEW_TARGETS := gds lef lib netlist spef sdc picture
SIGNOFF_JOBS ?= 3
CORES := $(shell nproc)
SIGNOFF_CORES ?= $(CORES)
signoff:
	@status=0; \
	$(MAKE) eco-sources && $(MAKE) REVC1=1 eco-sources || status=1; \
	$(MAKE) -j 4 -k views-base views-1100 views-revb views-revc || status=1; \
	$(MAKE) -j 2 -k views-eco1 views-revc1 || status=1; \
	$(MAKE) -j $(SIGNOFF_JOBS) -k SIGNOFF_CORES=$$(( $(CORES) / $(SIGNOFF_JOBS) )) $(addprefix checks-,$(LEVELS)) || status=1; \
	exit $$status

# static pattern rules, since make searches no pattern rule for a phony target
.PHONY: $(addprefix views-,$(LEVELS)) $(addprefix checks-,$(LEVELS))
$(addprefix views-,$(LEVELS)): views-%:
	$(MAKE) $(call level_flags,$*) $(VIEW_TARGETS)

$(addprefix checks-,$(LEVELS)): checks-%:
	$(MAKE) -k $(call level_flags,$*) signoff-run project-checks

# one level: -k runs the sign-off command and the checks, and either fails it
signoff-level: gds lef lib netlist spef sdc picture
	$(MAKE) -k signoff-run project-checks

# the grade alone, to placement and to sign-off
place-1100:
	$(MAKE) GRADE=1100 place
signoff-1100:
	$(MAKE) signoff-level GRADE=1100
handoff-1100:
	$(MAKE) GRADE=1100 handoff

# release 1.2, the ECO level, to sign-off and hand-off
signoff-eco1:
	$(MAKE) signoff-level ECO=1
handoff-eco1:
	$(MAKE) ECO=1 handoff

# release 1.3, revision B, to placement, to sign-off and hand-off
place-revb:
	$(MAKE) REVB=1 place
signoff-revb:
	$(MAKE) signoff-level REVB=1
handoff-revb:
	$(MAKE) REVB=1 handoff

# release 1.4, revision C, to placement, to sign-off and hand-off
place-revc:
	$(MAKE) REVC=1 place
signoff-revc:
	$(MAKE) signoff-level REVC=1
handoff-revc:
	$(MAKE) REVC=1 handoff

# release 1.5, revision C1, to sign-off and hand-off
signoff-revc1:
	$(MAKE) signoff-level REVC1=1
handoff-revc1:
	$(MAKE) REVC1=1 handoff

# revision C1's power reference: the patched workload on revision C's layout,
# in the sign-off command's power check alone
.PHONY: power-reference
power-reference:
	signoff run signoff/$(TOP)_revc1.toml --only power -D layout=flow_revc -j $(SIGNOFF_CORES) --out build/signoff/power_reference_revc

# revision C's decap share in each bin, from revision B's repair cells on its
# routed layout; the table is committed, and make rebuilds revision B for it
.PHONY: decap-share
decap-share:
	$(MAKE) REVB=1 build/flow_revb/5_1_grt.def build/flow_revb/6_final.def
	python3 -B scripts/decap_share.py --before build/flow_revb/5_1_grt.def --after build/flow_revb/6_final.def \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
		--source "revision B's layouts before detailed routing and final" --out flow/revc/decap_share.tcl

# SIGNOFF_ARGS passes options such as --record to the sign-off command
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# the ECO levels' [frozen] tables: release 1.2's excepts the cells that its
# ECO removed and the flops that it added, revision C1's keeps every cell and
# the base layers; make frozen-table writes them, and each level's checks
# hold the committed table to the layout just built
FROZEN_TABLE := signoff/$(LEVEL)_frozen.toml
FROZEN_START := $(if $(REVC1),$(REVC1_START),$(ECO_START))/6_final.def
FROZEN_ARGUMENTS = --start $(FROZEN_START) --final $(BUILD)/6_final.def \
	$(if $(REVC1),--metal-only --edits $(BUILD)/eco_edits.json --command "make frozen-table REVC1=1",--clock-prefix eco1_clock)
.PHONY: frozen-table check-frozen-table
frozen-table: $(BUILD)/6_final.def scripts/frozen_table.py
	@test -n "$(FINAL_ONLY)" || { echo "the frozen tables belong to the ECO levels: make frozen-table ECO=1 or REVC1=1"; exit 1; }
	python3 -B scripts/frozen_table.py $(FROZEN_ARGUMENTS) --out $(FROZEN_TABLE)

check-frozen-table: $(BUILD)/6_final.def scripts/frozen_table.py
	python3 -B scripts/frozen_table.py $(FROZEN_ARGUMENTS) --out $(BUILD)/frozen_table.toml
	diff -u $(FROZEN_TABLE) $(BUILD)/frozen_table.toml

# the checks of each level, and those of one: the RTL's latency and its
# equivalence with release 1.0 belong to zevio_tex, which holds the RTL; the
# grade is held to the slot of zevio_tex
LEVEL_CHECKS := register-names flow-ci check-floorplan staging-report staging-report-final check-clock check-scan-enable \
	check-views view-top equiv equiv-final scan-sim reset-sim staging-netlist vt-census
project-checks: $(LEVEL_CHECKS) $(if $(GRADE),check-dropin,$(if $(ECO),check-dropin check-frozen-table latency,$(if $(REVB),check-dropin latency hold-cells $(if $(REVC),spare-report decap-count clock-spacing) $(if $(REVC1),check-frozen-table eco-path),equiv-frozen latency)))

# revision C's spare clusters: their content, ties, open outputs and place,
# the worst distance from a standard cell to the nearest cluster, and the
# spares' share of the standard-cell area, on the final layout by default
SPARE_DEF ?= $(BUILD)/6_final.def
SPARE_CLUSTERS := 33
.PHONY: spare-report decap-count
spare-report: $(SPARE_DEF) scripts/spare_report.py scripts/def_reader.py $(if $(REVC1),$(BUILD)/eco_edits.json)
	@mkdir -p $(CHECKS)
	python3 -B scripts/spare_report.py --platform $(PLATFORM_DIR) --def $(SPARE_DEF) --clusters $(SPARE_CLUSTERS) \
		--max-distance 25 --min-share 1.0 --max-share 2.0 $(if $(REVC1),--used $(BUILD)/eco_edits.json) \
		--map $(CHECKS)/spare_map.csv --rst $(CHECKS)/spare_map.rst | tee $(CHECKS)/spare_report.log

# revision C's spare cells' power, the spare flops' clock power on a line of
# its own, from the instance table of a sign-off run (its folder in SIGNOFF_OUT)
.PHONY: spare-power
spare-power: scripts/spare_power.py scripts/def_reader.py
	@test -f $(SIGNOFF_OUT)/power/instances.tsv || { echo "$(SIGNOFF_OUT)/power/instances.tsv is missing: run the sign-off command first"; exit 1; }
	@mkdir -p $(CHECKS)
	python3 -B scripts/spare_power.py --platform $(PLATFORM_DIR) --instances $(SIGNOFF_OUT)/power/instances.tsv --def $(BUILD)/6_final.def \
		--liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib | tee $(CHECKS)/spare_power.log

# revision C's decaps: the same cells, locked and in the same places, from
# the layout before detailed routing to the final one
DECAP_PLACED := $(if $(REVC1),$(REVC1_START),$(BUILD))/5_1_grt.def
decap-count: $(DECAP_PLACED) $(BUILD)/6_final.def scripts/decap_count.py scripts/def_reader.py
	@mkdir -p $(CHECKS)
	python3 -B scripts/decap_count.py --platform $(PLATFORM_DIR) --placed $(DECAP_PLACED) --final $(BUILD)/6_final.def | tee $(CHECKS)/decap_count.log

# the clock rule's own spacing, which sign-off's routing check holds to the
# LEF's: every shape of each net under the rule against the shapes of other
# nets on its layers, on the final layout
.PHONY: clock-spacing eco-path
clock-spacing: $(BUILD)/6_final.def scripts/clock_spacing.py scripts/def_reader.py
	@test -n "$(CLOCK_RULE)" || { echo "clock-spacing: $(LEVEL) has no clock rule"; exit 1; }
	@mkdir -p $(CHECKS)
	python3 -B scripts/clock_spacing.py $(BUILD)/6_final.def --rule $(CLOCK_RULE) --platform $(PLATFORM_DIR) | tee $(CHECKS)/clock_spacing.log

# revision C1's edit: the edited netlists' agreement with the patched RTL's
# in simulation, the router's check of the spliced layout and the fill
# decode's path through the spares
eco-path: $(BUILD)/6_final.odb
	@grep -h "^metal_eco" $(BUILD)/eco_edits.rpt
	@grep -h "^eco:" $(LOGS)/7_1_edit.log $(LOGS)/6_final.log
	@grep -q "^eco: 0 router violations" $(LOGS)/6_final.log || { echo "the spliced layout has router violations"; exit 1; }
	@grep -h "slack\|revc1_\|Startpoint\|Endpoint" $(BUILD)/reports/6_eco_path.rpt

# the equivalence step on the final netlist, with its hold cells and tree.
# Revision B copies clock gates beside far registers, and against the RTL
# with free registers the proof had no answer after 11 minutes; it proves the
# placed netlist equal to the RTL, and the final netlist equal to the placed
# one register by register, with each copy of a clock gate taken as its
# original (the copies have their original's inputs)
equiv-final:
ifeq ($(REVC1),1)
	$(MAKE) equiv REVC1=1 EQUIV_STAGE=3_place_edited
	$(MAKE) equiv-netlists REVC1=1 EQUIV_GOLDEN=$(BUILD)/3_place_edited.v EQUIV_CANDIDATE=$(BUILD)/6_final.v \
		EQUIV_NAME=place_final EQUIV_OPTIONS="cloned_gates: allow"
else ifeq ($(REVB),1)
	$(MAKE) equiv REVB=1
	$(MAKE) equiv-netlists REVB=1 EQUIV_GOLDEN=$(BUILD)/3_place.v EQUIV_CANDIDATE=$(BUILD)/6_final.v \
		EQUIV_NAME=place_final EQUIV_OPTIONS="cloned_gates: allow"
else
	$(MAKE) equiv EQUIV_STAGE=6_final EQUIV_NAME=6_final
endif

# the RTL of 1.0.1 against that of release 1.0, which declared three register
# arrays unpacked: the RTL of 1.0 is synthesized by today's script (in
# build/frozen) and proved equal to that netlist; today's synthesized netlist,
# with those arrays' flops under their 1.0 names, is proved equal to it
# register by register; and make equiv proves today's netlist equal to
# today's RTL. Renaming changes no function.
FROZEN_COMMIT := 449df07
FROZEN_RULES := u_aligner.s7_ahead_table:24:1 u_lane0.color_sum_s2:23:0 u_lane1.color_sum_s2:23:0 u_pkt_in.skid:110:0
equiv-frozen: $(BUILD)/1_synth.v scripts/rename_registers.py
	@git cat-file -e $(FROZEN_COMMIT)^{commit} 2>/dev/null || { echo "commit $(FROZEN_COMMIT) is not in this clone's history"; exit 1; }
	@rm -rf $(FROZEN_DIR)/rtl && mkdir -p $(FROZEN_DIR)
	git archive $(FROZEN_COMMIT) rtl | tar -x -C $(FROZEN_DIR)
	$(MAKE) equiv EQUIV_FROZEN=1 BUILD=$(FROZEN_DIR)/flow EQUIV_STAGE=1_synth EQUIV_NAME=frozen_rtl
	python3 -B scripts/rename_registers.py $(BUILD)/1_synth.v $(FROZEN_DIR)/renamed.v $(addprefix --rule ,$(FROZEN_RULES))
	$(MAKE) equiv-netlists EQUIV_GOLDEN=$(FROZEN_DIR)/flow/1_synth.v EQUIV_CANDIDATE=$(FROZEN_DIR)/renamed.v \
		EQUIV_NAME=frozen_netlists

# the north and south pins of release 1.0, which every later layout keeps;
# written from the release's LEF in the history, and committed
pin-file: scripts/pin_file.py
	@git cat-file -e $(FROZEN_COMMIT)^{commit} 2>/dev/null || { echo "commit $(FROZEN_COMMIT) is not in this clone's history"; exit 1; }
	@mkdir -p build
	git show $(FROZEN_COMMIT):views/$(TOP).lef > build/release_1_0.lef
	python3 -B scripts/pin_file.py --lef build/release_1_0.lef --macro $(TOP) \
		--source "the LEF of release 1.0 (commit $(FROZEN_COMMIT))" --out flow/pins.tcl

# the routed layout timed at the grade's period and port times, a report only:
# failing endpoints by unit and slack, their cones, the staging group and the
# paths from the ready and valid inputs
grade-preview: $(BUILD)/6_final.odb $(BUILD)/6_final.spef scripts/grade_preview.tcl
	$(call run_logged,$(PNR_ENV) FLOW_SDC=constraints/func_1100.sdc FLOW_PARASITICS=$(BUILD)/6_final.spef FLOW_INPUT=$(BUILD)/6_final.odb \
		FLOW_PORTS='tfl_ready sts_ready pkt_valid' $(PNR) scripts/grade_preview.tcl,$(LOGS)/grade_preview.log)
	@grep -h "^preview" $(LOGS)/grade_preview.log | grep -v port_stage

# the flow's timing of the routed layout against sign-off's (a sign-off run of
# the same layout in SIGNOFF_OUT): each mode at SS and FF in a session of its
# own, on the flow's parasitics and on sign-off's, then compared at sign-off's
# worst endpoints and below clock nets longer than the bound; a report, which
# fails only where an endpoint is missing from one side or a table is unread
CORRELATION := $(BUILD)/reports/correlation
CORRELATION_CLOCK_LENGTH := 60
.PHONY: correlation
correlation: $(BUILD)/6_final.odb $(BUILD)/6_final.spef scripts/timing_correlation.tcl scripts/timing_correlation.py
	@for corner in SS FF; do test -f $(SIGNOFF_OUT)/parasitics/$$corner.spef || \
		{ echo "$(SIGNOFF_OUT)/parasitics/$$corner.spef is missing: run the sign-off command first"; exit 1; }; done
	@mkdir -p $(CORRELATION)/flow $(CORRELATION)/signoff_rc $(LOGS)
	@for rc in flow signoff_rc; do \
		for mode in func shift; do for corner in SS FF; do \
			sdc=$$(test $$mode = func && echo $(SDC_FUNC) || echo $(SDC_SHIFT)); \
			spef=$$(test $$rc = flow && echo $(BUILD)/6_final.spef || echo $(SIGNOFF_OUT)/parasitics/$$corner.spef); \
			log=$(LOGS)/correlation_$${rc}_$${mode}_$$corner.log; \
			$(PNR_ENV) FLOW_SDC=$$sdc FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_PARASITICS=$$spef \
				FLOW_TABLE=$(CORRELATION)/$$rc/$${mode}_$$corner.tsv FLOW_CLOCK_LENGTH=$(CORRELATION_CLOCK_LENGTH) \
				FLOW_INPUT=$(BUILD)/6_final.odb $(PNR) scripts/timing_correlation.tcl > $$log 2>&1 \
				|| { tail -5 $$log; echo "failed, see $$log"; touch $(CORRELATION)/failed; } & \
		done; done; wait; done
	@test ! -f $(CORRELATION)/failed || { rm -f $(CORRELATION)/failed; exit 1; }
	@grep -h "^timing_correlation" $(LOGS)/correlation_*.log
	python3 -B scripts/timing_correlation.py --flow $(CORRELATION)/flow --flow-signoff-rc $(CORRELATION)/signoff_rc \
		--signoff $(SIGNOFF_OUT) --title "$(LEVEL), $(BUILD)/6_final against $(SIGNOFF_OUT)" --rst $(CORRELATION)/correlation.rst \
		| tee $(CORRELATION)/correlation.txt

# no register of the synthesized netlist is named by element and bit, which a
# flattening reading of the RTL could not pair
register-names: $(BUILD)/1_synth.v scripts/check_register_names.py
	python3 -B scripts/check_register_names.py $< --liberty $(CELL_LIBERTY) $(MACRO_LIBERTY)

# cells of the final netlist by threshold voltage, overall and in the staging
# file; fails over the specification's 32% of SLVT cells
vt-census: $(BUILD)/6_final.v scripts/vt_census.py
	@mkdir -p $(CHECKS)
	python3 -B scripts/vt_census.py $< --max-slvt 32 --prefix u_staging | tee $(CHECKS)/vt_census.log

# the grade's LEF against the committed LEF of zevio_tex, whose slot it takes:
# size, pins and their shapes, supply pins
check-dropin: $(VIEWS)/$(TOP).lef scripts/check_dropin.py
	python3 -B scripts/check_dropin.py --released views/$(TOP).lef --grade $< --macro $(TOP) | tee $(BUILD)/dropin.log

# the staging-file report of the hand-off, from the logs of staging-report-final
# and staging-netlist as they stand; RUN names the run in its title
.PHONY: staging-file-report
staging-file-report:
	python3 -B scripts/staging_file_report.py --timing $(LOGS)/staging_report_final.log --netlist-check $(CHECKS)/staging_netlist.log \
		$(if $(RUN),--run $(RUN)) --output $(BUILD)/reports/staging_file_report.rst

# the views that integration receives, from the layout that make signoff
# builds; RUN names the run in runs/runs.csv, and RELEASE=1 needs a clean tree
HANDOFF := build/handoff$(SUFFIX)
handoff: gds lef lib netlist spef sdc staging-report-final staging-netlist $(if $(REVC),spare-report)
	@test -n "$(RUN)" || { echo "name the run that made the layout: make handoff RUN=NAME"; exit 1; }
	$(MAKE) staging-file-report RUN=$(RUN)
	python3 -B scripts/handoff.py --out $(HANDOFF) --run $(RUN) $(if $(RELEASE),--clean) \
		--note "The kit's extraction rules have one model, so both SPEF files hold one extraction." \
		$(BUILD)/6_final.gds=$(LEVEL).gds $(VIEWS)/$(TOP).lef=$(LEVEL).lef \
		$(VIEWS)/$(TOP)_ss.lib=$(LEVEL)_ss.lib $(VIEWS)/$(TOP)_ff.lib=$(LEVEL)_ff.lib \
		$(BUILD)/6_final.v=$(LEVEL).v $(BUILD)/6_final.spef=$(LEVEL)_ss.spef $(BUILD)/6_final.spef=$(LEVEL)_ff.spef \
		$(VIEWS)/func.sdc=$(LEVEL)_func.sdc $(VIEWS)/shift.sdc=$(LEVEL)_shift.sdc \
		runs/runs.csv=runs.csv $(BUILD)/reports/staging_file_report.rst=staging_file_report.rst \
		$(if $(REVC),$(CHECKS)/spare_map.csv=$(LEVEL)_spare_map.csv)

# the committed views of a release, copied from the layout just built; each
# whole sign-off run holds them to the layout that it judges
views: lef lib
	@mkdir -p views
	cp $(VIEWS)/$(TOP).lef views/$(LEVEL).lef
	cp $(VIEWS)/$(TOP)_ss.lib views/$(LEVEL)_ss.lib
	cp $(VIEWS)/$(TOP)_ff.lib views/$(LEVEL)_ff.lib

# the hand-off views against the layout and each other: LEF size and pins,
# and each timing model's ports, voltage, clock insertion and delays at its corner
check-views: check-clock $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(BUILD)/6_final.v $(BUILD)/6_final.def
	python3 -B scripts/check_views.py --top $(TOP) --netlist $(BUILD)/6_final.v --def $(BUILD)/6_final.def \
		--lef $(VIEWS)/$(TOP).lef --slow $(VIEWS)/$(TOP)_ss.lib --fast $(VIEWS)/$(TOP)_ff.lib \
		--slow-kit $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
		--fast-kit $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
		--clock-log $(LOGS)/check_clock_final.log

# the timing models read into a small top, its registers on every block pin,
# and timed there: setup with the SS model, hold with the FF model; the pins
# that may lie on no timed path are the unread packet bits, the reset, the
# test controls held at 0 and the scan outputs, which are 0 in functional mode
VIEW_TOP := build/checks$(SUFFIX)/view_top
VIEW_TOP_PERIOD := $(if $(GRADE),909,1000)
VIEW_TOP_UNTIMED := 'pkt_data\[(9[6-9]|10[0-9]|11[0-3])\]' rst_n scan_en test_mode 'scan_out\[[0-7]\]'
view-top: $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib scripts/view_top.py scripts/view_top.tcl
	@mkdir -p $(VIEW_TOP)
	python3 -B scripts/view_top.py --liberty $(VIEWS)/$(TOP)_ss.lib --cell $(TOP) --pins $(VIEW_TOP)/pins.txt \
		--untimed $(VIEW_TOP_UNTIMED) > $(VIEW_TOP)/view_top.v
	@status=0; for corner in SS FF; do \
		lower=$$(echo $$corner | tr A-Z a-z); \
		FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_CORNER=$$corner FLOW_PERIOD=$(VIEW_TOP_PERIOD) FLOW_VIEW=$(VIEWS)/$(TOP)_$$lower.lib FLOW_TOP=$(VIEW_TOP)/view_top.v \
			FLOW_PINS=$(VIEW_TOP)/pins.txt sta -no_splash -exit scripts/view_top.tcl > $(VIEW_TOP)/$$lower.log 2>&1 || status=1; \
		grep -h "^view_top" $(VIEW_TOP)/$$lower.log; \
		grep -q "^view_top $$corner PASS" $(VIEW_TOP)/$$lower.log || status=1; \
	done; exit $$status

# what every landing must pass, the levels side by side: zevio_tex to
# placement with its checks, the grade to placement with its early sign-off
# run, revisions B and C as far with their early runs, placement checks and
# the equivalence of their placed netlists with the patched RTL, revision C's
# spare report on its placed layout, and the two ECO levels' testbench,
# coverage and mutants on their patched RTL with the early run on their
# synthesized netlists
CI_JOBS ?= 6
ci:
	$(MAKE) eco-sources
	$(MAKE) REVC1=1 eco-sources
	$(MAKE) -j $(CI_JOBS) -k SIGNOFF_CORES=$$(( $(CORES) / $(CI_JOBS) + 1 )) ci-base ci-1100 ci-revb ci-revc ci-eco1 ci-revc1

.PHONY: ci-base ci-1100 ci-revb ci-revc ci-eco1 ci-revc1
ci-base:
	$(MAKE) function latency place register-names flow-ci check-floorplan staging-report equiv early
ci-1100:
	$(MAKE) GRADE=1100 place register-names flow-ci check-floorplan staging-report early
ci-revb:
	$(MAKE) REVB=1 place register-names flow-ci check-floorplan staging-report equiv early
ci-revc:
	$(MAKE) REVC=1 place register-names flow-ci check-floorplan staging-report equiv early
	$(MAKE) REVC=1 spare-report SPARE_DEF=build/flow_revc/3_place.def
ci-eco1:
	$(MAKE) ECO=1 function synth early
ci-revc1:
	$(MAKE) REVC1=1 function synth early

clean:
	rm -rf $(BUILD)

FORCE:

include tools/tools.mk
include tools/checks.mk
