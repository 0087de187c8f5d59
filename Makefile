SHELL := /bin/bash
.DEFAULT_GOAL := place

LANES ?= 3
BUILD ?= build/ulse
RTL ?= $(sort $(wildcard rtl/*.v))

include tools/tools.mk

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD flow installation that holds platforms/asap7)
endif

# stage keys
# a stage's stamp is named after a hash of its inputs' content, its settings and the previous stage's key, so
# a checkout with an older build redoes exactly the stages whose inputs changed, whatever the file dates.
key = $(shell { echo '$(2)'; for file in $(1); do echo "$$file"; cat "$$file"; done; } | sha256sum | cut -c1-16)
STAMPS := $(BUILD)/stamps

SYNTH_KEY := $(call key,$(RTL) constraints/ulse_func.sdc tools/synth.tcl tools/tools.mk flow/platform.tcl,$(LANES) $(TOOL_VERSIONS))
SYNTH_STAMP := $(STAMPS)/synth.$(SYNTH_KEY)

LAYOUT_STAGES := 1_floorplan 2_macros 3_taps 4_pins 5_grid 6_scan 7_global_place 8_repair 9_detail_place 10_repair_timing
stage_script = flow/$(word 2,$(subst _, ,$(1)))$(if $(word 3,$(subst _, ,$(1))),_$(word 3,$(subst _, ,$(1)))).tcl

previous := SYNTH
define layout_stage
$(1)_KEY := $$(call key,$(call stage_script,$(1)) flow/platform.tcl constraints/ulse_func.sdc,$$($(previous)_KEY))
$(1)_STAMP := $(STAMPS)/$(1).$$($(1)_KEY)
$$($(1)_STAMP): | $$($(previous)_STAMP)
	@rm -f $(STAMPS)/$(1).*
	$$(call run_pnr,$(call stage_script,$(1)),$(BUILD)/$(1).log)
	@touch $$@
previous := $(1)
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

REPORT_KEY := $(call key,flow/report_place.tcl flow/picture.tcl,$(10_repair_timing_KEY))
REPORT_STAMP := $(STAMPS)/report.$(REPORT_KEY)

# a stamp whose stage output is gone counts as missing
$(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(BUILD)/$(stage).odb),,$(shell rm -f $(STAMPS)/$(stage).*)))
$(if $(wildcard $(BUILD)/synth.v),,$(shell rm -f $(STAMPS)/synth.*))

# synthesis
$(SYNTH_STAMP):
	@mkdir -p $(STAMPS)
	@rm -f $(STAMPS)/synth.*
	$(call run_synth,$(BUILD))
	@touch $@

# placed timing, picture and floorplan check
$(REPORT_STAMP): | $(10_repair_timing_STAMP)
	@rm -f $(STAMPS)/report.*
	$(call run_pnr,flow/report_place.tcl,$(BUILD)/report_place.log)
	head -3 $(BUILD)/place_timing.rpt
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	@touch $@

.PHONY: synth floorplan place check-floorplan test-floorplan-check
synth: $(SYNTH_STAMP)
floorplan: $(6_scan_STAMP)
place: $(REPORT_STAMP)

check-floorplan: place
	$(call run_floorplan_check,$(BUILD)/10_repair_timing.odb)

# the check must refuse a layout whose first frame-buffer macro is turned
test-floorplan-check: place
	LAYOUT=$(BUILD)/10_repair_timing.def BAD_LAYOUT=$(BUILD)/turned_macro.def \
	  QT_QPA_PLATFORM=offscreen openroad -exit tests/cases/turned_macro.tcl > $(BUILD)/turned_macro.log 2>&1
	! LAYOUT=$(BUILD)/turned_macro.def openroad -exit scripts/floorplan_check > $(BUILD)/turned_macro_check.log 2>&1
	grep "^MISS  frame_buffer_pairs" $(BUILD)/turned_macro_check.log

# equivalence with the RTL: the synthesised netlist, and the placed one in functional mode
.PHONY: equiv-synth equiv-place
equiv-synth: synth
	$(call run_equiv,equiv_synth,$(BUILD)/synth.v)

equiv-place: place
	$(call run_equiv,equiv_place,$(BUILD)/10_repair_timing.v,constants: {scan_en: 0})

# continuous integration: the layout as far as it goes, its checks and proof, and the early sign-off
.PHONY: ci
ci: check-floorplan test-floorplan-check equiv-place
	signoff run signoff/ulse.toml --only lock,design,bench
	signoff run signoff/ulse.toml --early $(BUILD)/10_repair_timing.def
