# Tool command lines of the release 1.1 ECO; eco/eco.mk holds the targets

# A layout script on another build folder, in both modes: $(1) folder, $(2) script, $(3) log
run_stage_at = RESULTS_DIR=$(1) SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
  $(LAYOUT_TOOL) -no_splash -exit $(2) > $(3) 2>&1
