THREADS := 4
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
PNR_ROUTE := laypnr -threads 8 -no_splash -exit
EQUIV := eqcheck
PNR_ENV = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_BUILD=$(BUILD) FLOW_SDC=$(SDC_FUNC) FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS)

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

$(BUILD)/3_1_global.odb $(BUILD)/3_1_global.def $(BUILD)/3_1_global.v &: $(BUILD)/3_1_global.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/2_3_pdn.odb $(PNR) flow/global_place.tcl,$(LOGS)/3_1_global.log)
	@grep -h "^scan:" $(LOGS)/3_1_global.log

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(BUILD)/3_place.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/3_1_global.odb $(PNR) flow/place.tcl,$(LOGS)/3_place.log)
	@grep -h "^worst slack\|^tns" $(LOGS)/3_place.log

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(BUILD)/4_cts.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/3_place.odb $(PNR) flow/cts.tcl,$(LOGS)/4_cts.log)
	@grep -h "^cts: trunk\|CTS-0901\|^worst slack\|^tns" $(LOGS)/4_cts.log

$(BUILD)/5_1_grt.odb $(BUILD)/5_1_grt.def &: $(BUILD)/5_1_grt.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/4_cts.odb $(PNR) flow/global_route.tcl,$(LOGS)/5_1_grt.log)
	@grep -h -B13 "^Total  " $(LOGS)/5_1_grt.log | tail -14
	@grep -h "^worst slack\|^tns" $(LOGS)/5_1_grt.log | tail -4

# detailed routing takes 8 threads, the other stages 4
$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.def &: $(BUILD)/5_2_route.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/5_1_grt.odb $(PNR_ROUTE) flow/route.tcl,$(LOGS)/5_2_route.log)
	@grep -h "^route:\|^worst slack\|^tns" $(LOGS)/5_2_route.log

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/6_final.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/5_2_route.odb $(PNR) flow/final.tcl,$(LOGS)/6_final.log)
	@grep -h "^worst slack\|^tns\|^Design area" $(LOGS)/6_final.log

$(BUILD)/7_eco.odb $(BUILD)/7_eco.def $(BUILD)/7_eco.v $(BUILD)/7_eco.spef &: $(BUILD)/7_eco.sum
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/6_final.odb $(PNR_ROUTE) flow/eco.tcl,$(LOGS)/7_eco.log)
	@grep -h "^eco:\|^worst slack\|^tns" $(LOGS)/7_eco.log

# views, the timing models each in a session of its own corner
$(VIEWS)/$(TOP).lef: $(BUILD)/6_final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$< FLOW_VIEW=$@ $(PNR) flow/abstract.tcl,$(LOGS)/view_lef.log)

$(VIEWS)/$(TOP)_%.lib: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/timing_model.sdc flow/timing_model.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(PNR_ENV) FLOW_SDC=$(BUILD)/timing_model.sdc FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_INPUT=$< FLOW_VIEW=$@ $(PNR) flow/timing_model.tcl,$(LOGS)/view_lib_$*.log)

staging-report-final: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	$(call run_logged,$(PNR_ENV) FLOW_PARASITICS=$(BUILD)/6_final.spef FLOW_INPUT=$(BUILD)/6_final.odb $(PNR) scripts/staging_report.tcl,$(LOGS)/staging_report_final.log)
	@grep -h "^staging_\|^design_" $(LOGS)/staging_report_final.log | tee $(BUILD)/staging_report_final.txt

# clock insertion, skew and port-register skew after the tree and on the final wires
check-clock: $(BUILD)/4_cts.odb $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	$(call run_logged,$(PNR_ENV) FLOW_PARASITICS=placement FLOW_INPUT=$(BUILD)/4_cts.odb $(PNR) scripts/check_clock.tcl,$(LOGS)/check_clock_cts.log)
	$(call run_logged,$(PNR_ENV) FLOW_PARASITICS=$(BUILD)/6_final.spef FLOW_INPUT=$(BUILD)/6_final.odb $(PNR) scripts/check_clock.tcl,$(LOGS)/check_clock_final.log)
	@grep -h "^check\|^clock_\|^port_" $(LOGS)/check_clock_cts.log $(LOGS)/check_clock_final.log

# checks on the layout
flow-ci: $(BUILD)/3_1_global.odb
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/3_1_global.odb $(PNR) scripts/check_flow.tcl,$(LOGS)/check_flow_func.log)
	$(call run_logged,$(PNR_ENV) FLOW_SDC=$(SDC_SHIFT) FLOW_INPUT=$(BUILD)/3_1_global.odb $(PNR) scripts/check_flow.tcl,$(LOGS)/check_flow_shift.log)
	@grep -h "^check" $(LOGS)/check_flow_func.log $(LOGS)/check_flow_shift.log

check-floorplan: $(BUILD)/2_1_floorplan.odb $(BUILD)/3_place.odb
	$(call run_logged,$(PNR_ENV) FLOW_CHECK=floorplan FLOW_INPUT=$(BUILD)/2_1_floorplan.odb $(PNR) scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	$(call run_logged,$(PNR_ENV) FLOW_CHECK=placed FLOW_INPUT=$(BUILD)/3_place.odb $(PNR) scripts/check_floorplan.tcl,$(LOGS)/check_placed.log)
	@grep -h "^check" $(LOGS)/check_floorplan.log $(LOGS)/check_placed.log

staging-report: $(BUILD)/3_place.odb
	$(call run_logged,$(PNR_ENV) FLOW_INPUT=$(BUILD)/3_place.odb $(PNR) scripts/staging_report.tcl,$(LOGS)/staging_report.log)
	@grep -h "^staging_\|^design_" $(LOGS)/staging_report.log | tee $(BUILD)/staging_report.txt

# equivalence of the placed netlist and the RTL, with scan held off; the
# checker refuses paths through links, so it runs in the real folder
EQUIV_DIR = $(realpath $(BUILD))/equiv
SS_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

equiv: $(BUILD)/3_place.v $(BUILD)/1_synth.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(LOGS)
	$(call run_logged,$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out -o $(EQUIV_DIR)/in/reference.v $(RTL),$(LOGS)/equiv_reference.log)
	python3 scripts/remove_port.py scan_out $(BUILD)/3_place.v $(EQUIV_DIR)/in/placed.v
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

# accept-to-tile-write latency, white-box, in the four-state simulator
SIM := poppy sim
latency:
	@mkdir -p build/latency
	$(SIM) $(RTL) macros/*.v scripts/latency_tb.sv --top latency_tb > build/latency/latency.log 2>&1 || { tail -20 build/latency/latency.log; exit 1; }
	@grep -h "^FIGURE\|^LATENCY" build/latency/latency.log
