# Release 1.5: a functional ECO on the routed 1.4 block. The 1.0 sources and the patches of
# 1.1 and 1.2 stay as they are; the patches of this folder are applied to a copy of the 1.2
# copy, and the new logic goes into the 1.4 database as new cells, as in release 1.1. The views
# come from the flow's own targets, run again on this release's build folder, where these rules
# stay out.
ifndef ECO_VIEWS

ECO15_DIR = eco/release_1_5
ECO15_SOURCE = $(BUILD)/eco15/src
ECO15_VECTORS = $(BUILD)/eco15/vectors
ECO15_PATCHES = $(wildcard $(addprefix $(ECO15_DIR)/,rtl.patch model.patch tests.patch))
ECO15_BUILD = $(BUILD)/haarlem_ce_eco15
ECO15_SYNTH_DIR = $(ECO15_BUILD)/synth
ECO15_SYNTH_NETLIST = $(ECO15_SYNTH_DIR)/haarlem_ce.v
ECO15_LOG_DIR = $(ECO15_BUILD)/logs
ECO15_RELEASE = 1.5

.PHONY: eco15-source eco15-vectors eco15-bench eco15-model-test eco15-synth eco15-bench-1-4-rtl eco15-mend-reverts

# Patched copy of the 1.2 copy, made again when that copy or a patch of this release changes
$(ECO15_SOURCE)/.stamp: $(ECO12_SOURCE)/.stamp FORCE
	@if $(STAMP) check $@ $(ECO12_SOURCE)/.stamp $(ECO15_PATCHES); then echo "release 1.5 copy up to date"; else \
	  rm -rf $(ECO15_SOURCE) && mkdir -p $(ECO15_SOURCE) && \
	  tar -C $(ECO12_SOURCE) --exclude=./build --exclude=./.stamp -cf - . | tar -xf - -C $(ECO15_SOURCE) && \
	  for patch in $(ECO15_PATCHES); do echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO15_SOURCE) < $$patch || exit 1; done && \
	  $(STAMP) write $@ $(ECO12_SOURCE)/.stamp $(ECO15_PATCHES); fi

eco15-source: $(ECO15_SOURCE)/.stamp

# Vectors of the 1.5 model, outside the copy, where sign-off reads them. The copy's own case
# files are listed when the rule runs.
ECO15_MODEL_SOURCES = cd $(ECO15_SOURCE) && ls model/*.py tests/cases/*.py rtl/haarlem_ce.sv | sed 's|^|$(ECO15_SOURCE)/|'

eco15-vectors: eco15-source
	@sources=$$($(ECO15_MODEL_SOURCES)); \
	if $(STAMP) check $(ECO15_VECTORS)/.stamp $$sources; then echo "release 1.5 vectors up to date"; \
	else cd $(ECO15_SOURCE) && $(PYTHON) model/vectors.py --out ../vectors && cd - > /dev/null && \
	  $(STAMP) write $(ECO15_VECTORS)/.stamp $$sources; fi

eco15-bench: eco15-source
	$(MAKE) -C $(ECO15_SOURCE) bench

eco15-model-test: eco15-source
	$(MAKE) -C $(ECO15_SOURCE) model-test

# The runs that hold this release's cases, on the 1.4 RTL, which is the 1.2 copy's: that copy with
# this release's model and test patches alone. Each run listed must fail there; the logs go to
# the run record.
ECO15_OLD_RTL_SOURCE = $(BUILD)/eco15/old_rtl
ECO15_OLD_RTL_RUNS ?= sizes coef_apb frame

eco15-bench-1-4-rtl: eco12-source
	rm -rf $(ECO15_OLD_RTL_SOURCE) && mkdir -p $(ECO15_OLD_RTL_SOURCE)
	tar -C $(ECO12_SOURCE) --exclude=./build --exclude=./.stamp -cf - . | tar -xf - -C $(ECO15_OLD_RTL_SOURCE)
	for patch in $(filter-out %/rtl.patch,$(ECO15_PATCHES)); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO15_OLD_RTL_SOURCE) < $$patch || exit 1; done
	failed=0; for run in $(ECO15_OLD_RTL_RUNS); do \
	  if $(MAKE) -C $(ECO15_OLD_RTL_SOURCE) bench-$$run > $(ECO15_OLD_RTL_SOURCE)/$$run.log 2>&1; then \
	    echo "$$run: passes on the 1.4 RTL"; failed=1; else echo "$$run: fails on the 1.4 RTL"; fi; \
	  grep -h -m 3 'MISMATCH\|ERROR' $(ECO15_OLD_RTL_SOURCE)/build/bench/$$run.log; done; exit $$failed

# Each mend taken out of the 1.5 copy alone (revert:runs, runs separated by commas): every run
# named must then fail. The copies share the vectors of the 1.5 copy, since no revert touches
# the model's sources.
ECO15_REVERT_DIR = tests/cases/eco15
ECO15_REVERT_BUILD = $(BUILD)/eco15/reverts
ECO15_MEND_REVERTS ?= reference_start_states:sizes busy_rule:coef_apb channel_move_inv:frame start_truncate:frame

# Expected to pass. The compare of the symbol's channel differs only when a move reaches the clk
# side one to three cycles after a start of the old channel, whose data start then clears the
# INV that the move set. The model keeps every CTRL write 400 cycles clear of a start, so no run
# can place a move there, and once a move sets INV the compare cannot be told apart at the ports.
ECO15_MEND_REVERTS_PASSING ?= channel_compare:frame

eco15-mend-reverts: eco15-source
	$(MAKE) -C $(ECO15_SOURCE) vectors
	failed=0; for pair in $(ECO15_MEND_REVERTS) $(ECO15_MEND_REVERTS_PASSING); do \
	  revert=$${pair%%:*}; copy=$(ECO15_REVERT_BUILD)/$$revert; \
	  rm -rf $$copy && mkdir -p $$copy/build && \
	  tar -C $(ECO15_SOURCE) --exclude=./build --exclude=./.stamp -cf - . | tar -xf - -C $$copy && \
	  cp -r $(ECO15_SOURCE)/build/vectors $$copy/build && \
	  patch -p1 --no-backup-if-mismatch -s -d $$copy < $(ECO15_REVERT_DIR)/$$revert.patch || exit 1; \
	  for run in $$(echo $${pair#*:} | tr , ' '); do \
	    if $(MAKE) -C $$copy bench-$$run > $$copy/$$run.log 2>&1; then \
	      case " $(ECO15_MEND_REVERTS_PASSING) " in \
	        *" $$pair "*) echo "$$revert: $$run passes, expected to pass";; \
	        *) echo "$$revert: $$run passes"; failed=1;; esac; \
	    else \
	      first=$$(grep -h -m 1 'MISMATCH\|ERROR' $$copy/build/bench/$$run.log || tail -n 1 $$copy/$$run.log); \
	      echo "$$revert: $$run fails: $$first"; fi; done; done; exit $$failed

# Synthesis of the 1.5 copy, built like the 1.1 copy's synthesis wherever the text is the same
ECO15_RTL_FILES = $(addprefix $(ECO15_SOURCE)/,$(RTL_FILES))

$(ECO15_BUILD)/eco15_synth.stamp: $(ECO15_SOURCE)/.stamp FORCE
	@$(call update_stamp,$@,$(ECO15_RTL_FILES) tools/synth.tcl tools/eco_synth.tcl tools/eco.mk $(SDC_FUNC))

$(ECO15_SYNTH_NETLIST): $(ECO15_BUILD)/eco15_synth.stamp $(ECO_SYNTH_NETLIST)
	rm -rf $@
	mkdir -p $(ECO15_SYNTH_DIR)
	printf '%s\n' $(ECO15_RTL_FILES) > $(ECO15_SYNTH_DIR)/files.f
	$(call run_eco_synth,$(ECO15_SYNTH_DIR)/files.f,$(ECO15_SYNTH_DIR),$(ECO_SYNTH_DIR)/choices.txt)
	grep -h 'FLOW-040\|FLOW-063' $(ECO15_SYNTH_DIR)/synth.log

eco15-synth: $(ECO15_SYNTH_NETLIST)

# Start: the routed 1.4 block that make builds, shown to be the released one by the checksums
# of its hand-off views against the manifest of release 1.4
ECO15_START_MANIFEST = eco/release_1_4_manifest.tsv
ECO15_START_CHECK = $(ECO15_BUILD)/start_check.txt
ECO15_START_DIR = $(ECO14_BUILD)/final
ECO15_START_DEF = $(ECO15_START_DIR)/haarlem_ce.def
ECO15_START_DB = $(ECO15_START_DIR)/haarlem_ce.odb

$(ECO15_START_CHECK): $(ECO15_START_MANIFEST) $(ECO14_BUILD)/handoff/MANIFEST.tsv eco/start_check.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff.py check $(ECO14_BUILD)/handoff --release $(ECO14_RELEASE)
	$(PYTHON) eco/start_check.py $(ECO15_START_MANIFEST) $(ECO14_BUILD)/handoff/MANIFEST.tsv > $@.part; \
	  status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

$(ECO14_BUILD)/handoff/MANIFEST.tsv: $(ECO14_BUILD)/fill.odb
	$(MAKE) eco14-handoff

# Netlist change: the new logic of the 1.5 synthesis against the 1.2 one, named as the routed
# 1.4 block names its nets
ECO15_CHANGE = $(ECO15_BUILD)/change/change.tcl

$(ECO15_BUILD)/eco15_change.stamp: $(ECO15_BUILD)/eco15_synth.stamp FORCE
	@$(call update_stamp,$@,$(ECO15_BUILD)/eco15_synth.stamp $(ECO15_START_MANIFEST) eco/netlist_change.py \
	  $(ECO15_DIR)/changed_registers.txt)

# The change names its cells and nets eco_*, as 1.1's did, and some of those names are already
# in the 1.4 block, where a new net would silently join an old one: they become eco15_*, and
# none of them may be in the 1.4 netlist.
$(ECO15_CHANGE): $(ECO15_BUILD)/eco15_change.stamp $(ECO15_SYNTH_NETLIST) $(ECO12_SYNTH_NETLIST) $(ECO15_START_CHECK)
	mkdir -p $(@D)
	$(PYTHON) eco/netlist_change.py --before $(ECO12_SYNTH_NETLIST) --after $(ECO15_SYNTH_NETLIST) \
	  --layout $(ECO15_START_DIR)/haarlem_ce.v --liberty $(ECO_LIBERTY) --changed $(ECO15_DIR)/changed_registers.txt \
	  --tcl $(@D)/change_eco.tcl --report $(@D)/change.txt
	sed 's/{eco_/{eco15_/g' $(@D)/change_eco.tcl > $@.part
	grep -o '{eco15_[^}]*}' $@.part | tr -d '{}' | sort -u > $(@D)/new_names.txt
	test -s $(@D)/new_names.txt
	! grep -o '\beco15_[A-Za-z0-9_]*' $(ECO15_START_DIR)/haarlem_ce.v | sort -u | comm -12 - $(@D)/new_names.txt | grep .
	! grep -q '{eco_' $@.part
	mv $@.part $@

# The change and the new registers' scan places on the routed 1.4 block, then repair on the
# extracted wires with the released cells held, and the flow's own fill
ECO15_LAYOUT_SCRIPTS = $(ECO15_DIR)/layout.tcl eco/scan_insert.tcl $(MODE_SETTINGS)

$(ECO15_BUILD)/eco15_route.stamp: $(ECO15_BUILD)/eco15_change.stamp FORCE
	@$(call update_stamp,$@,$(ECO15_BUILD)/eco15_change.stamp $(ECO15_LAYOUT_SCRIPTS))

$(ECO15_BUILD)/route.odb: $(ECO15_BUILD)/eco15_route.stamp $(ECO15_CHANGE) $(ECO15_START_CHECK)
	rm -f $@
	mkdir -p $(ECO15_LOG_DIR)
	START_DB=$(ECO15_START_DB) START_CHAINS=$(ECO14_BUILD)/scan_chains.tsv CHANGE_TCL=$(ECO15_CHANGE) \
	  $(call run_stage_at,$(ECO15_BUILD),$(ECO15_DIR)/layout.tcl,$(ECO15_LOG_DIR)/layout.log) || \
	  { tail -5 $(ECO15_LOG_DIR)/layout.log; exit 1; }
	cat $(ECO15_BUILD)/reports/eco_change_summary.txt

$(ECO15_BUILD)/eco15_repair.stamp: $(ECO15_BUILD)/eco15_route.stamp FORCE
	@$(call update_stamp,$@,$< eco/repair.tcl $(MODE_SETTINGS))

$(ECO15_BUILD)/eco.odb: $(ECO15_BUILD)/eco15_repair.stamp $(ECO15_BUILD)/route.odb
	rm -f $@
	$(call run_stage_at,$(ECO15_BUILD),eco/repair.tcl,$(ECO15_LOG_DIR)/repair.log) || \
	  { tail -5 $(ECO15_LOG_DIR)/repair.log; exit 1; }

$(ECO15_BUILD)/eco15_fill.stamp: $(ECO15_BUILD)/eco15_repair.stamp FORCE
	@$(call update_stamp,$@,$< flow/fill.tcl $(MODE_SETTINGS))

$(ECO15_BUILD)/fill.odb: $(ECO15_BUILD)/eco15_fill.stamp $(ECO15_BUILD)/eco.odb
	rm -rf $@ $(ECO15_BUILD)/final $(ECO15_BUILD)/views
	$(call run_stage_at,$(ECO15_BUILD),flow/fill.tcl,$(ECO15_LOG_DIR)/fill.log)

ECO15_MAKE = $(MAKE) FLOW_BUILD=$(ECO15_BUILD) ECO_VIEWS=1 RELEASE_VERSION=$(ECO15_RELEASE) -o $(ECO15_BUILD)/fill.odb
ECO15_FINAL_DEF = $(ECO15_BUILD)/final/haarlem_ce.def

.PHONY: eco15-change eco15-route eco15-repair eco15-fill eco15-layout eco15-views eco15-handoff
eco15-change: $(ECO15_CHANGE)
eco15-route: $(ECO15_BUILD)/route.odb
eco15-repair: $(ECO15_BUILD)/eco.odb
eco15-fill: $(ECO15_BUILD)/fill.odb

$(ECO15_FINAL_DEF): $(ECO15_BUILD)/fill.odb
	$(ECO15_MAKE) final gds

eco15-layout: $(ECO15_BUILD)/fill.odb
	$(ECO15_MAKE) final gds

eco15-views: eco15-layout
	$(ECO15_MAKE) views

eco15-handoff: eco15-views
	$(ECO15_MAKE) handoff check-handoff

# The project's own checks of the targets, on release 1.5
.PHONY: eco15-clock-spacing eco15-scan-shift eco15-reset-check eco15-floorplan eco15-clock-corners eco15-check-views eco15-abutment \
  eco15-picture check-eco15-start-cases check-eco15-clock-spacing-cases
eco15-scan-shift: eco15-layout
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO15_FINAL_DEF:.def=.v) SCAN_CHAINS=$(ECO15_BUILD)/scan_chains.tsv \
	  DFT_BUILD=$(BUILD)/dft_eco15

eco15-reset-check: eco15-source $(ECO15_SYNTH_NETLIST)
	$(MAKE) -C $(ECO15_SOURCE) x-check X_CHECK_NETLIST=../../haarlem_ce_eco15/synth/haarlem_ce.v

eco15-floorplan: eco15-layout
	$(PYTHON) scripts/check_floorplan.py $(ECO15_FINAL_DEF) --settings flow/settings.tcl \
	  --chains $(ECO15_BUILD)/scan_chains.tsv

eco15-clock-corners: eco15-layout
	$(ECO15_MAKE) clock-corners

eco15-check-views: eco15-views
	$(ECO15_MAKE) check-views

eco15-abutment: eco15-views
	$(ECO15_MAKE) check-abutment

eco15-picture: eco15-layout
	$(ECO15_MAKE) picture-routed

# Clock rule: every net whose wiring differs from the 1.4 DEF counts as new, and no new wire
# may sit above M7
ECO15_CHECKS = $(ECO15_BUILD)/checks
ECO15_CHANGED_NETS = $(ECO15_CHECKS)/changed_nets.txt

$(ECO15_CHANGED_NETS): $(ECO15_FINAL_DEF) $(ECO12_DIR)/def_compare.py
	mkdir -p $(@D)
	$(PYTHON) $(ECO12_DIR)/def_compare.py $(ECO15_START_DEF) $< --changed /dev/null --lef $(ECO12_TECH_LEF) \
	  > $(@D)/def_compare_listing.txt || true
	sed -n 's/^nets: .* differ (pins changed on [0-9]*): //p' $(@D)/def_compare_listing.txt | tr ' ' '\n' \
	  | sed '/^$$/d' > $@.part
	test -s $@.part
	$(PYTHON) $(ECO12_DIR)/def_compare.py $(ECO15_START_DEF) $< --changed $@.part --lef $(ECO12_TECH_LEF) \
	  --top-layer M7 > $(@D)/def_compare.txt; status=$$?; tail -n 4 $(@D)/def_compare.txt; \
	  grep -q '^components: DIFFER' $(@D)/def_compare.txt; [ $$status -eq 1 ] && \
	  ! grep -q 'other sections: DIFFER\|PINS: DIFFER\|SPECIALNETS: DIFFER\|changed wiring above' $(@D)/def_compare.txt
	mv $@.part $@

# Nets that the change took out have no wires left to check
ECO15_SPACING_NETS = $(ECO15_CHECKS)/spacing_nets.txt
ECO15_CLOCK_SPACING = $(PYTHON) $(ECO15_DIR)/clock_leaf_spacing.py --before $(ECO15_START_DEF) --lef $(ECO12_TECH_LEF)

$(ECO15_SPACING_NETS): $(ECO15_FINAL_DEF) $(ECO15_CHANGED_NETS)
	sed -n '/^NETS /,/^END NETS/s/^ *- \([^ ]*\).*/\1/p' $< | sort > $(ECO15_CHECKS)/final_nets.txt
	sort $(ECO15_CHANGED_NETS) | comm -12 - $(ECO15_CHECKS)/final_nets.txt > $@

# New registers joined clock leaf nets, which were routed again with the signal nets: the new
# wires of those leaf nets are held against every signal net, and the rerouted signal nets
# against every clock net.
eco15-clock-spacing: $(ECO15_FINAL_DEF) $(ECO15_SPACING_NETS)
	$(ECO15_CLOCK_SPACING) $< --changed $(ECO15_SPACING_NETS) \
	  > $(ECO15_CHECKS)/clock_spacing.txt; status=$$?; cat $(ECO15_CHECKS)/clock_spacing.txt; [ $$status -eq 0 ]

# The check must fail on a new wire of a rerouted clock leaf net moved one track onto a signal
# wire that the change left alone, where only the clock side can see it, and name that net
ECO15_CLOCK_CASES ?= $(ECO15_CHECKS)/clock_cases

check-eco15-clock-spacing-cases: $(ECO15_FINAL_DEF) $(ECO15_SPACING_NETS)
	rm -rf $(ECO15_CLOCK_CASES)
	mkdir -p $(ECO15_CLOCK_CASES)
	$(PYTHON) tests/cases/eco15/move_wire.py $< --before $(ECO15_START_DEF) --changed $(ECO15_SPACING_NETS) \
	  --lef $(ECO12_TECH_LEF) --out $(ECO15_CLOCK_CASES)/moved_wire.def --expect $(ECO15_CLOCK_CASES)/expected.txt
	! $(ECO15_CLOCK_SPACING) $(ECO15_CLOCK_CASES)/moved_wire.def --changed $(ECO15_SPACING_NETS) \
	  > $(ECO15_CLOCK_CASES)/moved_wire.txt
	cat $(ECO15_CLOCK_CASES)/moved_wire.txt
	grep -q '^clock spacing: FAIL (signal nets: [^;]*; clock nets: [0-9]* violations\? on M' \
	  $(ECO15_CLOCK_CASES)/moved_wire.txt
	grep -F -f $(ECO15_CLOCK_CASES)/expected.txt $(ECO15_CLOCK_CASES)/moved_wire.txt

# The start check must fail on the 1.4 manifest with one digit changed
ECO15_CASES_OUT ?= $(ECO15_BUILD)/start_cases
check-eco15-start-cases:
	mkdir -p $(ECO15_CASES_OUT)
	$(PYTHON) eco/start_check.py $(ECO15_START_MANIFEST) $(ECO15_START_MANIFEST)
	sed '0,/\t[0-9a-f]\{64\}$$/s/\t\([0-9a-f]\{63\}\)[0-9a-f]$$/\t\1x/' $(ECO15_START_MANIFEST) > $(ECO15_CASES_OUT)/changed.tsv
	! $(PYTHON) eco/start_check.py $(ECO15_START_MANIFEST) $(ECO15_CASES_OUT)/changed.tsv > $(ECO15_CASES_OUT)/changed.txt
	cat $(ECO15_CASES_OUT)/changed.txt
	grep -q '^start check: FAIL (1 of ' $(ECO15_CASES_OUT)/changed.txt

endif
