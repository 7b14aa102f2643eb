CHECKS := build/checks$(SUFFIX)
CHECK_NETLIST ?= $(BUILD)/6_final.v
CHECK_SYNTH_NETLIST ?= $(BUILD)/1_synth.v
CHECK_PLATFORM ?= $(PLATFORM_DIR)
CHECK_TIMEOUT := 900

CELL_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
	$(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
MACRO_LIBERTY = $(CHECK_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
CHECK_LEF = $(addprefix $(CHECK_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x64.lef fakeregfile_128x64.lef)

# the kit's RVT models, onto which the LVT and SLVT cells are mapped at run time
KIT_MODELS = $(addprefix $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v \
	AO_RVT_TT_201020.v OA_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
gate_models = $1/cells.v $(addprefix -v ,$(KIT_MODELS)) tb/tex_activity_pkg.sv macros/fakeram_256x64.v macros/fakeregfile_128x64.v

POPPY_SIM := timeout $(CHECK_TIMEOUT) poppy sim --threads 4
POPPY_GATES := $(POPPY_SIM) -nospecify --timescale 1ns/1ps

# the checks read the flow's results as they are and never rebuild them
define need_netlist
	@for file in $1; do test -f $$file || { echo "$$file is missing: build the layout first"; exit 1; }; done
endef

define cell_models
	@mkdir -p $1
	python3 -B scripts/cell_models.py --kit $(KIT_MODELS) $(CHECK_PLATFORM)/verilog/stdcell/empty.v --output $1/cells.v $2
endef

.PHONY: scan-sim reset-sim staging-netlist

scan-sim:
	$(call need_netlist,$(CHECK_NETLIST))
	@mkdir -p $(CHECKS)/scan
	python3 -B scripts/scan_chains.py $(CHECK_NETLIST) --liberty $(CELL_LIBERTY) --plusargs $(CHECKS)/scan/chains.args \
		> $(CHECKS)/scan/chains.log 2>&1 || { cat $(CHECKS)/scan/chains.log; exit 1; }
	@cat $(CHECKS)/scan/chains.log
	$(call cell_models,$(CHECKS)/scan,$(CHECK_NETLIST))
	$(POPPY_GATES) --top scan_shift_tb $(call gate_models,$(CHECKS)/scan) $(CHECK_NETLIST) scripts/scan_shift_tb.sv -f $(CHECKS)/scan/chains.args \
		> $(CHECKS)/scan/shift.log 2>&1 || { tail -30 $(CHECKS)/scan/shift.log; echo "failed, see $(CHECKS)/scan/shift.log"; exit 1; }
	@grep -h "^scan_chain\|^scan_shift" $(CHECKS)/scan/shift.log
	@grep -q "^scan_shift PASS" $(CHECKS)/scan/shift.log || { echo "no pass line in $(CHECKS)/scan/shift.log"; exit 1; }

# both runs start from X, and either one failing fails the target
reset-sim:
	$(call need_netlist,$(CHECK_NETLIST))
	$(call cell_models,$(CHECKS)/reset,$(CHECK_NETLIST))
	@status=0; \
	echo "reset_x on the RTL"; \
	$(POPPY_SIM) --top reset_x_tb $(RTL) tb/tex_activity_pkg.sv macros/*.v scripts/reset_x_tb.sv > $(CHECKS)/reset/rtl.log 2>&1 || status=1; \
	grep -h "reset_x" $(CHECKS)/reset/rtl.log; \
	grep -q "^reset_x PASS" $(CHECKS)/reset/rtl.log || status=1; \
	echo "reset_x on $(CHECK_NETLIST)"; \
	$(POPPY_GATES) --top reset_x_tb $(call gate_models,$(CHECKS)/reset) $(CHECK_NETLIST) scripts/reset_x_tb.sv > $(CHECKS)/reset/netlist.log 2>&1 || status=1; \
	grep -h "reset_x" $(CHECKS)/reset/netlist.log; \
	grep -q "^reset_x PASS" $(CHECKS)/reset/netlist.log || status=1; \
	test $$status -eq 0 || echo "failed, see $(CHECKS)/reset/rtl.log and $(CHECKS)/reset/netlist.log"; \
	exit $$status

staging-netlist:
	$(call need_netlist,$(CHECK_NETLIST) $(CHECK_SYNTH_NETLIST))
	@mkdir -p $(CHECKS)
	python3 -B scripts/check_staging_netlist.py $(CHECK_NETLIST) $(CHECK_SYNTH_NETLIST) --liberty $(CELL_LIBERTY) $(MACRO_LIBERTY) --lef $(CHECK_LEF) \
		--list $(CHECKS)/staging_instances.txt > $(CHECKS)/staging_netlist.log 2>&1 || { cat $(CHECKS)/staging_netlist.log; exit 1; }
	@cat $(CHECKS)/staging_netlist.log
