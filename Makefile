# Haarlem-CE: vectors, bench, layout flow and sign-off
SHELL := /bin/bash
BUILD := build
PYTHON ?= python3
STAMP := scripts/content_stamp

RTL_FILES := $(shell cat tb/rtl.f)
BENCH_FILES := tb/haarlem_ce_tb.sv
MODEL_FILES := $(wildcard tb/models/*.sv)
MODEL_SOURCES := $(wildcard model/*.py) $(wildcard tests/cases/*.py) rtl/haarlem_ce.sv
BENCH_TESTS := workload sizes patterns miso_siso reset_clk reset_apb coef_apb header errors frame shift back_to_back

.PHONY: all vectors model-test bench sim signoff-ci signoff ci clean check-clock-report-case contracts contracts-1-2 contracts-push-write check-contracts-push-write-cases fault-proofs

all: bench

include tools/sim.mk
include tools/flow.mk
include tools/dft.mk
include flow/flow.mk
include tools/views.mk
include flow/views.mk
include flow/handoff.mk
include tools/eco.mk
include eco/eco.mk
# The 1.2 rules are left out of the 1.1 and 1.2 copies, which hold no eco folder of their own
-include eco/release_1_2/eco.mk
-include eco/release_1_2/checks.mk
-include eco/release_1_4/eco.mk
-include eco/release_1_5/eco.mk
include column/column.mk
include column/bench.mk
include column/seam.mk

# Vectors from the reference model
vectors:
	@if $(STAMP) check $(BUILD)/vectors/.stamp $(MODEL_SOURCES); then echo "vectors up to date"; \
	else $(PYTHON) model/vectors.py --out $(BUILD)/vectors && $(STAMP) write $(BUILD)/vectors/.stamp $(MODEL_SOURCES); fi

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

bench: $(addprefix bench-,$(BENCH_TESTS))

sim: $(addprefix sim-,$(BENCH_TESTS))

# Sign-off groups that need only the sources: release 1.0 and the 1.5 copy in full, the 1.2
# copy's bench, the lock and design of the 1.1 copy and of 1.4, which has the 1.2 netlist,
# and the column's lock, design, bench and coverage. The configurations run side by side, each
# with its own log.
SIGNOFF_CI = $(BUILD)/signoff
signoff-ci: vectors eco-vectors eco12-vectors eco15-vectors column-vectors
	mkdir -p $(SIGNOFF_CI)
	signoff run signoff/haarlem_ce.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ci \
	  > $(SIGNOFF_CI)/ci.log 2>&1 & block=$$!; \
	signoff run signoff/haarlem_ce_eco.toml --only lock,design --out $(SIGNOFF_CI)/ci_eco \
	  > $(SIGNOFF_CI)/ci_eco.log 2>&1 & eco=$$!; \
	signoff run signoff/haarlem_ce_eco12.toml --only lock,design,bench --out $(SIGNOFF_CI)/ci_eco12 \
	  > $(SIGNOFF_CI)/ci_eco12.log 2>&1 & eco12=$$!; \
	signoff run signoff/haarlem_ce_eco15.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ci_eco15 \
	  > $(SIGNOFF_CI)/ci_eco15.log 2>&1 & eco15=$$!; \
	signoff run signoff/haarlem_ce_column.toml --only lock,design,bench,coverage --out $(SIGNOFF_CI)/ci_column \
	  > $(SIGNOFF_CI)/ci_column.log 2>&1 & column=$$!; \
	signoff run signoff/haarlem_ce_eco14.toml --only lock,design --out $(SIGNOFF_CI)/ci_eco14 \
	  > $(SIGNOFF_CI)/ci_eco14.log 2>&1 & eco14=$$!; \
	failed=0; \
	for job in block:$$block eco:$$eco eco12:$$eco12 eco15:$$eco15 column:$$column eco14:$$eco14; do \
	  wait $${job#*:} || failed=1; done; \
	for log in ci ci_eco ci_eco12 ci_eco15 ci_column ci_eco14; do echo "== $$log"; cat $(SIGNOFF_CI)/$$log.log; done; \
	exit $$failed

# The whole sign-off from this checkout, with the project's own checks
signoff: vectors eco-vectors eco12-vectors eco15-vectors column-vectors
	scripts/run_signoff.sh $(SIGNOFF_ARGS)

# Every CI step, with a closing count
ci:
	scripts/run_ci.sh

# The clock report must fail on the placed database, where no tree drives the registers yet
check-clock-report-case: $(FLOW_BUILD)/place.odb
	$(call run_clock_report,$<,$(REPORT_DIR)/clock_placed_case.txt)
	grep -qx 'clock trees: FAIL' $(REPORT_DIR)/clock_placed_case.txt

clean:
	rm -rf $(BUILD)/bench $(BUILD)/vectors

# Unit contracts, checked by binding their checkers into the bench
contracts: vectors
	scripts/contract_runs.sh $(BUILD)/contracts $(BENCH_TESTS)

# Unit contracts on the release 1.2 copy, with the APB handshake contract
contracts-1-2: eco12-vectors
	scripts/contract_runs_1_2.sh $(BUILD)/contracts_1_2

# A COEF_DATA write during the push after rst_n, on the 1.2 copy's register block. It fails on
# the 1.2 RTL (a listed miss), so CI runs only its cases: a copy that holds the write until
# the request falls must pass, and one whose push sends the wrong channel must fail.
contracts-push-write: eco12-vectors
	scripts/contract_push_write.sh $(BUILD)/contracts_push_write

check-contracts-push-write-cases: eco12-vectors
	scripts/contract_push_write.sh $(BUILD)/contracts_push_write_held tests/cases/contracts/push_write_held.patch
	! scripts/contract_push_write.sh $(BUILD)/contracts_push_wrong_channel tests/cases/contracts/push_wrong_channel.patch \
	  > $(BUILD)/contracts_push_wrong_channel.log
	grep -qx 'push write outcome: FAIL (2)' $(BUILD)/contracts_push_wrong_channel.log

# Faults that no test can see: proved equal to the RTL, and the proof seen failing on a fault
# that changes a port
fault-proofs:
	scripts/fault_proof.sh $(BUILD)/fault_proofs free_buffer_fields equal
	scripts/fault_proof.sh $(BUILD)/fault_proofs abort_reset_value differs
