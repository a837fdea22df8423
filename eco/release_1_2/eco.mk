# Release 1.2: a metal-only ECO on the routed 1.1 block. The 1.0 sources and the 1.1 patches stay
# as they are; the patches of this folder are applied to a copy of the 1.1 copy, and the layout
# change only reconnects spare cells that 1.1 placed. The views come from the flow's own targets,
# run again on this release's build folder, where these rules stay out.
ifndef ECO_VIEWS

ECO12_DIR = eco/release_1_2
ECO12_SOURCE = $(BUILD)/eco12/src
ECO12_VECTORS = $(BUILD)/eco12/vectors
ECO12_PATCHES = $(sort $(wildcard $(ECO12_DIR)/*.patch))
ECO12_BUILD = $(BUILD)/haarlem_ce_eco12
ECO12_SYNTH_DIR = $(ECO12_BUILD)/synth
ECO12_SYNTH_NETLIST = $(ECO12_SYNTH_DIR)/haarlem_ce.v
ECO12_LOG_DIR = $(ECO12_BUILD)/logs
ECO12_RELEASE = 1.2

.PHONY: eco12-source eco12-vectors eco12-bench eco12-model-test eco12-synth eco12-bench-1-1-rtl

# Patched copy of the 1.1 copy, made again when that copy or a patch of this release changes.
# A build folder inside the 1.1 copy stays out.
$(ECO12_SOURCE)/.stamp: $(ECO_SOURCE)/.stamp FORCE
	@if $(STAMP) check $@ $(ECO_SOURCE)/.stamp $(ECO12_PATCHES); then echo "release 1.2 copy up to date"; else \
	  rm -rf $(ECO12_SOURCE) && mkdir -p $(ECO12_SOURCE) && \
	  tar -C $(ECO_SOURCE) --exclude=./build --exclude=./.stamp -cf - . | tar -xf - -C $(ECO12_SOURCE) && \
	  for patch in $(ECO12_PATCHES); do echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO12_SOURCE) < $$patch || exit 1; done && \
	  $(STAMP) write $@ $(ECO_SOURCE)/.stamp $(ECO12_PATCHES); fi

eco12-source: $(ECO12_SOURCE)/.stamp

# Vectors of the 1.2 model, outside the copy, where sign-off reads them
ECO12_MODEL_SOURCES = $(addprefix $(ECO12_SOURCE)/,$(MODEL_SOURCES))

eco12-vectors: eco12-source
	@if $(STAMP) check $(ECO12_VECTORS)/.stamp $(ECO12_MODEL_SOURCES); then echo "release 1.2 vectors up to date"; \
	else cd $(ECO12_SOURCE) && $(PYTHON) model/vectors.py --out ../vectors && cd - > /dev/null && \
	  $(STAMP) write $(ECO12_VECTORS)/.stamp $(ECO12_MODEL_SOURCES); fi

eco12-bench: eco12-source
	$(MAKE) -C $(ECO12_SOURCE) bench

eco12-model-test: eco12-source
	$(MAKE) -C $(ECO12_SOURCE) model-test

# The new cases on the 1.1 RTL: the 1.1 copy with this release's model and test patches alone.
# reset_clk and coef_apb must fail there; the logs go to the run record.
ECO12_OLD_RTL_SOURCE = $(BUILD)/eco12/old_rtl
ECO12_OLD_RTL_RUNS = reset_clk coef_apb reset_apb

eco12-bench-1-1-rtl: eco-source
	rm -rf $(ECO12_OLD_RTL_SOURCE) && mkdir -p $(ECO12_OLD_RTL_SOURCE)
	tar -C $(ECO_SOURCE) --exclude=./build --exclude=./.stamp -cf - . | tar -xf - -C $(ECO12_OLD_RTL_SOURCE)
	for patch in $(filter-out %/rtl.patch,$(ECO12_PATCHES)); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO12_OLD_RTL_SOURCE) < $$patch || exit 1; done
	for run in $(ECO12_OLD_RTL_RUNS); do $(MAKE) -C $(ECO12_OLD_RTL_SOURCE) -k bench-$$run \
	  > $(ECO12_OLD_RTL_SOURCE)/$$run.log 2>&1; grep -h 'BENCH' $(ECO12_OLD_RTL_SOURCE)/$$run.log; done

# Synthesis of the 1.2 copy, built like the 1.1 copy's synthesis wherever the text is the same.
# It serves the equivalence of the reconnected netlist, and nothing of it enters the layout.
ECO12_RTL_FILES = $(addprefix $(ECO12_SOURCE)/,$(RTL_FILES))

$(ECO12_BUILD)/eco12_synth.stamp: $(ECO12_SOURCE)/.stamp FORCE
	@$(call update_stamp,$@,$(ECO12_RTL_FILES) tools/synth.tcl tools/eco_synth.tcl tools/eco.mk $(SDC_FUNC))

$(ECO12_SYNTH_NETLIST): $(ECO12_BUILD)/eco12_synth.stamp $(ECO_SYNTH_NETLIST)
	rm -rf $@
	mkdir -p $(ECO12_SYNTH_DIR)
	printf '%s\n' $(ECO12_RTL_FILES) > $(ECO12_SYNTH_DIR)/files.f
	$(call run_eco_synth,$(ECO12_SYNTH_DIR)/files.f,$(ECO12_SYNTH_DIR),$(ECO_SYNTH_DIR)/choices.txt)
	grep -h 'FLOW-040\|FLOW-063' $(ECO12_SYNTH_DIR)/synth.log

eco12-synth: $(ECO12_SYNTH_NETLIST)

# Start: the routed 1.1 block that make builds, shown to be the released one by the checksums of
# its hand-off views against the manifest of release 1.1
ECO12_START_MANIFEST = eco/release_1_1_manifest.tsv
ECO12_START_CHECK = $(ECO12_BUILD)/start_check.txt
ECO12_START_DEF = $(ECO_BUILD)/final/haarlem_ce.def

$(ECO12_START_CHECK): $(ECO12_START_MANIFEST) $(ECO_BUILD)/handoff/MANIFEST.tsv eco/start_check.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff.py check $(ECO_BUILD)/handoff --release $(ECO_RELEASE)
	$(PYTHON) eco/start_check.py $(ECO12_START_MANIFEST) $(ECO_BUILD)/handoff/MANIFEST.tsv > $@.part; \
	  status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

$(ECO_BUILD)/handoff/MANIFEST.tsv: $(ECO_BUILD)/fill.odb
	$(MAKE) eco-handoff

# Layout: the change reconnects spare cells of the routed 1.1 block, the changed nets alone are
# routed with every other net held, and their wiring is put into the released DEF. The route's
# own DEF must equal the patched one, so its database serves as this release's fill stage.
ECO12_CHANGE = $(ECO12_DIR)/change.tcl
ECO12_START_DB = $(ECO_BUILD)/final/haarlem_ce.odb
ECO12_ROUTE_SCRIPTS = $(addprefix $(ECO12_DIR)/,change_apply.tcl wires.tcl metal_route.tcl) $(LAYOUT_SETTINGS)
ECO12_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(ECO12_BUILD)/eco12_route.stamp: FORCE
	@$(call update_stamp,$@,$(ECO12_START_MANIFEST) $(ECO12_CHANGE) $(ECO12_ROUTE_SCRIPTS))

$(ECO12_BUILD)/route.def: $(ECO12_BUILD)/eco12_route.stamp $(ECO12_START_CHECK) $(ECO12_START_DB)
	rm -f $@ $(ECO12_BUILD)/route.odb
	mkdir -p $(ECO12_LOG_DIR)
	START_DB=$(ECO12_START_DB) CHANGE_TCL=$(ECO12_CHANGE) \
	  $(call run_stage_at,$(ECO12_BUILD),$(ECO12_DIR)/metal_route.tcl,$(ECO12_LOG_DIR)/metal_route.log) || \
	  { tail -5 $(ECO12_LOG_DIR)/metal_route.log; rm -f $@; exit 1; }
	cat $(ECO12_BUILD)/reports/metal_route_summary.txt

$(ECO12_BUILD)/spliced.def: $(ECO12_BUILD)/route.def $(ECO12_DIR)/def_splice.py
	$(PYTHON) $(ECO12_DIR)/def_splice.py $(ECO12_START_DEF) $< --changed $(ECO12_BUILD)/changed_nets.txt \
	  --out $@.part
	mv $@.part $@

# Nothing outside the changed nets may differ from the released DEF, and no new wire may sit
# above M7
$(ECO12_BUILD)/reports/def_compare.txt: $(ECO12_BUILD)/spliced.def $(ECO12_DIR)/def_compare.py
	$(PYTHON) $(ECO12_DIR)/def_compare.py $(ECO12_START_DEF) $< --changed $(ECO12_BUILD)/changed_nets.txt \
	  --lef $(ECO12_TECH_LEF) --top-layer M7 > $@.part; status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

# The route's database, taken as the fill stage of this release's folder; the views made from
# an earlier one go with it. The scan chains are those of 1.1, since no spare flop is used.
$(ECO12_BUILD)/fill.odb: $(ECO12_BUILD)/reports/def_compare.txt
	rm -rf $@ $(ECO12_BUILD)/final $(ECO12_BUILD)/views
	cp $(ECO_BUILD)/scan_chains.tsv $(ECO12_BUILD)/scan_chains.tsv
	cp $(ECO12_BUILD)/route.odb $@

# The router's own rule check and the antenna check on the final DEF
$(ECO12_BUILD)/reports/route_check.txt: $(ECO12_BUILD)/final/haarlem_ce.def $(ECO12_DIR)/route_check.tcl
	rm -f $@
	CHECK_DEF=$(abspath $<) CHANGED_NETS=$(abspath $(ECO12_BUILD))/changed_nets.txt \
	  $(call run_stage_at,$(ECO12_BUILD),$(ECO12_DIR)/route_check.tcl,$(ECO12_LOG_DIR)/route_check.log) || \
	  { cat $@; mv -f $@ $@.failed; exit 1; }
	cat $@

ECO12_MAKE = $(MAKE) FLOW_BUILD=$(ECO12_BUILD) ECO_VIEWS=1 RELEASE_VERSION=$(ECO12_RELEASE) -o $(ECO12_BUILD)/fill.odb

.PHONY: eco12-route eco12-layout eco12-views eco12-handoff eco12-route-check check-eco12-route-cases
eco12-route: $(ECO12_BUILD)/fill.odb

$(ECO12_BUILD)/final/haarlem_ce.def: $(ECO12_BUILD)/fill.odb
	$(ECO12_MAKE) final gds

eco12-layout: $(ECO12_BUILD)/fill.odb
	$(ECO12_MAKE) final gds

eco12-route-check: $(ECO12_BUILD)/reports/route_check.txt

eco12-views: eco12-layout
	$(ECO12_MAKE) views

eco12-handoff: eco12-views
	$(ECO12_MAKE) handoff check-handoff

# The comparison and the rule check must fail on a DEF with one held net's wire moved by one
# M3 track, and the change must be refused where it resizes a cell
ECO12_ROUTE_CASES = $(ECO12_BUILD)/route_cases

check-eco12-route-cases: $(ECO12_BUILD)/spliced.def
	rm -rf $(ECO12_ROUTE_CASES)
	mkdir -p $(ECO12_ROUTE_CASES)/refused $(ECO12_ROUTE_CASES)/moved
	awk -v changed=$(ECO12_BUILD)/changed_nets.txt -f $(ECO12_DIR)/move_held_wire.awk $< > $(ECO12_ROUTE_CASES)/moved_wire.def
	! $(PYTHON) $(ECO12_DIR)/def_compare.py $(ECO12_START_DEF) $(ECO12_ROUTE_CASES)/moved_wire.def \
	  --changed $(ECO12_BUILD)/changed_nets.txt --lef $(ECO12_TECH_LEF) > $(ECO12_ROUTE_CASES)/moved_wire.txt
	cat $(ECO12_ROUTE_CASES)/moved_wire.txt
	grep -q '^def compare: FAIL (1 nets outside the changed set differ)' $(ECO12_ROUTE_CASES)/moved_wire.txt
	! CHECK_DEF=$(abspath $(ECO12_ROUTE_CASES))/moved_wire.def CHANGED_NETS=$(abspath $(ECO12_BUILD))/changed_nets.txt \
	  $(call run_stage_at,$(ECO12_ROUTE_CASES)/moved,$(ECO12_DIR)/route_check.tcl,$(ECO12_ROUTE_CASES)/moved_check.log)
	cat $(ECO12_ROUTE_CASES)/moved/reports/route_check.txt
	printf 'release spare_2_3_nand2x1_0\nresize spare_2_3_nand2x1_0 NAND2x2_ASAP7_75t_L\n' > $(ECO12_ROUTE_CASES)/resize.tcl
	! START_DB=$(ECO12_START_DB) CHANGE_TCL=$(ECO12_ROUTE_CASES)/resize.tcl \
	  $(call run_stage_at,$(ECO12_ROUTE_CASES)/refused,$(ECO12_DIR)/metal_route.tcl,$(ECO12_ROUTE_CASES)/resize.log)
	grep 'resize is refused' $(ECO12_ROUTE_CASES)/resize.log

# Slack at the endpoints that the change reaches, one corner a session
eco12-changed-paths: eco12-layout
	for corner in slow fast; do CORNER=$$corner \
	  $(call run_stage_at,$(ECO12_BUILD),$(ECO12_DIR)/changed_paths.tcl,$(ECO12_LOG_DIR)/changed_paths_$$corner.log) \
	  && cat $(ECO12_BUILD)/reports/changed_paths_$$corner.txt || exit 1; done

# The project's own checks of the targets, on release 1.2
.PHONY: eco12-changed-paths eco12-scan-shift eco12-reset-check eco12-floorplan eco12-clock-corners eco12-check-views eco12-abutment \
  eco12-picture eco12-picture-change
eco12-scan-shift: eco12-layout
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO12_BUILD)/final/haarlem_ce.v SCAN_CHAINS=$(ECO12_BUILD)/scan_chains.tsv \
	  DFT_BUILD=$(BUILD)/dft_eco12

eco12-reset-check: eco12-source $(ECO12_SYNTH_NETLIST)
	$(MAKE) -C $(ECO12_SOURCE) x-check X_CHECK_NETLIST=../../haarlem_ce_eco12/synth/haarlem_ce.v

eco12-floorplan: eco12-layout
	$(PYTHON) scripts/check_floorplan.py $(ECO12_BUILD)/final/haarlem_ce.def --settings flow/settings.tcl \
	  --chains $(ECO12_BUILD)/scan_chains.tsv

eco12-clock-corners: eco12-layout
	$(ECO12_MAKE) clock-corners

eco12-check-views: eco12-views
	$(ECO12_MAKE) check-views

eco12-abutment: eco12-views
	$(ECO12_MAKE) check-abutment

eco12-picture: eco12-layout
	$(ECO12_MAKE) picture-routed

# Close-up of the change, the rerouted nets highlighted; only a session with a window can
# highlight them
eco12-picture-change: eco12-layout
	RESULTS_DIR=$(ECO12_BUILD) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -threads 4 \
	  -gui $(ECO12_DIR)/picture_change.tcl > $(ECO12_LOG_DIR)/picture_change.log 2>&1
	test -s $(ECO12_BUILD)/reports/change.jpg

# The check must fail on the 1.1 manifest with one digit changed
ECO12_CASES_OUT ?= $(ECO12_BUILD)/start_cases
check-eco12-start-cases:
	mkdir -p $(ECO12_CASES_OUT)
	$(PYTHON) eco/start_check.py $(ECO12_START_MANIFEST) $(ECO12_START_MANIFEST)
	sed '0,/\t[0-9a-f]\{64\}$$/s/\t\([0-9a-f]\{63\}\)[0-9a-f]$$/\t\1x/' $(ECO12_START_MANIFEST) > $(ECO12_CASES_OUT)/changed.tsv
	! $(PYTHON) eco/start_check.py $(ECO12_START_MANIFEST) $(ECO12_CASES_OUT)/changed.tsv > $(ECO12_CASES_OUT)/changed.txt
	cat $(ECO12_CASES_OUT)/changed.txt
	grep -q '^start check: FAIL (1 of ' $(ECO12_CASES_OUT)/changed.txt

endif
