# synthesis gatesyn, layout laypnr, simulation poppy, equivalence eqcheck
SYNTH := gatesyn
PNR := laypnr
SIM := poppy sim
SIM_VERILATE := poppy verilate
EQCHECK := eqcheck
THREADS := 8

# versions, part of every stage's key
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)

# synthesis into $(1): netlist synth.v, reports and the stages for the equivalence check
define run_synth
mkdir -p $(1)
$(SYNTH) tools/synth.tcl lanes=$(LANES) out=$(1) sdc=constraints/ulse_func.sdc threads=$(THREADS) \
  $(addprefix rtl=,$(RTL)) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

# one layout stage: $(1) script, $(2) log
define run_pnr
BUILD_DIR=$(BUILD) $(PNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# floorplan check of layout $(1)
define run_floorplan_check
LAYOUT=$(1) $(PNR) -exit scripts/floorplan_check 2>&1 | grep -v "^read \|^generated-by"; exit $${PIPESTATUS[0]}
endef

# hold buffers by class, scripts/hold_classes: $(1) pass, $(2) layout, $(3) output, its log beside it
define run_hold_classes
HOLD_PASS=$(1) HOLD_LAYOUT=$(2) HOLD_OUT=$(3) HOLD_BUFFERS=$(BUILD)/hold_buffers.txt $(PNR) -threads $(THREADS) -exit scripts/hold_classes \
  > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# equivalence of netlist $(2) with the RTL, in folder $(1) under the build, with job lines $(3)
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with its inputs below. The
# RTL holds an x constant (gatesyn ref's findings), so an x of the RTL may take any value. The layout rewires
# scan_out to the chains, so the port leaves the reference and the netlist's copy alike.
LIBERTY = $(shell tclsh <<< 'source flow/platform.tcl; puts $$liberty_files')
EQUIV_BUDGET ?= 1800
define run_equiv
dir=$$(readlink -f $(BUILD))/$(1); rm -rf $$dir; mkdir -p $$dir/in; \
$(SYNTH) ref --top ulse $(addprefix --lib ,$(LIBERTY)) -G LANES=$(LANES) -o $$dir/in/ref.v --remove-port scan_out \
  --findings $$dir/in/ref.findings $(RTL) > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
perl -0pe 's{(module\s+ulse\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}se; \
  s{\boutput\s+(\[\d+:0\]\s+)?scan_out\s*;}{wire $$1scan_out;}' $(2) > $$dir/in/netlist.v; \
grep -q "^ *wire \[[0-9]*:0\] scan_out;" $$dir/in/netlist.v || { echo "no scan_out port in $(2)"; exit 1; }; \
cp -r $(BUILD)/synth_stages $$dir/in/stages; \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: ulse"; \
  echo "verilog_design2_top: ulse"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIBERTY)))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk_core, clk_cfg]"; \
  echo "control_rule: off"; \
  echo "hints: [in/stages]"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
  echo "report_json: report.json"; \
  $(if $(3),echo "$(3)";) } > $$dir/job.yaml; \
cd $$dir && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; grep "Verdict" eqcheck.log; exit $$status
endef
comma := ,
space := $(subst ,, )
include tools/sim.mk
