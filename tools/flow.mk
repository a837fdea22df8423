# Tool command lines of the haarlem_ce flow; flow/flow.mk holds the targets

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
PICTURE_TOOL ?= openroad
EQUIV_TOOL ?= eqcheck

# Synthesis: $(1) file list, $(2) output folder
run_synth = $(SYNTH_TOOL) tools/synth.tcl $(2) $(SDC_FUNC) $(1) > $(2)/synth.log 2>&1

# Layout stage: $(1) stage script name, $(2) log
run_stage = RESULTS_DIR=$(FLOW_BUILD) NETLIST=$(SYNTH_NETLIST) SDC=$(SDC_FUNC) \
  $(LAYOUT_TOOL) -no_splash -exit flow/$(1).tcl > $(2) 2>&1

# Pictures: the layout without a window, the heat map from a session with one, as only
# the windowed session fills the heat maps and only the other can save an image
run_picture = RESULTS_DIR=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
  $(PICTURE_TOOL) -no_splash -threads 4 -exit flow/picture.tcl > $(1) 2>&1
run_picture_routed = RESULTS_DIR=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
  $(PICTURE_TOOL) -no_splash -threads 4 -exit flow/picture_routed.tcl > $(1) 2>&1
run_heat_map = RESULTS_DIR=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
  $(PICTURE_TOOL) -no_splash -threads 4 -gui flow/congestion.tcl > $(1) 2>&1

# Equivalence checks
# The checker refuses paths through links and inputs in its own folder, so each job runs
# in the real build folder with its inputs copied one level down, Liberty unpacked.
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_LIB)/asap7sc7p5t_,SEQ_$(vt)_SS_nldm_220123.lib \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz)) \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(ASAP7_LIB)/fakeram7_256x256.lib $(ASAP7_LIB)/fakeram_256x128.lib

# $(1) job folder
define equivalence_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	for lib in $(EQUIV_LIBS); do case $$lib in *.gz) gzip -dc $$lib > $(1)/in/$$(basename $$lib .gz);; \
	  *) cp $$lib $(1)/in/;; esac; done
endef

# $(1) job folder, then the job's own lines
define equivalence_job
	{ echo "verilog_design1_top: 'haarlem_ce'"; \
	  echo "verilog_design2_top: 'haarlem_ce'"; \
	  echo "liberty_files: [$$(cd $(1) && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'equivalence.json'"; } > $(1)/job.yaml
endef

# The synthesized netlist against the RTL, guided by the stages of synthesis
define run_equivalence
	$(call equivalence_inputs,$(EQUIV_DIR))
	cp -r $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/
	$(call equivalence_job,$(EQUIV_DIR))
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/haarlem_ce.v', 'in/reference.v.boxes']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; } >> $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && { $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1 || \
	  { mv equivalence.log failed.log; tail -n 5 failed.log; exit 1; }; }
endef

# The placed netlist, with its scan chains, against the synthesized one, register by
# register with scan_en low. Both lose the scan_out port, which only the placed one drives.
define run_equivalence_placed
	$(call equivalence_inputs,$(EQUIV_PLACED_DIR))
	perl -0pe 's/,\s*scan_out\);/);/; s/\n\s*output \[15:0\] scan_out;/\n  wire [15:0] scan_out;/' \
	  $(SYNTH_NETLIST) > $(EQUIV_PLACED_DIR)/in/synthesized.v
	perl -0pe 's/,\s*scan_out\);/);/; s/\n\s*output \[15:0\] scan_out;/\n  wire [15:0] scan_out;/' \
	  $(PLACED_NETLIST) > $(EQUIV_PLACED_DIR)/in/placed.v
	$(call equivalence_job,$(EQUIV_PLACED_DIR))
	{ echo "input_paths:"; \
	  echo "  - ['in/synthesized.v']"; \
	  echo "  - ['in/placed.v']"; \
	  echo "registers: paired"; \
	  echo "constants: {scan_en: 0}"; } >> $(EQUIV_PLACED_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_PLACED_DIR)) && { $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1 || \
	  { mv equivalence.log failed.log; tail -n 5 failed.log; exit 1; }; }
endef

# Layout stages after placement, which time both modes: $(1) stage script name, $(2) log
run_mode_stage = RESULTS_DIR=$(FLOW_BUILD) SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
  $(LAYOUT_TOOL) -no_splash -exit flow/$(1).tcl > $(2) 2>&1

# Clock tree report: $(1) database, $(2) report, $(3) SPEF or nothing for placement estimates
run_clock_report = DATABASE=$(1) REPORT=$(2) SDC=$(SDC_FUNC) $(if $(3),SPEF=$(3)) \
  $(LAYOUT_TOOL) -no_splash -exit scripts/clock_report.tcl > $(basename $(2)).log 2>&1
