SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := zevio_tex
PLATFORM_DIR ?= $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7 /opt/orfs/flow/platforms/asap7))
ifeq ($(PLATFORM_DIR),)
$(error the ASAP7 platform is in neither $$FLOW_HOME/platforms/asap7 nor /opt/orfs/flow/platforms/asap7)
endif

# packages first, then the units
RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
BUILD := build/flow
LOGS := $(BUILD)/logs
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all synth floorplan place flow-ci equiv early check-floorplan staging-report latency ci function clean FORCE
all: place check-floorplan staging-report

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_place.odb

# a stage is redone when the content of its inputs changes: each has a sum
# file that is rewritten only when the sums of its inputs differ
define checksum
	@mkdir -p $(@D)
	@{ echo "$(strip $2)"; sha256sum $(filter-out FORCE,$1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/1_synth.sum: $(RTL) tools/synth.tcl $(SDC_FUNC) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOP) $(RTL) $(TOOL_VERSIONS))

$(BUILD)/2_1_floorplan.sum: $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/scan.tcl FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

$(BUILD)/2_3_pdn.sum: $(BUILD)/2_2_scan.odb flow/setup.tcl flow/pdn.tcl FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

$(BUILD)/3_1_global.sum: $(BUILD)/2_3_pdn.odb flow/setup.tcl flow/scan.tcl flow/global_place.tcl $(SDC_FUNC) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

$(BUILD)/3_place.sum: $(BUILD)/3_1_global.odb flow/setup.tcl flow/place.tcl $(SDC_FUNC) FORCE
	$(call checksum,$^,$(PLATFORM_DIR) $(TOOL_VERSIONS))

# the sign-off command reads the placed layout for its early checks
early: $(BUILD)/3_place.def
	@test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

# the testbench, its coverage and mutants in the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# what every landing must pass
ci: function
	$(MAKE) latency place flow-ci check-floorplan staging-report equiv early

clean:
	rm -rf $(BUILD)

FORCE:

include tools/tools.mk
