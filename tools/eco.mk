# Tool command lines of the release 1.1 ECO; eco/eco.mk holds the targets

# A layout script on another build folder, in both modes: $(1) folder, $(2) script, $(3) log
run_stage_at = RESULTS_DIR=$(1) SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
  $(LAYOUT_TOOL) -no_splash -exit $(2) > $(3) 2>&1

# Synthesis with the frozen settings, writing its choices: $(1) file list, $(2) output folder,
# $(3) choices of an earlier run or nothing
run_eco_synth = $(SYNTH_TOOL) tools/eco_synth.tcl $(2) $(SDC_FUNC) $(1) $(3) > $(2)/synth.log 2>&1
