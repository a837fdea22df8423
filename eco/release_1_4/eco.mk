# Release 1.4: a metal-only fix of the routed 1.2 block. Three nets that 1.2 routed one track
# from clock via metal are routed again under the clock rule, and the netlist, the cells and
# every other wire stay as 1.2 left them. The views come from the flow's own targets, run
# again on this release's build folder, where these rules stay out.
ifndef ECO_VIEWS

ECO14_DIR = eco/release_1_4
ECO14_BUILD = $(BUILD)/haarlem_ce_eco14
ECO14_LOG_DIR = $(ECO14_BUILD)/logs
ECO14_RELEASE = 1.4
ECO14_REROUTED = $(ECO14_DIR)/rerouted_nets.txt
ECO14_1_2_CHANGED = $(ECO12_BUILD)/changed_nets.txt

# Start: the routed 1.2 block that make builds. Its rule reaches back through the whole 1.2
# chain, so a run that must leave 1.2 alone gives make -o $(ECO14_START_DEF).
ECO14_START_DEF = $(ECO12_BUILD)/final/haarlem_ce.def
ECO14_START_DB = $(ECO12_BUILD)/final/haarlem_ce.odb

# Route
# The listed nets lose their wires and are routed again with every other net held and the
# clock rule's extra spacing drawn as obstructions, which the session removes before it
# writes. Their wiring then goes into the 1.2 DEF, and the route's own DEF must equal it.
ECO14_ROUTE_SCRIPTS = $(ECO14_DIR)/reroute.tcl $(ECO12_DIR)/wires.tcl $(LAYOUT_SETTINGS)

$(ECO14_BUILD)/eco14_route.stamp: FORCE
	@$(call update_stamp,$@,$(ECO14_REROUTED) $(ECO14_ROUTE_SCRIPTS))

$(ECO14_BUILD)/route.def: $(ECO14_BUILD)/eco14_route.stamp $(ECO14_START_DEF) $(ECO14_START_DB)
	rm -f $@ $(ECO14_BUILD)/route.odb
	mkdir -p $(ECO14_LOG_DIR)
	START_DB=$(ECO14_START_DB) REROUTED_NETS=$(ECO14_REROUTED) \
	  $(call run_stage_at,$(ECO14_BUILD),$(ECO14_DIR)/reroute.tcl,$(ECO14_LOG_DIR)/reroute.log) || \
	  { tail -5 $(ECO14_LOG_DIR)/reroute.log; rm -f $@; exit 1; }
	cat $(ECO14_BUILD)/reports/reroute_summary.txt

$(ECO14_BUILD)/spliced.def: $(ECO14_BUILD)/route.def $(ECO12_DIR)/def_splice.py
	$(PYTHON) $(ECO12_DIR)/def_splice.py $(ECO14_START_DEF) $< --changed $(ECO14_REROUTED) --out $@.part
	mv $@.part $@

# Only the rerouted nets may differ from the 1.2 DEF, and none may reach above M7
$(ECO14_BUILD)/reports/def_compare.txt: $(ECO14_BUILD)/spliced.def $(ECO12_DIR)/def_compare.py
	mkdir -p $(@D)
	$(PYTHON) $(ECO12_DIR)/def_compare.py $(ECO14_START_DEF) $< --changed $(ECO14_REROUTED) \
	  --lef $(ECO12_TECH_LEF) --top-layer M7 > $@.part; status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

# The route's database serves as the fill stage of this release's folder. The scan chains
# are those of 1.2, which are those of 1.1.
$(ECO14_BUILD)/fill.odb: $(ECO14_BUILD)/reports/def_compare.txt
	rm -rf $@ $(ECO14_BUILD)/final $(ECO14_BUILD)/views
	cp $(ECO12_BUILD)/scan_chains.tsv $(ECO14_BUILD)/scan_chains.tsv
	cp $(ECO14_BUILD)/route.odb $@

ECO14_MAKE = $(MAKE) FLOW_BUILD=$(ECO14_BUILD) ECO_VIEWS=1 RELEASE_VERSION=$(ECO14_RELEASE) -o $(ECO14_BUILD)/fill.odb
ECO14_FINAL_DEF = $(ECO14_BUILD)/final/haarlem_ce.def

.PHONY: eco14-route eco14-layout eco14-route-check eco14-clock-spacing check-eco14-clock-spacing-start \
  check-eco14-route-cases eco14-changed-paths eco14-rerouted-paths
eco14-route: $(ECO14_BUILD)/fill.odb

$(ECO14_FINAL_DEF): $(ECO14_BUILD)/fill.odb
	$(ECO14_MAKE) final gds

eco14-layout: $(ECO14_BUILD)/fill.odb
	$(ECO14_MAKE) final gds

# The router's own rule check and the antenna check on the final DEF
$(ECO14_BUILD)/reports/route_check.txt: $(ECO14_FINAL_DEF) $(ECO12_DIR)/route_check.tcl
	rm -f $@
	CHECK_DEF=$(abspath $<) CHANGED_NETS=$(abspath $(ECO14_REROUTED)) \
	  $(call run_stage_at,$(ECO14_BUILD),$(ECO12_DIR)/route_check.tcl,$(ECO14_LOG_DIR)/route_check.log) || \
	  { cat $@; mv -f $@ $@.failed; exit 1; }
	cat $@

eco14-route-check: $(ECO14_BUILD)/reports/route_check.txt

eco14-views: eco14-layout
	$(ECO14_MAKE) views

eco14-handoff: eco14-views
	$(ECO14_MAKE) handoff check-handoff

# The project's own checks of the targets, on release 1.4. The netlist is that of 1.2, so the
# checks of the synthesis (reset check, scan inputs) are not repeated here.
.PHONY: eco14-views eco14-handoff eco14-scan-shift eco14-floorplan eco14-clock-corners eco14-check-views \
  eco14-abutment eco14-picture
eco14-scan-shift: eco14-layout
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO14_FINAL_DEF:.def=.v) SCAN_CHAINS=$(ECO14_BUILD)/scan_chains.tsv \
	  DFT_BUILD=$(BUILD)/dft_eco14

eco14-floorplan: eco14-layout
	$(PYTHON) scripts/check_floorplan.py $(ECO14_FINAL_DEF) --settings flow/settings.tcl \
	  --chains $(ECO14_BUILD)/scan_chains.tsv

eco14-clock-corners: eco14-layout
	$(ECO14_MAKE) clock-corners

eco14-check-views: eco14-views
	$(ECO14_MAKE) check-views

eco14-abutment: eco14-views
	$(ECO14_MAKE) check-abutment

eco14-picture: eco14-layout
	$(ECO14_MAKE) picture-routed

# Clock spacing
# Against 1.2, the nets of the 1.2 change with the rerouted ones, so that a shape is new when
# this release drew it. Against 1.1, the 1.2 change alone, so that every wire of both
# releases is counted new.
ECO14_CHECKS = $(ECO14_BUILD)/checks
ECO14_SPACING_NETS = $(ECO14_CHECKS)/clock_spacing_nets.txt
ECO14_CLOCK_SPACING = $(PYTHON) $(ECO12_DIR)/clock_spacing.py --lef $(ECO12_TECH_LEF)

$(ECO14_SPACING_NETS): $(ECO14_1_2_CHANGED) $(ECO14_REROUTED)
	mkdir -p $(@D)
	sort -u $^ > $@

eco14-clock-spacing: $(ECO14_FINAL_DEF) $(ECO14_SPACING_NETS)
	$(ECO14_CLOCK_SPACING) $< --before $(ECO14_START_DEF) --changed $(ECO14_SPACING_NETS) \
	  > $(ECO14_CHECKS)/clock_spacing.txt; status=$$?; cat $(ECO14_CHECKS)/clock_spacing.txt; [ $$status -eq 0 ]
	$(ECO14_CLOCK_SPACING) $< --before $(ECO12_START_DEF) --changed $(ECO14_1_2_CHANGED) \
	  > $(ECO14_CHECKS)/clock_spacing_1_1.txt; status=$$?; cat $(ECO14_CHECKS)/clock_spacing_1_1.txt; [ $$status -eq 0 ]

# The same check must fail on the start, naming exactly the three rerouted nets
check-eco14-clock-spacing-start: $(ECO14_SPACING_NETS)
	! $(ECO14_CLOCK_SPACING) $(ECO14_START_DEF) --before $(ECO12_START_DEF) --changed $(ECO14_SPACING_NETS) \
	  > $(ECO14_CHECKS)/clock_spacing_start.txt
	cat $(ECO14_CHECKS)/clock_spacing_start.txt
	grep -q '^clock spacing: FAIL ([0-9]* violations\? on M5' $(ECO14_CHECKS)/clock_spacing_start.txt
	sed -n 's/^violation on M[0-9]*: \([^ ]*\) .*/\1/p' $(ECO14_CHECKS)/clock_spacing_start.txt | sort -u \
	  | diff - <(sort -u $(ECO14_REROUTED))

# The route must refuse a clock net and a net that the start lacks, before it touches a wire
ECO14_ROUTE_CASES = $(ECO14_BUILD)/route_cases

check-eco14-route-cases: $(ECO14_START_DB)
	rm -rf $(ECO14_ROUTE_CASES)
	mkdir -p $(ECO14_ROUTE_CASES)
	printf '%s\n' clknet_0__019188_ > $(ECO14_ROUTE_CASES)/clock_net.txt
	{ cat $(ECO14_REROUTED); echo eco14_no_such_net; } > $(ECO14_ROUTE_CASES)/missing_net.txt
	for case in clock_net missing_net; do \
	  ! START_DB=$(ECO14_START_DB) REROUTED_NETS=$(ECO14_ROUTE_CASES)/$$case.txt \
	    $(call run_stage_at,$(ECO14_ROUTE_CASES)/$$case,$(ECO14_DIR)/reroute.tcl,$(ECO14_ROUTE_CASES)/$$case.log) \
	    || exit 1; grep -h 'reroute: ' $(ECO14_ROUTE_CASES)/$$case.log; done
	grep -q 'clknet_0__019188_ is a special, supply, clock or rule net' $(ECO14_ROUTE_CASES)/clock_net.log
	grep -q 'no net eco14_no_such_net' $(ECO14_ROUTE_CASES)/missing_net.log

# Slack
# The 1.2 endpoints of the change on this release, and every pin of the rerouted nets on both
# releases, one corner a session
eco14-changed-paths: $(ECO14_FINAL_DEF)
	for corner in slow fast; do CORNER=$$corner \
	  $(call run_stage_at,$(ECO14_BUILD),$(ECO12_DIR)/changed_paths.tcl,$(ECO14_LOG_DIR)/changed_paths_$$corner.log) \
	  && cat $(ECO14_BUILD)/reports/changed_paths_$$corner.txt || exit 1; done

eco14-rerouted-paths: $(ECO14_FINAL_DEF)
	mkdir -p $(ECO14_LOG_DIR)
	for release in 1.2:$(ECO12_BUILD) 1.4:$(ECO14_BUILD); do for corner in slow fast; do \
	  CORNER=$$corner LAYOUT_DIR=$${release#*:}/final REROUTED_NETS=$(ECO14_REROUTED) \
	  REPORT=$(ECO14_BUILD)/reports/rerouted_paths_$${release%%:*}_$$corner.txt \
	  $(call run_stage_at,$(ECO14_BUILD),$(ECO14_DIR)/rerouted_paths.tcl,$(ECO14_LOG_DIR)/rerouted_paths_$${release%%:*}_$$corner.log) \
	  || exit 1; done; done
	for corner in slow fast; do echo "corner $$corner: slack in ps, 1.2 then 1.4"; \
	  paste -d ' ' $(ECO14_BUILD)/reports/rerouted_paths_{1.2,1.4}_$$corner.txt | awk 'NR > 1 { \
	    printf "%-24s %-54s setup %8s %8s   hold %8s %8s\n", $$1, $$3, $$5, $$12, $$7, $$14 }'; \
	done | tee $(ECO14_BUILD)/reports/rerouted_paths.txt

endif
