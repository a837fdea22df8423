# Hand-off views of haarlem_ce and their checks: a Liberty model, the constraints of each mode
# and the parasitics at each corner; the LEF abstract, netlists and pin order once

VIEWS_DIR = $(FLOW_BUILD)/views
VIEW_CORNERS = ss tt ff
SDC_VIEWS ?= constraints/haarlem_ce_views.sdc
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(corner)/haarlem_ce_$(corner).lib)
VIEW_ARCS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(corner)/routed_arcs.tsv)
VIEW_CHECKS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(corner)/liberty_check.txt)
PIN_ORDER = $(VIEWS_DIR)/haarlem_ce_pin_order.tsv

.PHONY: views check-views check-views-cases

views: $(VIEW_MODELS) $(VIEWS_DIR)/haarlem_ce.lef $(PIN_ORDER)

$(VIEWS_DIR)/views.stamp: $(FLOW_BUILD)/final.stamp FORCE
	@$(call update_stamp,$@,$< flow/views.tcl $(SDC_VIEWS) tools/views.mk)

# One session a corner, one after the other; the slow corner's also writes the LEF and netlists
$(VIEW_MODELS): $(VIEWS_DIR)/views.stamp $(FINAL_DEF)
	rm -f $@
	$(call run_views,$(notdir $(@D)),$(LOG_DIR)/views_$(notdir $(@D)).log)

$(VIEWS_DIR)/haarlem_ce.lef $(VIEWS_DIR)/haarlem_ce.v $(VIEWS_DIR)/haarlem_ce_physical.v: $(VIEWS_DIR)/ss/haarlem_ce_ss.lib ;

# Pin order, written from the final DEF and held to the interface document
$(PIN_ORDER): $(VIEWS_DIR)/views.stamp $(FINAL_DEF) scripts/pin_order.py doc/interface.rst
	$(PYTHON) scripts/pin_order.py $(FINAL_DEF) --doc doc/interface.rst --out $@

# Each corner's model against the routed block's own timing
$(VIEWS_DIR)/views_check.stamp: $(VIEWS_DIR)/views.stamp FORCE
	@$(call update_stamp,$@,$< scripts/check_liberty.tcl)

$(VIEW_ARCS): $(VIEWS_DIR)/views_check.stamp $(FINAL_DEF)
	rm -f $@
	$(call run_routed_arcs,$(notdir $(@D)),$@,$(LOG_DIR)/routed_arcs_$(notdir $(@D)).log)

$(VIEW_CHECKS): $(VIEWS_DIR)/%/liberty_check.txt: $(VIEWS_DIR)/%/routed_arcs.tsv $(VIEW_MODELS)
	rm -f $@
	$(call run_model_arcs,$*,$(VIEWS_DIR)/$*/haarlem_ce_$*.lib,$<,$@,$(LOG_DIR)/liberty_check_$*.log) || \
	  { cat $@; exit 1; }
	cat $@

# The notch that the abstract leaves free is empty in the layout too
check-views: $(PIN_ORDER) $(VIEW_CHECKS)
	$(PYTHON) scripts/check_floorplan.py $(FINAL_DEF) --only outline,notch

# The check must fail on a model with one arc shifted by 15 ps, and on that arc alone
VIEWS_CASES = tests/cases/views
SHIFTED_MODEL = $(VIEWS_DIR)/cases/shifted_ss.lib
SHIFTED_CHECK = $(VIEWS_DIR)/cases/liberty_check.txt
check-views-cases: $(VIEWS_DIR)/ss/routed_arcs.tsv $(VIEWS_DIR)/ss/haarlem_ce_ss.lib
	$(PYTHON) $(VIEWS_CASES)/make_bad_liberty.py $(VIEWS_DIR)/ss/haarlem_ce_ss.lib --pin 'cbus_in_i[0]' \
	  --timing-type setup_rising --table rise_constraint --shift 15 --out $(SHIFTED_MODEL)
	! $(call run_model_arcs,ss,$(SHIFTED_MODEL),$<,$(SHIFTED_CHECK),$(LOG_DIR)/liberty_check_cases.log)
	cat $(SHIFTED_CHECK)
	grep -q 'liberty agreement: .* 1 beyond' $(SHIFTED_CHECK)
