# Release 1.1: a functional ECO on the 1.0 layout. The frozen sources stay as they are; the
# patches in eco/ are applied to a copy, and the ECO works on the 1.0 routed database. The
# views of the ECO come from the flow's own targets, run again on the ECO's build folder, where
# these rules stay out.
ifndef ECO_VIEWS

ECO_SOURCE = $(BUILD)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BUILD = $(BUILD)/haarlem_ce_eco
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/haarlem_ce.v
ECO_RELEASE = 1.1

.PHONY: eco-source eco-vectors eco-bench eco-model-test eco-synth

# Patched copy of the tracked sources, made again when a source or a patch changes. The
# documents and run records stay out, so that editing them leaves the copy alone.
ECO_COPY_FILES = git ls-files | grep -v -E '^(eco/|doc/|runs/|README.rst|.ci/)'
ECO_VECTORS = $(BUILD)/eco/vectors

$(ECO_SOURCE)/.stamp: FORCE
	@files=$$($(ECO_COPY_FILES)); \
	if $(STAMP) check $@ $$files $(ECO_PATCHES); then echo "patched copy up to date"; else \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	  tar -cf - $$files eco/eco.mk | tar -xf - -C $(ECO_SOURCE) && \
	  for patch in $(ECO_PATCHES); do echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch || exit 1; done && \
	  $(STAMP) write $@ $$files $(ECO_PATCHES); fi

eco-source: $(ECO_SOURCE)/.stamp

# Vectors of the patched model, outside the copy, so that sign-off reads them from a folder
# that a new copy leaves in place
ECO_MODEL_SOURCES = $(addprefix $(ECO_SOURCE)/,$(MODEL_SOURCES))

eco-vectors: eco-source
	@if $(STAMP) check $(ECO_VECTORS)/.stamp $(ECO_MODEL_SOURCES); then echo "patched vectors up to date"; \
	else cd $(ECO_SOURCE) && $(PYTHON) model/vectors.py --out ../vectors && cd - > /dev/null && \
	  $(STAMP) write $(ECO_VECTORS)/.stamp $(ECO_MODEL_SOURCES); fi

# The bench and model tests of the patched copy, in the copy's own build folder
eco-bench: eco-source
	$(MAKE) -C $(ECO_SOURCE) bench

eco-model-test: eco-source
	$(MAKE) -C $(ECO_SOURCE) model-test

# Synthesis of the patched copy. The frozen RTL is synthesized again first, with the frozen
# settings, for the choices that built the 1.0 netlist; that run must give the 1.0 netlist
# byte for byte. The patched RTL is then built like it wherever its text is the same.
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_FROZEN_DIR = $(ECO_BUILD)/synth_frozen

$(ECO_BUILD)/eco_synth.stamp: $(ECO_SOURCE)/.stamp FORCE
	@$(call update_stamp,$@,$(RTL_FILES) $(ECO_RTL_FILES) tools/synth.tcl tools/eco_synth.tcl tools/eco.mk $(SDC_FUNC))

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/eco_synth.stamp $(SYNTH_NETLIST)
	rm -rf $@ $(ECO_FROZEN_DIR)
	mkdir -p $(ECO_SYNTH_DIR) $(ECO_FROZEN_DIR)
	printf '%s\n' $(RTL_FILES) > $(ECO_FROZEN_DIR)/files.f
	$(call run_eco_synth,$(ECO_FROZEN_DIR)/files.f,$(ECO_FROZEN_DIR))
	cmp $(ECO_FROZEN_DIR)/haarlem_ce.v $(SYNTH_NETLIST)
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/files.f
	$(call run_eco_synth,$(ECO_SYNTH_DIR)/files.f,$(ECO_SYNTH_DIR),$(ECO_FROZEN_DIR)/choices.txt)
	grep -h 'FLOW-040\|FLOW-063' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_NETLIST)

# Start: the routed 1.0 block that make builds, shown to be the released one by the checksums
# of its hand-off views against the manifest of release 1.0
ECO_START_MANIFEST = eco/release_1_0_manifest.tsv
ECO_START_CHECK = $(ECO_BUILD)/start_check.txt

$(ECO_START_CHECK): $(ECO_START_MANIFEST) $(HANDOFF_DIR)/MANIFEST.tsv eco/start_check.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff.py check $(HANDOFF_DIR) --release $(RELEASE_VERSION)
	$(PYTHON) eco/start_check.py $(ECO_START_MANIFEST) $(HANDOFF_DIR)/MANIFEST.tsv > $@.part; \
	  status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

$(HANDOFF_DIR)/MANIFEST.tsv: $(FINAL_DEF) $(FINAL_GDS) $(VIEW_MODELS) $(PIN_ORDER)
	$(MAKE) handoff

# Netlist change: the new logic of the patched synthesis against the frozen one, named as the
# routed 1.0 block names its nets
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_LIB)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/fakeram7_256x256.lib $(ASAP7_LIB)/fakeram_256x128.lib
ECO_CHANGE = $(ECO_BUILD)/change/change.tcl
ECO_START_DB = $(FINAL_DIR)/haarlem_ce.odb
ECO_LOG_DIR = $(ECO_BUILD)/logs

$(ECO_BUILD)/eco_change.stamp: $(ECO_BUILD)/eco_synth.stamp $(FLOW_BUILD)/final.stamp FORCE
	@$(call update_stamp,$@,$(ECO_BUILD)/eco_synth.stamp $(FLOW_BUILD)/final.stamp eco/netlist_change.py \
	  eco/changed_registers.txt)

$(ECO_CHANGE): $(ECO_BUILD)/eco_change.stamp $(ECO_SYNTH_NETLIST) $(FINAL_DEF)
	mkdir -p $(@D)
	$(PYTHON) eco/netlist_change.py --before $(SYNTH_NETLIST) --after $(ECO_SYNTH_NETLIST) \
	  --layout $(FINAL_DIR)/haarlem_ce.v --liberty $(ECO_LIBERTY) --changed eco/changed_registers.txt \
	  --tcl $@ --report $(@D)/change.txt

# The change, the scan chains and the spares on the routed 1.0 block, then repair on the
# extracted wires with the released cells held, and the flow's own fill
ECO_LAYOUT_SCRIPTS = eco/layout.tcl eco/spares.tcl eco/scan_insert.tcl $(MODE_SETTINGS)

$(ECO_BUILD)/eco_route.stamp: $(ECO_BUILD)/eco_change.stamp FORCE
	@$(call update_stamp,$@,$(ECO_BUILD)/eco_change.stamp $(ECO_LAYOUT_SCRIPTS))

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/eco_route.stamp $(ECO_CHANGE) $(ECO_START_DB) $(ECO_START_CHECK)
	rm -f $@
	mkdir -p $(ECO_LOG_DIR)
	START_DB=$(ECO_START_DB) START_CHAINS=$(FLOW_BUILD)/scan_chains.tsv CHANGE_TCL=$(ECO_CHANGE) \
	  $(call run_stage_at,$(ECO_BUILD),eco/layout.tcl,$(ECO_LOG_DIR)/layout.log)
	cat $(ECO_BUILD)/reports/eco_change_summary.txt

$(ECO_BUILD)/eco_repair.stamp: $(ECO_BUILD)/eco_route.stamp FORCE
	@$(call update_stamp,$@,$< eco/repair.tcl $(MODE_SETTINGS))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco_repair.stamp $(ECO_BUILD)/route.odb
	rm -f $@
	$(call run_stage_at,$(ECO_BUILD),eco/repair.tcl,$(ECO_LOG_DIR)/repair.log)

# A new fill clears the views made from the last one, which the flow's own targets then
# make again from it
$(ECO_BUILD)/eco_fill.stamp: $(ECO_BUILD)/eco_repair.stamp FORCE
	@$(call update_stamp,$@,$< flow/fill.tcl $(MODE_SETTINGS))

$(ECO_BUILD)/fill.odb: $(ECO_BUILD)/eco_fill.stamp $(ECO_BUILD)/eco.odb
	rm -rf $@ $(ECO_BUILD)/final $(ECO_BUILD)/views
	$(call run_stage_at,$(ECO_BUILD),flow/fill.tcl,$(ECO_LOG_DIR)/fill.log)

.PHONY: eco-change eco-route eco-fill
eco-change: $(ECO_CHANGE)
eco-route: $(ECO_BUILD)/route.odb
eco-fill: $(ECO_BUILD)/fill.odb

# The check must fail on a manifest with one digit changed
ECO_CASES_OUT ?= $(ECO_BUILD)/start_cases
check-eco-start-cases:
	mkdir -p $(ECO_CASES_OUT)
	$(PYTHON) eco/start_check.py $(ECO_START_MANIFEST) $(ECO_START_MANIFEST)
	sed '0,/\t[0-9a-f]\{64\}$$/s/\t\([0-9a-f]\{63\}\)[0-9a-f]$$/\t\1x/' $(ECO_START_MANIFEST) > $(ECO_CASES_OUT)/changed.tsv
	! $(PYTHON) eco/start_check.py $(ECO_START_MANIFEST) $(ECO_CASES_OUT)/changed.tsv > $(ECO_CASES_OUT)/changed.txt
	cat $(ECO_CASES_OUT)/changed.txt
	grep -q '^start check: FAIL (1 of ' $(ECO_CASES_OUT)/changed.txt

# Final views, GDS and hand-off of the ECO, by the flow's own targets on the ECO's folder. The
# fill of the ECO is taken as made, so that nothing before it is built there.
ECO_MAKE = $(MAKE) FLOW_BUILD=$(ECO_BUILD) ECO_VIEWS=1 RELEASE_VERSION=$(ECO_RELEASE) -o $(ECO_BUILD)/fill.odb

.PHONY: eco-layout eco-views eco-handoff check-eco-start-cases
eco-layout: $(ECO_BUILD)/fill.odb
	$(ECO_MAKE) final gds

eco-views: eco-layout
	$(ECO_MAKE) views

eco-handoff: eco-views
	$(ECO_MAKE) handoff check-handoff

# The project's own checks of the targets, on the ECO
.PHONY: eco-scan-shift eco-reset-check eco-floorplan eco-clock-corners eco-check-views eco-abutment eco-picture
eco-scan-shift: eco-layout
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_BUILD)/final/haarlem_ce.v SCAN_CHAINS=$(ECO_BUILD)/scan_chains.tsv \
	  DFT_BUILD=$(BUILD)/dft_eco

eco-reset-check: eco-source $(ECO_SYNTH_NETLIST)
	$(MAKE) -C $(ECO_SOURCE) x-check X_CHECK_NETLIST=../../haarlem_ce_eco/synth/haarlem_ce.v

eco-floorplan: eco-layout
	$(PYTHON) scripts/check_floorplan.py $(ECO_BUILD)/final/haarlem_ce.def --settings flow/settings.tcl \
	  --chains $(ECO_BUILD)/scan_chains.tsv

eco-clock-corners: eco-layout
	$(ECO_MAKE) clock-corners

eco-check-views: eco-views
	$(ECO_MAKE) check-views

eco-abutment: eco-views
	$(ECO_MAKE) check-abutment

eco-picture: eco-layout
	$(ECO_MAKE) picture-routed
endif
