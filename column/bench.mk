# Column benches: the column's sign-off bench, eight instances stacked, and the connection faults

VERILATOR ?= verilator

COLUMN_BUILD ?= $(BUILD)/column
COLUMN_SOURCE := $(BUILD)/eco15/src
COLUMN_MODEL := $(COLUMN_SOURCE)/model
COLUMN_VECTORS := $(COLUMN_BUILD)/vectors
COLUMN8_VECTORS := $(COLUMN_BUILD)/vectors8
COLUMN_DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('column/design.json'))['files']))")
COLUMN_RTL = $(filter-out column/%,$(COLUMN_DESIGN_FILES))
COLUMN_TOP_RTL := column/rtl/haarlem_ce_column.sv
COLUMN_BENCH := column/tb/haarlem_ce_column_tb.sv
COLUMN8_BENCH := column/tb/haarlem_ce_column8_tb.sv
COLUMN_PLUSARGS = $(PYTHON) -c "import json; print('\n'.join(json.load(open('column/design.json'))['bench']['plusargs']))"

COLUMN8_RUNS := short full
COLUMN_FAULTS := $(sort $(basename $(notdir $(wildcard column/faults/*.patch))))

.PHONY: column-vectors column-bench column-bench-build column8-build check-column-faults \
  $(addprefix column8-vectors-,$(COLUMN8_RUNS)) $(addprefix column8-,$(COLUMN8_RUNS)) \
  $(addprefix column-fault-,$(COLUMN_FAULTS))

# Vectors of the 1.5 model, written again when the model, its RTL's TAPS or the writer changes
column_vector_inputs = column/vectors.py $$(ls $(COLUMN_MODEL)/*.py) $(COLUMN_SOURCE)/rtl/haarlem_ce.sv

column-vectors: eco15-source
	@inputs="$(column_vector_inputs)"; \
	if $(STAMP) check $(COLUMN_VECTORS)/.stamp $$inputs; then echo "column vectors up to date"; \
	else rm -rf $(COLUMN_VECTORS) && $(PYTHON) column/vectors.py --model $(COLUMN_MODEL) --out $(COLUMN_VECTORS) && \
	  $(STAMP) write $(COLUMN_VECTORS)/.stamp $$inputs; fi

$(addprefix column8-vectors-,$(COLUMN8_RUNS)): column8-vectors-%: eco15-source
	@inputs="$(column_vector_inputs)"; \
	if $(STAMP) check $(COLUMN8_VECTORS)/$*/.stamp $$inputs; then echo "eight-level vectors $* up to date"; \
	else rm -rf $(COLUMN8_VECTORS)/$* && \
	  $(PYTHON) column/vectors.py --model $(COLUMN_MODEL) --levels 8 --run $* --out $(COLUMN8_VECTORS) && \
	  $(STAMP) write $(COLUMN8_VECTORS)/$*/.stamp $$inputs; fi

# Verilator builds, redone when a source changes. $(1) is the build folder, $(2) the top, $(3)
# the column RTL and $(4) the bench files.
define column_build
	@inputs="$(COLUMN_RTL) $(3) $(4) tb/models.f $$(cat tb/models.f)"; \
	if [ -x $(1)/verilator/V$(2) ] && $(STAMP) check $(1)/.stamp $$inputs; then echo "$(2) build up to date"; \
	else rm -rf $(1) && mkdir -p $(1) && echo "building $(2) in $(1)" && \
	  $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module $(2) -Mdir $(1)/verilator \
	    $(COLUMN_RTL) $(3) -f tb/models.f $(4) > $(1)/build.log 2>&1 && \
	  $(STAMP) write $(1)/.stamp $$inputs || { tail -20 $(1)/build.log; exit 1; }; fi
endef

# Each run of the bench, judged by its last line as sign-off judges it. $(1) is the build folder,
# $(2) the top, $(3) the log folder, $(4) the label and $(5) a command that prints the runs'
# plusargs, one run a line. With $(6) = fail the check passes when some run ends in BENCH FAIL,
# else when every run ends in BENCH PASS.
define column_runs
	@mkdir -p $(3); runs=0; passed=0; failed=0; \
	while IFS= read -r arguments; do \
	  [ -n "$$arguments" ] || continue; \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); runs=$$((runs + 1)); \
	  start=$$(date +%s%N); \
	  $(1)/verilator/V$(2) $$arguments +period_ns=1.0 > $(3)/$$name.log 2>&1; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  verdict=$$(grep -v '^- ' $(3)/$$name.log | tail -n 1); \
	  printf '%s %s: %s (%d.%03d s)\n' "$(4)" "$$name" "$$verdict" $$((milliseconds / 1000)) $$((milliseconds % 1000)); \
	  case "$$verdict" in "BENCH PASS") passed=$$((passed + 1));; "BENCH FAIL") failed=$$((failed + 1));; esac; \
	done < <($(5)); \
	[ $$runs -gt 0 ] || { echo "$(4): no run"; exit 1; }; \
	$(if $(filter fail,$(6)),[ $$failed -gt 0 ],[ $$passed -eq $$runs ])
endef

COLUMN_BENCH_DIR := $(COLUMN_BUILD)/bench

column-bench-build: eco15-source
	$(call column_build,$(COLUMN_BENCH_DIR),haarlem_ce_column_tb,$(COLUMN_TOP_RTL),$(COLUMN_BENCH))

column-bench: column-vectors column-bench-build
	$(call column_runs,$(COLUMN_BENCH_DIR),haarlem_ce_column_tb,$(COLUMN_BENCH_DIR)/runs,column bench,$(COLUMN_PLUSARGS))

# Eight instances: four columns on one bus. The short run suits CI, the full one a release.
COLUMN8_DIR := $(COLUMN_BUILD)/bench8

column8-build: eco15-source
	$(call column_build,$(COLUMN8_DIR),haarlem_ce_column8_tb,$(COLUMN_TOP_RTL),$(COLUMN_BENCH) $(COLUMN8_BENCH))

$(addprefix column8-,$(COLUMN8_RUNS)): column8-%: column8-vectors-% column8-build
	$(call column_runs,$(COLUMN8_DIR),haarlem_ce_column8_tb,$(COLUMN8_DIR)/runs,eight levels,echo +test=$*)

# The bench must fail on each connection fault: the patch is applied to a copy of the column's
# RTL, the bench is built on the copy, and some run must end in BENCH FAIL. A patch that does not
# apply, a failed build or runs that only crash fail the check.
COLUMN_FAULT_DIR := $(COLUMN_BUILD)/faults

check-column-faults: $(addprefix column-fault-,$(COLUMN_FAULTS))
	@[ -n "$(COLUMN_FAULTS)" ] || { echo "no fault patch in column/faults"; exit 1; }
	@echo "column faults caught: $(COLUMN_FAULTS)"

$(addprefix column-fault-,$(COLUMN_FAULTS)): column-fault-%: column-vectors eco15-source
	@mkdir -p $(COLUMN_FAULT_DIR)/$*/column/rtl && cp $(COLUMN_TOP_RTL) $(COLUMN_FAULT_DIR)/$*/column/rtl/ && \
	  patch -p1 --no-backup-if-mismatch -s -d $(COLUMN_FAULT_DIR)/$* < column/faults/$*.patch
	$(call column_build,$(COLUMN_FAULT_DIR)/$*/bench,haarlem_ce_column_tb,$(COLUMN_FAULT_DIR)/$*/$(COLUMN_TOP_RTL),$(COLUMN_BENCH))
	$(call column_runs,$(COLUMN_FAULT_DIR)/$*/bench,haarlem_ce_column_tb,$(COLUMN_FAULT_DIR)/$*/runs,fault $*,$(COLUMN_PLUSARGS),fail)
