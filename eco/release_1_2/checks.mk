# Release 1.2 checks that read the built views, with their kept bad cases
ifndef ECO_VIEWS

ECO12_CHECKS = $(BUILD)/eco12_checks
ECO12_FINAL_DEF = $(ECO12_BUILD)/final/haarlem_ce.def
ECO12_CHANGED_NETS = $(ECO12_BUILD)/changed_nets.txt

.PHONY: eco12-change-nets eco12-clock-spacing check-eco12-clock-spacing-cases

# The net table of the change, made again from the routed 1.1 netlist, must equal the committed one
eco12-change-nets: $(ECO12_FINAL_DEF) $(ECO_SYNTH_NETLIST) $(ECO12_SYNTH_NETLIST)
	mkdir -p $(ECO12_CHECKS)
	$(PYTHON) $(ECO12_DIR)/change_nets.py $(ECO12_CHANGE) $(ECO_BUILD)/final/haarlem_ce.v --liberty $(ECO_LIBERTY) \
	  --rtl-1-1 $(ECO_SYNTH_DIR)/reference.v --rtl-1-2 $(ECO12_SYNTH_DIR)/reference.v \
	  --after $(ECO12_BUILD)/final/haarlem_ce.v --changed $(ECO12_CHANGED_NETS) --out $(ECO12_CHECKS)/change_nets.tsv
	diff $(ECO12_DIR)/change_nets.tsv $(ECO12_CHECKS)/change_nets.tsv

# Spacing of the rerouted nets to the clock nets, by the clock rule of the DEF and the LEF
ECO12_CLOCK_SPACING = $(PYTHON) $(ECO12_DIR)/clock_spacing.py --before $(ECO12_START_DEF) --lef $(ECO12_TECH_LEF)

eco12-clock-spacing: $(ECO12_FINAL_DEF)
	mkdir -p $(ECO12_CHECKS)
	$(ECO12_CLOCK_SPACING) $< --changed $(ECO12_CHANGED_NETS) > $(ECO12_CHECKS)/clock_spacing.txt; \
	  status=$$?; cat $(ECO12_CHECKS)/clock_spacing.txt; exit $$status

# The check must name a new M5 wire moved to 36 nm of a clock shape that keeps the rule, and it
# must fail when a rerouted net is missing from the DEF
ECO12_CLOCK_CASES = $(ECO12_CHECKS)/clock_cases

check-eco12-clock-spacing-cases: $(ECO12_FINAL_DEF)
	rm -rf $(ECO12_CLOCK_CASES)
	mkdir -p $(ECO12_CLOCK_CASES)
	$(PYTHON) $(ECO12_DIR)/move_wire_near_clock.py $< --before $(ECO12_START_DEF) --changed $(ECO12_CHANGED_NETS) \
	  --lef $(ECO12_TECH_LEF) --out $(ECO12_CLOCK_CASES)/moved_wire.def --expect $(ECO12_CLOCK_CASES)/expected.txt
	! $(ECO12_CLOCK_SPACING) $(ECO12_CLOCK_CASES)/moved_wire.def --changed $(ECO12_CHANGED_NETS) \
	  > $(ECO12_CLOCK_CASES)/moved_wire.txt
	cat $(ECO12_CLOCK_CASES)/moved_wire.txt
	grep -q '^clock spacing: FAIL ([0-9]* violations\? on M5' $(ECO12_CLOCK_CASES)/moved_wire.txt
	grep -F -f $(ECO12_CLOCK_CASES)/expected.txt $(ECO12_CLOCK_CASES)/moved_wire.txt
	{ cat $(ECO12_CHANGED_NETS); echo eco12_no_such_net; } > $(ECO12_CLOCK_CASES)/missing_net.txt
	! $(ECO12_CLOCK_SPACING) $< --changed $(ECO12_CLOCK_CASES)/missing_net.txt > $(ECO12_CLOCK_CASES)/missing_net.out
	cat $(ECO12_CLOCK_CASES)/missing_net.out
	grep -q '^clock spacing: FAIL (cannot run: .*eco12_no_such_net' $(ECO12_CLOCK_CASES)/missing_net.out

endif
