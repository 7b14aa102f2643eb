THREADS := 4
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
PNR_ROUTE := laypnr -threads 8 -no_splash -exit
EQUIV := eqcheck
PNR_ENV = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_BUILD=$(BUILD) FLOW_SDC=$(SDC_FUNC) FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) \
	$(if $(LEVEL_SETTINGS),FLOW_LEVEL_SETTINGS=$(LEVEL_SETTINGS))

# the whole log goes to the file, and a failing step shows its tail
define run_logged
	@mkdir -p $(LOGS)
	@echo "$(notdir $2): $1"
	@$1 > $2 2>&1 || { tail -40 $2; echo "failed, see $2"; exit 1; }
endef

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	$(call run_logged,$(SYNTH) tools/synth.tcl $(PLATFORM_DIR) $(BUILD) $(SDC_FUNC) $(TOP) $(RTL),$(LOGS)/1_synth.log)
	@grep -h "FLOW-040\|SDC-00[0-9]" $(LOGS)/1_synth.log || true

$(BUILD)/2_1_floorplan.odb $(BUILD)/2_1_floorplan.def $(BUILD)/2_2_scan.odb $(BUILD)/2_2_scan.def &: $(BUILD)/2_1_floorplan.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/1_synth.v $(PNR) flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)
	@grep -h "^floorplan:\|^scan:" $(LOGS)/2_1_floorplan.log

$(BUILD)/2_3_pdn.odb $(BUILD)/2_3_pdn.def &: $(BUILD)/2_3_pdn.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/2_2_scan.odb $(PNR) flow/pdn.tcl,$(LOGS)/2_3_pdn.log)

$(BUILD)/2_4_spares.odb $(BUILD)/2_4_spares.def &: $(BUILD)/2_4_spares.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/2_3_pdn.odb $(PNR) flow/revc/spares.tcl,$(LOGS)/2_4_spares.log)
	@grep -h "^spares: [0-9]" $(LOGS)/2_4_spares.log

$(BUILD)/3_1_global.odb $(BUILD)/3_1_global.def $(BUILD)/3_1_global.v &: $(BUILD)/3_1_global.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(GLOBAL_INPUT) $(PNR) flow/global_place.tcl,$(LOGS)/3_1_global.log)
	@grep -h "^scan:" $(LOGS)/3_1_global.log

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(BUILD)/3_place.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/3_1_global.odb $(PNR) flow/place.tcl,$(LOGS)/3_place.log)
	@grep -h "^worst slack\|^tns" $(LOGS)/3_place.log

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(BUILD)/4_cts.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/3_place.odb $(PNR) $(CTS_TCL),$(LOGS)/4_cts.log)
	@grep -h "^cts: \(trunk\|mean\|u_\|a memory\)\|CTS-0901\|^worst slack\|^tns" $(LOGS)/4_cts.log

$(BUILD)/5_1_grt.odb $(BUILD)/5_1_grt.def &: $(BUILD)/5_1_grt.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/4_cts.odb $(PNR) $(GRT_TCL),$(LOGS)/5_1_grt.log)
	@grep -h -B13 "^Total  " $(LOGS)/5_1_grt.log | tail -14
	@grep -h "^worst slack\|^tns" $(LOGS)/5_1_grt.log | tail -4

# detailed routing takes 8 threads, the other stages 4
$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.def &: $(BUILD)/5_2_route.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/5_1_grt.odb $(PNR_ROUTE) flow/route.tcl,$(LOGS)/5_2_route.log)
	@grep -h "^route:\|^worst slack\|^tns" $(LOGS)/5_2_route.log

# revision B's closing rounds: OpenROAD extracts the routed layout as sign-off
# does, since laypnr's extraction read long clock wires and some hold endpoints
# up to 9 ps faster (see README.rst), and laypnr repairs on that SPEF and
# routes the touched nets again; at most CLOSE_ROUNDS rounds, the last SPEF
# extracted from the layout that the rounds leave
CLOSE_ROUNDS := 4
EXTRACT = FLOW_PLATFORM=$(PLATFORM_DIR) openroad -threads 1 -no_splash -exit flow/revb/extract.tcl
$(BUILD)/5_3_close.odb $(BUILD)/5_3_close.def $(BUILD)/5_3_close.spef &: $(BUILD)/5_3_close.sum
	@mkdir -p $(LOGS)
	@rm -f $(BUILD)/close_*
	@cp $(BUILD)/5_2_route.odb $(BUILD)/close_0.odb && cp $(BUILD)/5_2_route.def $(BUILD)/close_0.def
	@round=0; while :; do \
		FLOW_DEF=$(BUILD)/close_$$round.def FLOW_SPEF=$(BUILD)/close_$$round.spef $(EXTRACT) > $(LOGS)/5_3_extract_$$round.log 2>&1 \
			|| { tail -20 $(LOGS)/5_3_extract_$$round.log; echo "extraction failed, see $(LOGS)/5_3_extract_$$round.log"; exit 1; }; \
		if [ $$round -eq $(CLOSE_ROUNDS) ]; then echo "close: $(CLOSE_ROUNDS) rounds done"; break; fi; \
		next=$$((round + 1)); \
		$(PNR_ENV) FLOW_INPUT=$(BUILD)/close_$$round.odb FLOW_PARASITICS=$(BUILD)/close_$$round.spef FLOW_ROUND=$$next \
			FLOW_OUTPUT=$(BUILD)/close_$$next $(PNR_ROUTE) flow/revb/close.tcl > $(LOGS)/5_3_close_$$next.log 2>&1 \
			|| { tail -40 $(LOGS)/5_3_close_$$next.log; echo "failed, see $(LOGS)/5_3_close_$$next.log"; exit 1; }; \
		grep -h "^close:" $(LOGS)/5_3_close_$$next.log; \
		if grep -q "has nothing to repair" $(LOGS)/5_3_close_$$next.log; then break; fi; \
		round=$$next; \
	done; \
	cp $(BUILD)/close_$$round.odb $(BUILD)/5_3_close.odb && cp $(BUILD)/close_$$round.def $(BUILD)/5_3_close.def \
		&& cp $(BUILD)/close_$$round.spef $(BUILD)/5_3_close.spef

ifeq ($(ECO),1)
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/6_final.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(ECO_START)/6_final.odb FLOW_ECO_EDITS=$(BUILD)/eco_edits.tcl FLOW_ECO_HOOKS=tools/eco_hooks.tcl $(PNR_ROUTE) flow/functional_eco.tcl,$(LOGS)/6_final.log)
	@grep -h "^eco:\|^worst slack\|^tns\|^Design area" $(LOGS)/6_final.log
else ifeq ($(REVC1),1)
$(BUILD)/eco_edits.tcl $(BUILD)/eco_edits.json $(BUILD)/eco_edits.rpt $(BUILD)/3_place_edited.v &: $(BUILD)/eco_edits.sum
	@mkdir -p $(LOGS)
	python3 -B scripts/metal_eco.py --placed $(REVC1_START)/3_place.v --final $(REVC1_START)/6_final.v --new $(BUILD)/1_synth.v \
		--def $(REVC1_START)/6_final.def --liberty $(CELL_LIBERTY) --avoid $(REVC1_AVOID) --tcl $(BUILD)/eco_edits.tcl \
		--json $(BUILD)/eco_edits.json --report $(BUILD)/eco_edits.rpt --placed-out $(BUILD)/3_place_edited.v > $(LOGS)/eco_edits.log 2>&1 \
		|| { tail -20 $(LOGS)/eco_edits.log; exit 1; }
	@cat $(BUILD)/eco_edits.rpt

$(BUILD)/7_1_edit.odb $(BUILD)/7_1_edit.def $(BUILD)/eco_nets.txt &: $(BUILD)/7_1_edit.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(REVC1_START)/6_final.odb FLOW_ECO_EDITS=$(BUILD)/eco_edits.tcl $(PNR) flow/revc1/edit.tcl,$(LOGS)/7_1_edit.log)
	@grep -h "^eco:" $(LOGS)/7_1_edit.log

$(BUILD)/7_2_hold.def: $(BUILD)/7_2_hold.sum
	python3 -B scripts/eco_route_def.py hold --def $(BUILD)/7_1_edit.def --touched $(BUILD)/eco_nets.txt --platform $(PLATFORM_DIR) \
		--rule $(CLOCK_RULE) --out $@

# the routing session must leave no violation on the edit's nets
$(BUILD)/7_3_route.def: $(BUILD)/7_3_route.sum
	@mkdir -p $(BUILD)/reports
	$(call run_logged,FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_DEF=$(BUILD)/7_2_hold.def FLOW_OUTPUT=$@.new FLOW_DRC=$(BUILD)/reports/7_3_route_drc.rpt \
		$(PNR_ROUTE) flow/revc1/route.tcl,$(LOGS)/7_3_route.log)
	python3 -B scripts/eco_route_def.py violations --report $(BUILD)/reports/7_3_route_drc.rpt --touched $(BUILD)/eco_nets.txt
	@mv $@.new $@

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/6_final.sum
	python3 -B scripts/eco_route_def.py splice --edited $(BUILD)/7_1_edit.def --routed $(BUILD)/7_3_route.def --touched $(BUILD)/eco_nets.txt \
		--out $(BUILD)/6_final.def
	$(call run_logged,FLOW_DEF=$(BUILD)/6_final.def FLOW_SPEF=$(BUILD)/6_final.spef $(EXTRACT),$(LOGS)/6_final_extract.log)
	python3 -B scripts/eco_route_def.py load-copy --def $(BUILD)/6_final.def --out $(BUILD)/6_final_load.def
	$(call run_logged,FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_DEF=$(BUILD)/6_final_load.def FLOW_OUTPUT=$(BUILD)/6_final_def.odb $(PNR) flow/revc1/load_def.tcl,$(LOGS)/6_final_load.log)
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/6_final_def.odb FLOW_PARASITICS=$(BUILD)/6_final.spef $(PNR_ROUTE) flow/revc1/final.tcl,$(LOGS)/6_final.log)
	@grep -h "^eco:\|^worst slack\|^tns\|^Design area" $(LOGS)/6_final.log
else ifeq ($(REVB),1)
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/6_final.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/5_3_close.odb FLOW_PARASITICS=$(BUILD)/5_3_close.spef $(PNR) $(FINAL_TCL),$(LOGS)/6_final.log)
	@cp $(BUILD)/5_3_close.spef $(BUILD)/6_final.spef
	@grep -h "^worst slack\|^tns\|^Design area" $(LOGS)/6_final.log
else
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/6_final.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/5_2_route.odb $(PNR) $(FINAL_TCL),$(LOGS)/6_final.log)
	@grep -h "^worst slack\|^tns\|^Design area" $(LOGS)/6_final.log
endif

$(BUILD)/7_eco.odb $(BUILD)/7_eco.def $(BUILD)/7_eco.v $(BUILD)/7_eco.spef &: $(BUILD)/7_eco.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/6_final.odb $(PNR_ROUTE) flow/eco.tcl,$(LOGS)/7_eco.log)
	@grep -h "^eco:\|^worst slack\|^tns" $(LOGS)/7_eco.log

# views, the timing models each in a session of its own corner; the tool's
# stamp on the first line gives way to one that names the make target
$(VIEWS)/$(TOP).lef: $(BUILD)/6_final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$< FLOW_VIEW=$@ $(PNR) flow/abstract.tcl,$(LOGS)/view_lef.log)
	@sed -i '1s|^# *generated-by: .*|# generated by make lef from the routed layout; do not edit|' $@

$(VIEWS)/$(TOP)_%.lib: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/timing_model.sdc flow/timing_model.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(PNR_ENV) FLOW_SDC=$(BUILD)/timing_model.sdc FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_INPUT=$< FLOW_VIEW=$@ $(PNR) flow/timing_model.tcl,$(LOGS)/view_lib_$*.log)
	@sed -i '1s|^/\* *generated-by: .*|/* generated by make lib from the routed layout; do not edit */|' $@

# each mode's constraints written out against the routed layout, for the hand-off
$(VIEWS)/func.sdc: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FUNC) flow/write_sdc.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(PNR_ENV) FLOW_SDC=$(SDC_FUNC) FLOW_INPUT=$< FLOW_VIEW=$@ $(PNR) flow/write_sdc.tcl,$(LOGS)/view_sdc_func.log)
	@sed -i '1s|^# *generated-by: .*|# generated by make sdc from $(SDC_FUNC) and the routed layout; do not edit|' $@

$(VIEWS)/shift.sdc: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_SHIFT) flow/write_sdc.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(PNR_ENV) FLOW_SDC=$(SDC_SHIFT) FLOW_INPUT=$< FLOW_VIEW=$@ $(PNR) flow/write_sdc.tcl,$(LOGS)/view_sdc_shift.log)
	@sed -i '1s|^# *generated-by: .*|# generated by make sdc from $(SDC_SHIFT) and the routed layout; do not edit|' $@

staging-report-final: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	$(call run_logged,$(PNR_ENV) FLOW_PARASITICS=$(BUILD)/6_final.spef FLOW_INPUT=$(BUILD)/6_final.odb $(PNR) scripts/staging_report.tcl,$(LOGS)/staging_report_final.log)
	@grep -h "^staging_\|^design_" $(LOGS)/staging_report_final.log | tee $(BUILD)/staging_report_final.txt

staging-report-eco: $(BUILD)/7_eco.odb $(BUILD)/7_eco.spef
	$(call run_logged,$(PNR_ENV) FLOW_PARASITICS=$(BUILD)/7_eco.spef FLOW_INPUT=$(BUILD)/7_eco.odb $(PNR) scripts/staging_report.tcl,$(LOGS)/staging_report_eco.log)
	@grep -h "^staging_\|^design_" $(LOGS)/staging_report_eco.log | tee $(BUILD)/staging_report_eco.txt

# clock insertion, skew and port-register skew after the tree and on the final wires
check-clock: $(CTS_ODB) $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(if $(CLOCK_RULE),$(BUILD)/6_final.def)
	@mkdir -p $(LOGS)
	@status=0; \
	$(PNR_ENV) FLOW_PARASITICS=placement FLOW_INPUT=$(CTS_ODB) $(PNR) scripts/check_clock.tcl > $(LOGS)/check_clock_cts.log 2>&1 || status=1; \
	$(PNR_ENV) FLOW_PARASITICS=$(BUILD)/6_final.spef FLOW_INPUT=$(BUILD)/6_final.odb \
		$(if $(CLOCK_TARGETS),FLOW_CLOCK_TARGETS="$(CLOCK_TARGETS)") $(PNR) scripts/check_clock.tcl > $(LOGS)/check_clock_final.log 2>&1 || status=1; \
	$(PNR_ENV) FLOW_PARASITICS=$(BUILD)/6_final.spef FLOW_INPUT=$(BUILD)/6_final.odb FLOW_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
		$(PNR) scripts/clock_slew.tcl > $(LOGS)/check_clock_slew.log 2>&1 || status=1; \
	$(if $(CLOCK_RULE),python3 -B scripts/clock_rule.py --platform $(PLATFORM_DIR) --def $(BUILD)/6_final.def --rule $(CLOCK_RULE) --require \
		> $(LOGS)/check_clock_rule.log 2>&1 || status=1;) \
	grep -h "^check\|^clock_\|^port_\|^Error" $(LOGS)/check_clock_cts.log $(LOGS)/check_clock_final.log $(LOGS)/check_clock_slew.log \
		$(if $(CLOCK_RULE),$(LOGS)/check_clock_rule.log); \
	test $$status -eq 0 || echo "failed, see $(LOGS)/check_clock_*.log"; \
	exit $$status

# hold cells by the kind of endpoint that they serve, at FF on the final wires
hold-cells: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	$(call run_logged,$(PNR_ENV) FLOW_PARASITICS=$(BUILD)/6_final.spef FLOW_INPUT=$(BUILD)/6_final.odb \
		$(if $(HOLD_TARGETS),FLOW_HOLD_TARGETS="$(HOLD_TARGETS)") $(PNR) scripts/hold_cells.tcl,$(LOGS)/hold_cells.log)
	@grep -h "^hold_cells" $(LOGS)/hold_cells.log

# worst setup at SS into the groups of registers that the ECO touches, on the
# parasitics that a sign-off run extracted (its folder in SIGNOFF_OUT); a report only
setup-groups: $(BUILD)/6_final.odb
	@test -f $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "$(SIGNOFF_OUT)/parasitics/SS.spef is missing: run the sign-off command first"; exit 1; }
	$(call run_logged,$(PNR_ENV) FLOW_PARASITICS=$(SIGNOFF_OUT)/parasitics/SS.spef FLOW_INPUT=$(BUILD)/6_final.odb $(PNR) scripts/setup_groups.tcl,$(LOGS)/setup_groups.log)
	@grep -h "^setup_groups" $(LOGS)/setup_groups.log

# worst hold by the kind of path, both modes at FF, on the parasitics that a
# sign-off run extracted (its folder in SIGNOFF_OUT); a report only
hold-classes: $(BUILD)/6_final.odb
	@test -f $(SIGNOFF_OUT)/parasitics/FF.spef || { echo "$(SIGNOFF_OUT)/parasitics/FF.spef is missing: run the sign-off command first"; exit 1; }
	$(call run_logged,$(PNR_ENV) FLOW_PARASITICS=$(SIGNOFF_OUT)/parasitics/FF.spef FLOW_INPUT=$(BUILD)/6_final.odb $(PNR) scripts/hold_classes.tcl,$(LOGS)/hold_classes.log)
	@grep -h "^hold_classes" $(LOGS)/hold_classes.log

# scan_en in the shift mode: its tree, slack and settling time at SS and FF
check-scan-enable: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	$(call run_logged,$(PNR_ENV) FLOW_SDC=$(SDC_SHIFT) FLOW_PARASITICS=$(BUILD)/6_final.spef FLOW_INPUT=$(BUILD)/6_final.odb $(PNR) scripts/scan_enable.tcl,$(LOGS)/scan_enable.log)
	@grep -h "^check\|^scan_enable" $(LOGS)/scan_enable.log

# checks on the layout
flow-ci: $(GLOBAL_ODB)
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(GLOBAL_ODB) $(PNR) scripts/check_flow.tcl,$(LOGS)/check_flow_func.log)
	$(call run_logged,$(PNR_ENV) FLOW_SDC=$(SDC_SHIFT) FLOW_INPUT=$(GLOBAL_ODB) $(PNR) scripts/check_flow.tcl,$(LOGS)/check_flow_shift.log)
	@grep -h "^check" $(LOGS)/check_flow_func.log $(LOGS)/check_flow_shift.log

check-floorplan: $(FLOORPLAN_ODB) $(PLACED_ODB)
	$(call run_logged,$(PNR_ENV) FLOW_CHECK=floorplan FLOW_INPUT=$(FLOORPLAN_ODB) $(PNR) scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	$(call run_logged,$(PNR_ENV) FLOW_CHECK=placed FLOW_INPUT=$(PLACED_ODB) $(PNR) scripts/check_floorplan.tcl,$(LOGS)/check_placed.log)
	@grep -h "^check" $(LOGS)/check_floorplan.log $(LOGS)/check_placed.log

staging-report: $(PLACED_ODB)
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(PLACED_ODB) $(PNR) scripts/staging_report.tcl,$(LOGS)/staging_report.log)
	@grep -h "^staging_\|^design_" $(LOGS)/staging_report.log | tee $(BUILD)/staging_report.txt

# equivalence of the placed netlist and the RTL, with scan held off; the
# checker refuses paths through links, so it runs in the real folder
SS_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# the placed netlist by default; EQUIV_STAGE=6_final takes the final one, and
# EQUIV_RTL another RTL as the reference (EQUIV_NAME names its folder)
EQUIV_STAGE ?= $(if $(ECO),6_final,$(if $(REVC1),3_place_edited,3_place))
EQUIV_RTL ?= $(RTL)
EQUIV_NAME ?= $(EQUIV_STAGE)
EQUIV_DIR = $(realpath $(BUILD))/equiv_$(EQUIV_NAME)
equiv: $(BUILD)/$(EQUIV_STAGE).v $(BUILD)/1_synth.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(LOGS)
	$(call run_logged,$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL),$(LOGS)/equiv_reference_$(EQUIV_NAME).log)
	python3 scripts/remove_port.py scan_out $(BUILD)/$(EQUIV_STAGE).v $(EQUIV_DIR)/in/placed.v
	cp -r $(BUILD)/synth_stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: ['$(subst $() ,'$(comma) ',$(strip $(SS_LIBS)))']"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['gpu_clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

comma := ,

# two netlists register by register, with scan held off and the scan outputs
# taken off copies of both: EQUIV_GOLDEN against EQUIV_CANDIDATE
equiv-netlists: $(EQUIV_GOLDEN) $(EQUIV_CANDIDATE)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	python3 scripts/remove_port.py scan_out $(EQUIV_GOLDEN) $(EQUIV_DIR)/in/golden.v
	python3 scripts/remove_port.py scan_out $(EQUIV_CANDIDATE) $(EQUIV_DIR)/in/candidate.v
	@{ echo "input_paths:"; \
	   echo "  - ['in/golden.v']"; \
	   echo "  - ['in/candidate.v']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: ['$(subst $() ,'$(comma) ',$(strip $(SS_LIBS)))']"; \
	   echo "registers: paired"; \
	   $(if $(EQUIV_OPTIONS),echo "$(EQUIV_OPTIONS)";) \
	   echo "golden_x: free"; \
	   echo "clock: ['gpu_clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

# accept-to-tile-write latency, white-box, in the four-state simulator
SIM := poppy sim
LATENCY := build/latency$(SUFFIX)
latency:
	@mkdir -p $(LATENCY)
	$(SIM) $(RTL) tb/tex_activity_pkg.sv macros/*.v scripts/latency_tb.sv --top latency_tb > $(LATENCY)/latency.log 2>&1 || { tail -20 $(LATENCY)/latency.log; exit 1; }
	@grep -h "^FIGURE\|^LATENCY" $(LATENCY)/latency.log
