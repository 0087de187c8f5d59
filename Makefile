SHELL := /bin/bash
.DEFAULT_GOAL := all

LANES ?= 4
BUILD ?= build/ulse
RTL ?= $(sort $(wildcard rtl/*.v))

include tools/tools.mk
include tools/route.mk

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

LAYOUT_STAGES := 1_floorplan 2_macros 3_taps 4_pins 5_grid 6_scan 7_global_place 7a_clone 7b_stitch 8_repair 9_detail_place 10_repair_timing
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

# clock trees to the finished layout
# these stages time both modes at both corners, so their keys also hold the shift constraints and the shared
# corner and report scripts. Each stage leaves a line of figures in its .rpt.
ROUTE_STAGES := 11_cts 11a_restitch 12_cts_repair 13_global_route 14_detail_route 15_eco 16_finish
ROUTE_INPUTS := flow/platform.tcl flow/scenes.tcl flow/parasitics.tcl flow/extract.tcl flow/stage_report.tcl constraints/ulse_func.sdc constraints/ulse_shift.sdc
define route_stage
$(1)_KEY := $$(call key,$(call stage_script,$(1)) $(ROUTE_INPUTS),$$($(previous)_KEY) $(CTS_ARGS) $(HOLD_REPAIR_ARGS))
$(1)_STAMP := $(STAMPS)/$(1).$$($(1)_KEY)
$$($(1)_STAMP): | $$($(previous)_STAMP)
	@rm -f $(STAMPS)/$(1).*
	$$(call run_pnr,$(call stage_script,$(1)),$(BUILD)/$(1).log)
	@cat $(BUILD)/$(1).rpt
	@touch $$@
previous := $(1)
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage,$(stage))))

REPORT_KEY := $(call key,flow/report_place.tcl flow/picture.tcl,$(10_repair_timing_KEY))
REPORT_STAMP := $(STAMPS)/report.$(REPORT_KEY)

# a stamp whose stage output is gone counts as missing
$(foreach stage,$(LAYOUT_STAGES) $(ROUTE_STAGES),$(if $(wildcard $(BUILD)/$(stage).odb),,$(shell rm -f $(STAMPS)/$(stage).*)))
$(if $(wildcard $(BUILD)/synth.v),,$(shell rm -f $(STAMPS)/synth.*))
$(if $(wildcard $(BUILD)/final.gds),,$(shell rm -f $(STAMPS)/gds.*))
$(if $(wildcard $(BUILD)/views/ulse_ff.lib),,$(shell rm -f $(STAMPS)/views.*))
$(if $(wildcard $(BUILD)/route.png),,$(shell rm -f $(STAMPS)/route_picture.*))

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

# gds
# the memories have LEF views only, so their cells stay empty in the stream. KLayout finds the LEFs relative to
# the DEF's folder, so the technology file is made there.
GDS_STAMP := $(STAMPS)/gds.$(16_finish_KEY)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEF_FILES = $(shell tclsh <<< 'source flow/platform.tcl; puts $$lef_files')
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(GDS_STAMP): | $(16_finish_STAMP)
	@rm -f $(STAMPS)/gds.*
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/ulse.lyt --lef-files $(LEF_FILES) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ulse -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/ulse.lyt \
	  -rd out_file=$(BUILD)/final.gds -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@touch $@

# hand-off views
# each timing view is written in a session of its own corner
VIEWS_KEY := $(call key,flow/timing_view.tcl flow/abstract.tcl flow/scenes.tcl flow/parasitics.tcl flow/extract.tcl,$(16_finish_KEY))
VIEWS_STAMP := $(STAMPS)/views.$(VIEWS_KEY)
$(VIEWS_STAMP): | $(16_finish_STAMP)
	@rm -f $(STAMPS)/views.*
	VIEW_CORNER=ss $(call run_pnr,flow/timing_view.tcl,$(BUILD)/views_ss.log)
	VIEW_CORNER=ff $(call run_pnr,flow/timing_view.tcl,$(BUILD)/views_ff.log)
	$(call run_pnr,flow/abstract.tcl,$(BUILD)/views_abstract.log)
	@touch $@

# the model check must refuse a model that has lost the arcs of one output
.PHONY: test-view-check
test-view-check: views
	rm -rf $(BUILD)/view_check_cut && mkdir -p $(BUILD)/view_check_cut
	LIBERTY=$(BUILD)/views/ulse_ss.lib BAD_LIBERTY=$(BUILD)/view_check_cut/ulse_ss.lib tclsh tests/cases/cut_output_arc.tcl
	! VIEW_CHECK_DIR=$(BUILD)/view_check_cut scripts/view_check $(BUILD)/view_check_cut/ulse_ss.lib \
	  $(BUILD)/views/ulse_ff.lib $(BUILD)/final.v $(BUILD)/16_finish.spef > $(BUILD)/view_check_cut/check.log 2>&1
	grep "^MISS  SS east out setup: timed in only one of the model and the block: tx_data\[0\]$$" $(BUILD)/view_check_cut/check.log

# routed picture
ROUTE_PICTURE_KEY := $(call key,flow/route_picture.tcl,$(16_finish_KEY))
ROUTE_PICTURE_STAMP := $(STAMPS)/route_picture.$(ROUTE_PICTURE_KEY)
$(ROUTE_PICTURE_STAMP): | $(16_finish_STAMP)
	@rm -f $(STAMPS)/route_picture.*
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) openroad -exit flow/route_picture.tcl > $(BUILD)/route_picture.log 2>&1 || { tail -20 $(BUILD)/route_picture.log; exit 1; }
	@touch $@

.PHONY: all route gds views
all: place gds views $(ROUTE_PICTURE_STAMP)
route: $(16_finish_STAMP)
gds: $(GDS_STAMP)
views: $(VIEWS_STAMP)

.PHONY: synth floorplan place check-floorplan test-floorplan-check
synth: $(SYNTH_STAMP)
floorplan: $(6_scan_STAMP)
place: $(REPORT_STAMP)

# the placed layout keeps the chains of the stitch after global placement
check-floorplan: place
	SCAN_CHAINS=$(BUILD)/scan_chains_placed.txt $(call run_floorplan_check,$(BUILD)/10_repair_timing.odb)

# the check must refuse a layout whose first frame-buffer macro is turned
test-floorplan-check: place
	LAYOUT=$(BUILD)/10_repair_timing.def BAD_LAYOUT=$(BUILD)/turned_macro.def \
	  QT_QPA_PLATFORM=offscreen openroad -exit tests/cases/turned_macro.tcl > $(BUILD)/turned_macro.log 2>&1
	! SCAN_CHAINS=$(BUILD)/scan_chains_placed.txt LAYOUT=$(BUILD)/turned_macro.def openroad -exit scripts/floorplan_check > $(BUILD)/turned_macro_check.log 2>&1
	grep "^MISS  frame_buffer_pairs" $(BUILD)/turned_macro_check.log

# the chains that the routed layout hands on, as scan_chains.txt lists them, against the chain rules; the stitch
# after the clock trees sets them, and routing only adds hold cells on the links
.PHONY: check-chains test-chain-check
check-chains: route
	$(call run_floorplan_check,$(BUILD)/11a_restitch.odb)

# the check must refuse a chain that shifts from clk_cfg into clk_core without its lockup latch
test-chain-check: route
	LAYOUT=$(BUILD)/11a_restitch.def BAD_LAYOUT=$(BUILD)/bypassed_lockup.def \
	  openroad -exit tests/cases/bypassed_lockup.tcl > $(BUILD)/bypassed_lockup.log 2>&1
	! LAYOUT=$(BUILD)/bypassed_lockup.def openroad -exit scripts/floorplan_check > $(BUILD)/bypassed_lockup_check.log 2>&1
	grep "^MISS  scan_chains .*clk_cfg to clk_core at" $(BUILD)/bypassed_lockup_check.log

# equivalence with the RTL: the synthesised netlist, and the placed and routed ones in functional mode
# a register copy made for fanout powers up apart from its original, which no proof from a free start can settle.
# scripts/fold_copies checks that each copy takes its original's data, clock and scan enable, and folds it into the
# original, so that the proof covers the layout from its first clock edge on.
.PHONY: equiv-synth equiv-place equiv-route test-fold-copies
equiv-synth: synth
	$(call run_equiv,equiv_synth,$(BUILD)/synth.v)

equiv-place: place
	scripts/fold_copies $(BUILD)/10_repair_timing.def $(BUILD)/10_repair_timing_folded.v > $(BUILD)/fold_place.log 2>&1 || \
	  { tail -20 $(BUILD)/fold_place.log; exit 1; }
	grep "^fold_copies" $(BUILD)/fold_place.log
	$(call run_equiv,equiv_place,$(BUILD)/10_repair_timing_folded.v,constants: {scan_en: 0})

equiv-route: route
	scripts/fold_copies $(BUILD)/final.def $(BUILD)/final_folded.v > $(BUILD)/fold_route.log 2>&1 || \
	  { tail -20 $(BUILD)/fold_route.log; exit 1; }
	grep "^fold_copies" $(BUILD)/fold_route.log
	$(call run_equiv,equiv_route,$(BUILD)/final_folded.v,constants: {scan_en: 0})

# the fold must refuse a copy whose data input has moved to another net
test-fold-copies: route
	LAYOUT=$(BUILD)/final.def BAD_LAYOUT=$(BUILD)/miswired_copy.def \
	  openroad -exit tests/cases/miswired_copy.tcl > $(BUILD)/miswired_copy.log 2>&1
	! scripts/fold_copies $(BUILD)/miswired_copy.def $(BUILD)/miswired_copy.v > $(BUILD)/miswired_copy_fold.log 2>&1
	grep "^fold_copies: fail, 1 copies differ" $(BUILD)/miswired_copy_fold.log

# hold buffers by the end that they serve, with those ends' hold before repair (after the scan chains are stitched
# anew on the clock trees); the table goes into runs/hold_recovery.rst
.PHONY: hold-classes test-hold-classes
hold-classes: route
	$(call run_hold_classes,buffers,$(BUILD)/16_finish.odb,$(BUILD)/hold_buffers.txt)
	$(call run_hold_classes,slack,$(BUILD)/11a_restitch.odb,$(BUILD)/hold_classes.txt)
	sed -n '/^class /,$$p' $(BUILD)/hold_classes.txt.log | tee $(BUILD)/hold_classes.rpt

# the classification must refuse a layout without hold buffers
test-hold-classes: route
	! $(call run_hold_classes,buffers,$(BUILD)/9_detail_place.odb,$(BUILD)/hold_buffers_none.txt)
	grep "^hold_classes: no hold buffers in" $(BUILD)/hold_buffers_none.txt.log

# continuous integration
# the testbench with coverage and mutants, the layout through detailed routing with its gate and proof, and the
# early sign-off of the placed design
.PHONY: ci ci-function ci-layout
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	signoff run signoff/ulse.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	scripts/lost_saturation
	$(MAKE) test-lost-saturation
	$(MAKE) test-assert-reset
	$(MAKE) assert-reset

# the LOST saturation run must fail on RTL whose LOST counter wraps
.PHONY: test-lost-saturation
test-lost-saturation:
	rm -rf $(BUILD)/lost_wraps && mkdir -p $(BUILD)/lost_wraps && cp rtl/*.v $(BUILD)/lost_wraps/
	patch -s -p1 -d $(BUILD)/lost_wraps < tests/cases/lost_wraps.patch
	! scripts/lost_saturation $(BUILD)/lost_wraps/*.v > $(BUILD)/lost_wraps/check.log 2>&1
	grep "^lost_saturation: fail" $(BUILD)/lost_wraps/check.log

# no RTL assertion fires from a random start, before or after the resets act
.PHONY: assert-reset test-assert-reset
assert-reset:
	scripts/assert_reset

# the check must fail on RTL with an assertion that no reset guards
test-assert-reset:
	rm -rf $(BUILD)/ungated_assertion && mkdir -p $(BUILD)/ungated_assertion && cp rtl/*.v $(BUILD)/ungated_assertion/
	patch -s -p1 -d $(BUILD)/ungated_assertion < tests/cases/ungated_assertion.patch
	! scripts/assert_reset $(BUILD)/ungated_assertion/*.v > $(BUILD)/ungated_assertion/check.log 2>&1
	grep "^  ulse_east.v:[0-9]* in .*u_east: " $(BUILD)/ungated_assertion/check.log

ci-layout: route check-floorplan test-floorplan-check equiv-synth equiv-route test-fold-copies hold-classes test-hold-classes check-chains test-chain-check
	scripts/flow_gate $(BUILD)/final.def $(BUILD)/16_finish.spef $(BUILD)/16_finish_drc.rpt
	signoff run signoff/ulse.toml -j 8 --early $(BUILD)/10_repair_timing.def --out build/signoff/ci_early

# sign-off: every check of the sign-off command, then the project's own scripts for the targets it does not
# measure; every one runs, and any failure fails the target
OWN_CHECKS := \
  "scripts/stage_table $(BUILD)/final.def $(BUILD)/16_finish.spef" \
  "scripts/fanout $(BUILD)/final.def" \
  "scripts/latency $(BUILD)/final.v" \
  "scripts/slvt_share $(BUILD)/final.def" \
  "scripts/scan_shift $(BUILD)/final.v" \
  "scripts/reset_sim" \
  "scripts/lost_saturation" \
  "scripts/flow_gate $(BUILD)/final.def $(BUILD)/16_finish.spef $(BUILD)/16_finish_drc.rpt" \
  "scripts/view_check $(BUILD)/views/ulse_ss.lib $(BUILD)/views/ulse_ff.lib $(BUILD)/final.v $(BUILD)/16_finish.spef"

.PHONY: signoff own-checks
# the whole sign-off run writes its figures to runs/signoff.csv (--record), at four jobs as the earlier whole
# runs were made.
signoff: all
	status=0; \
	signoff run signoff/ulse.toml -j 4 --record --out build/signoff/ulse || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# cells, flops and area of each part at LANES lanes, for the plan's size table
.PHONY: part-sizes
part-sizes:
	mkdir -p $(BUILD)/parts
	$(SYNTH) tools/synth_parts.tcl lanes=$(LANES) out=$(BUILD)/parts sdc=constraints/ulse_func.sdc threads=4 \
	  $(addprefix rtl=,$(RTL)) > $(BUILD)/parts/synth.log 2>&1 || { tail -20 $(BUILD)/parts/synth.log; exit 1; }
	scripts/part_sizes $(BUILD)/parts/synth_paths.v $(BUILD)/parts/synth_cells.rpt | tee $(BUILD)/parts/part_sizes.txt

# clock insertion, port skew and crossing window of the routed block, one corner a session (integration notes)
.PHONY: clock-report
clock-report: route
	for corner in ss tt ff; do \
	  scripts/clock_report $(BUILD)/final.v $(BUILD)/16_finish.spef $$corner > $(BUILD)/clock_report_$$corner.txt || exit 1; \
	done
	tail -n 3 $(BUILD)/clock_report_*.txt

# the release bars, on the build that make signoff left
.PHONY: release
release:
	signoff run signoff/ulse.toml -j 4 --release --out build/signoff/release

own-checks: all views check-floorplan check-chains equiv-route test-view-check
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $$check || { echo "== failed: $$check"; status=1; }; \
	done; \
	exit $$status
