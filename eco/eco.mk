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

# Patched copy of the tracked sources, made again when a source or a patch changes
$(ECO_SOURCE)/.stamp: FORCE
	@files=$$(git ls-files | grep -v '^eco/'); \
	if $(STAMP) check $@ $$files $(ECO_PATCHES); then echo "patched copy up to date"; else \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	  tar -cf - $$files eco/eco.mk | tar -xf - -C $(ECO_SOURCE) && \
	  for patch in $(ECO_PATCHES); do echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch || exit 1; done && \
	  $(STAMP) write $@ $$files $(ECO_PATCHES); fi

eco-source: $(ECO_SOURCE)/.stamp

# Vectors and bench of the patched copy, in its own build folder
eco-vectors: eco-source
	$(MAKE) -C $(ECO_SOURCE) vectors

eco-bench: eco-vectors
	$(MAKE) -C $(ECO_SOURCE) bench

eco-model-test: eco-source
	$(MAKE) -C $(ECO_SOURCE) model-test

# Synthesis of the patched copy, with the frozen synthesis script
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

$(ECO_BUILD)/eco_synth.stamp: $(ECO_SOURCE)/.stamp FORCE
	@$(call update_stamp,$@,$(ECO_RTL_FILES) tools/synth.tcl tools/flow.mk $(SDC_FUNC))

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/eco_synth.stamp
	rm -f $@
	mkdir -p $(ECO_SYNTH_DIR)
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/files.f
	$(call run_synth,$(ECO_SYNTH_DIR)/files.f,$(ECO_SYNTH_DIR))
	grep -h 'FLOW-040' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_NETLIST)
endif
