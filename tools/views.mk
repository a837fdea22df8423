# Tool command lines of the hand-off views; flow/views.mk holds the targets

# Views at one corner, in a session of its own: $(1) corner (ss, tt or ff), $(2) log
run_views = RESULTS_DIR=$(FLOW_BUILD) CORNER=$(1) SDC_VIEWS=$(SDC_VIEWS) SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
  $(LAYOUT_TOOL) -no_splash -exit flow/views.tcl > $(2) 2>&1

# Port arcs of the routed block: $(1) corner, $(2) arcs file, $(3) log
run_routed_arcs = DATABASE=$(FINAL_DIR)/haarlem_ce.odb SPEF=$(FINAL_DIR)/haarlem_ce.spef SDC=$(SDC_VIEWS) \
  CORNER=$(1) ARCS=$(2) $(LAYOUT_TOOL) -no_splash -exit scripts/check_liberty.tcl > $(3) 2>&1

# The same arcs through a model, against those of the routed block: $(1) corner, $(2) model,
# $(3) arcs file of the routed block, $(4) report, $(5) log
run_model_arcs = MODEL=$(2) SDC=$(SDC_VIEWS) CORNER=$(1) ARCS=$(3) REPORT=$(4) \
  $(LAYOUT_TOOL) -no_splash -exit scripts/check_liberty.tcl > $(5) 2>&1
