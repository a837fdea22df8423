# Layout flow of haarlem_ce, synthesis to detailed placement

FLOW_BUILD ?= build/haarlem_ce
SDC_FUNC ?= constraints/haarlem_ce_func.sdc
RTL_FILES ?= rtl/haarlem_ce_pkg.sv $(filter-out rtl/haarlem_ce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ASAP7_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIGNOFF_CONFIG ?= signoff/haarlem_ce.toml
PYTHON ?= python3

SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/haarlem_ce.v
EQUIV_DIR = $(FLOW_BUILD)/equivalence
EQUIV_PLACED_DIR = $(FLOW_BUILD)/equivalence_placed
REPORT_DIR = $(FLOW_BUILD)/reports
LOG_DIR = $(FLOW_BUILD)/logs
PLACED_DEF = $(FLOW_BUILD)/haarlem_ce_placed.def
PLACED_NETLIST = $(FLOW_BUILD)/haarlem_ce_placed.v
LAYOUT_SETTINGS = flow/settings.tcl tools/flow.mk $(SDC_FUNC)

# A stage redoes its work only when the content of its inputs changes. Its stamp holds a
# hash of those inputs, chained through the stamp of the stage before, and is rewritten
# only when the hash differs, so make's dates follow the content.
update_stamp = mkdir -p $(dir $(1)) && \
  hash=$$({ echo $(2); cat $(2); } | sha256sum) && \
  { [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ] || echo "$$hash" > $(1); }

.PHONY: synth floorplan power place report placed picture equiv equiv-placed check-floorplan check-floorplan-cases \
  early flow-clean FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/floorplan.odb
power: $(FLOW_BUILD)/power.odb
place: $(FLOW_BUILD)/place.odb
report: $(REPORT_DIR)/summary.txt
placed: $(PLACED_DEF)
picture: $(REPORT_DIR)/layout.png $(REPORT_DIR)/congestion.png
equiv: $(EQUIV_DIR)/equivalence.log
equiv-placed: $(EQUIV_PLACED_DIR)/equivalence.log

# Synthesis
$(FLOW_BUILD)/synth.stamp: FORCE
	@$(call update_stamp,$@,$(RTL_FILES) tools/synth.tcl tools/flow.mk $(SDC_FUNC))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.stamp
	rm -f $@
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(call run_synth,$(SYNTH_DIR)/files.f,$(SYNTH_DIR))
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# Layout stages
$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.stamp FORCE
	@$(call update_stamp,$@,$< flow/floorplan.tcl flow/scan_swap.tcl $(LAYOUT_SETTINGS))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp $(SYNTH_NETLIST)
	rm -f $@
	mkdir -p $(LOG_DIR)
	$(call run_stage,floorplan,$(LOG_DIR)/floorplan.log)

$(FLOW_BUILD)/power.stamp: $(FLOW_BUILD)/floorplan.stamp FORCE
	@$(call update_stamp,$@,$< flow/power.tcl $(LAYOUT_SETTINGS))

$(FLOW_BUILD)/power.odb: $(FLOW_BUILD)/power.stamp $(FLOW_BUILD)/floorplan.odb
	rm -f $@
	$(call run_stage,power,$(LOG_DIR)/power.log)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/power.stamp FORCE
	@$(call update_stamp,$@,$< flow/place.tcl flow/scan_stitch.tcl flow/scan_tree.tcl $(LAYOUT_SETTINGS))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.stamp $(FLOW_BUILD)/power.odb
	rm -f $@
	$(call run_stage,place,$(LOG_DIR)/place.log)

$(FLOW_BUILD)/report.stamp: $(FLOW_BUILD)/place.stamp FORCE
	@$(call update_stamp,$@,$< flow/report.tcl $(LAYOUT_SETTINGS))

$(REPORT_DIR)/summary.txt $(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_BUILD)/report.stamp $(FLOW_BUILD)/place.odb
	rm -f $(REPORT_DIR)/summary.txt $(PLACED_DEF) $(PLACED_NETLIST)
	$(call run_stage,report,$(LOG_DIR)/report.log)
	cat $(REPORT_DIR)/summary.txt

# Pictures
$(FLOW_BUILD)/picture.stamp: $(FLOW_BUILD)/report.stamp FORCE
	@$(call update_stamp,$@,$< flow/picture.tcl flow/congestion.tcl flow/heat_map.py $(LAYOUT_SETTINGS))

$(REPORT_DIR)/layout.png $(REPORT_DIR)/congestion.png &: $(FLOW_BUILD)/picture.stamp $(PLACED_DEF)
	rm -f $(REPORT_DIR)/layout.png $(REPORT_DIR)/congestion.png
	$(call run_picture,$(LOG_DIR)/picture.log)
	$(call run_heat_map,$(LOG_DIR)/congestion.log)
	$(PYTHON) flow/heat_map.py $(REPORT_DIR)/congestion.csv $(PLACED_DEF) $(REPORT_DIR)/congestion.png

# Checks
$(EQUIV_DIR)/equivalence.log: $(FLOW_BUILD)/synth.stamp $(SYNTH_NETLIST)
	$(run_equivalence)

$(EQUIV_PLACED_DIR)/equivalence.log: $(FLOW_BUILD)/report.stamp $(PLACED_NETLIST)
	$(run_equivalence_placed)

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --settings flow/settings.tcl \
	  --chains $(FLOW_BUILD)/scan_chains.tsv

# The checker must fail on the kept case with a pin on the wrong edge
FLOORPLAN_CASES = tests/cases/floorplan
check-floorplan-cases:
	$(PYTHON) $(FLOORPLAN_CASES)/make_cases.py --out $(FLOW_BUILD)/floorplan_cases
	cmp $(FLOW_BUILD)/floorplan_cases/placed_good.def $(FLOORPLAN_CASES)/placed_good.def
	cmp $(FLOW_BUILD)/floorplan_cases/pin_wrong_side.def $(FLOORPLAN_CASES)/pin_wrong_side.def
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CASES)/placed_good.def --only outline,notch,pins,macros
	! $(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CASES)/pin_wrong_side.def --only outline,notch,pins,macros

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early

flow-clean:
	rm -rf $(FLOW_BUILD)

# Clock tree, routing, ECO, fill, final views and GDS
SDC_SHIFT ?= constraints/haarlem_ce_shift.sdc
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_DEF = $(FINAL_DIR)/haarlem_ce.def
FINAL_GDS = $(FINAL_DIR)/haarlem_ce.gds
MODE_SETTINGS = $(LAYOUT_SETTINGS) $(SDC_SHIFT)

.PHONY: cts route eco fill final gds layout
cts: $(FLOW_BUILD)/cts.odb $(REPORT_DIR)/clock_cts.txt
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
fill: $(FLOW_BUILD)/fill.odb
final: $(FINAL_DEF) $(REPORT_DIR)/clock_final.txt
gds: $(FINAL_GDS)
layout: cts final gds

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.stamp FORCE
	@$(call update_stamp,$@,$< flow/cts.tcl $(MODE_SETTINGS))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp $(FLOW_BUILD)/place.odb
	rm -f $@
	$(call run_mode_stage,cts,$(LOG_DIR)/cts.log)
	cat $(REPORT_DIR)/cts_timing.txt

$(REPORT_DIR)/clock_cts.txt: $(FLOW_BUILD)/cts.odb scripts/clock_report.tcl
	$(call run_clock_report,$<,$@)

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/cts.stamp FORCE
	@$(call update_stamp,$@,$< flow/route.tcl $(MODE_SETTINGS))

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.stamp $(FLOW_BUILD)/cts.odb
	rm -f $@
	$(call run_mode_stage,route,$(LOG_DIR)/route.log)
	cat $(REPORT_DIR)/route_summary.txt

# ECO on the routed database: repairs what the extracted wires leave, or passes it on
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route.stamp FORCE
	@$(call update_stamp,$@,$< flow/eco.tcl $(MODE_SETTINGS))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp $(FLOW_BUILD)/route.odb
	rm -f $@
	$(call run_mode_stage,eco,$(LOG_DIR)/eco.log)

$(FLOW_BUILD)/fill.stamp: $(FLOW_BUILD)/eco.stamp FORCE
	@$(call update_stamp,$@,$< flow/fill.tcl $(MODE_SETTINGS))

$(FLOW_BUILD)/fill.odb: $(FLOW_BUILD)/fill.stamp $(FLOW_BUILD)/eco.odb
	rm -f $@
	$(call run_mode_stage,fill,$(LOG_DIR)/fill.log)

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/fill.stamp FORCE
	@$(call update_stamp,$@,$< flow/final.tcl $(MODE_SETTINGS))

$(FINAL_DEF) &: $(FLOW_BUILD)/final.stamp $(FLOW_BUILD)/fill.odb
	rm -rf $(FINAL_DIR)
	mkdir -p $(FINAL_DIR)
	$(call run_mode_stage,final,$(LOG_DIR)/final.log)
	cat $(REPORT_DIR)/final_timing.txt

$(REPORT_DIR)/clock_final.txt: $(FINAL_DEF) scripts/clock_report.tcl
	$(call run_clock_report,$(FINAL_DIR)/haarlem_ce.odb,$@,$(FINAL_DIR)/haarlem_ce.spef)

# Picture of the routed block
.PHONY: picture-routed
picture-routed: $(REPORT_DIR)/routed_small.jpg

$(REPORT_DIR)/routed_small.jpg: $(FINAL_DEF) flow/picture_routed.tcl
	rm -f $(REPORT_DIR)/routed.png $@
	$(call run_picture_routed,$(LOG_DIR)/picture_routed.log)

# The same at the typical and fast corners, for balancing the chip's tree
.PHONY: clock-corners
clock-corners: $(REPORT_DIR)/clock_final_tt.txt $(REPORT_DIR)/clock_final_ff.txt
	cat $^

$(REPORT_DIR)/clock_final_%.txt: $(FINAL_DEF) scripts/clock_report.tcl
	CORNER=$* $(call run_clock_report,$(FINAL_DIR)/haarlem_ce.odb,$@,$(FINAL_DIR)/haarlem_ce.spef)

# GDS: the final DEF streamed with the kit's cell layouts
$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/final.stamp FORCE
	@$(call update_stamp,$@,$< scripts/merge_gds.py)

$(FINAL_GDS): $(FLOW_BUILD)/gds.stamp $(FINAL_DEF)
	rm -f $@
	$(PYTHON) scripts/merge_gds.py --def $(FINAL_DEF) --platform $(FLOW_HOME)/platforms/asap7 \
	  --out $@ > $(LOG_DIR)/gds.log 2>&1
	tail -n 3 $(LOG_DIR)/gds.log
