# Simulation command lines: the bench in Verilator (as sign-off runs it) and in the
# team's four-state simulator, Poppy.

VERILATOR ?= verilator
POPPY ?= poppy

BENCH_BUILD := $(BUILD)/bench
BENCH_EXE := $(BENCH_BUILD)/verilator/Vhaarlem_ce_tb

# Verilator exits 0 on a failed run, so each run is judged by its verdict line
$(BENCH_EXE): $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) tb/rtl.f tb/models.f tb/bench.f
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module haarlem_ce_tb \
	  -Mdir $(BENCH_BUILD)/verilator -f tb/rtl.f -f tb/models.f -f tb/bench.f > $(BENCH_BUILD)/build.log 2>&1

bench-%: $(BENCH_EXE) vectors
	@$(BENCH_EXE) +test=$* +period_ns=1.0 > $(BENCH_BUILD)/$*.log 2>&1; \
	verdict=$$(grep -v '^- ' $(BENCH_BUILD)/$*.log | tail -n 1); \
	echo "bench $*: $$verdict"; [ "$$verdict" = "BENCH PASS" ]

# Four-state runs start every register at X, so they also show state used before reset
sim-%: vectors
	@mkdir -p $(BENCH_BUILD)/sim
	@$(POPPY) sim -f tb/rtl.f -f tb/models.f -f tb/bench.f --top haarlem_ce_tb --timescale 1ns/1ps \
	  --threads 1 +test=$* +period_ns=1.0 > $(BENCH_BUILD)/sim/$*.log 2>&1; \
	verdict=$$(grep -v '^[- ]' $(BENCH_BUILD)/sim/$*.log | tail -n 1); \
	echo "simulator $*: $$verdict"; [ "$$verdict" = "BENCH PASS" ]
