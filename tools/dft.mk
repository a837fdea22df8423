# Scan shift and reset checks in Poppy, four states, registers from X

POPPY ?= poppy
PYTHON ?= python3

DFT_BUILD ?= build/dft
SCAN_NETLIST ?= build/haarlem_ce/haarlem_ce_placed.v
SCAN_CHAINS ?= build/haarlem_ce/scan_chains.tsv
X_CHECK_NETLIST ?= build/haarlem_ce/synth/haarlem_ce.v
DFT_CASES := tests/cases/dft

# Simulator command lines: $(1) the check's folder, where the script writes files.f
scan_shift_sim = $(POPPY) sim -f $(1)/files.f +incdir+$(1) --top scan_shift_tb --timescale 1ns/1ps \
  -nospecify --threads 4
x_check_sim = $(POPPY) sim -f $(1)/files.f --top x_check_tb --timescale 1ns/1ps -nospecify --threads 4

# Check runs: $(1) netlist or RTL options, $(2) folder
run_scan_shift = $(PYTHON) scripts/scan_shift_check.py $(1) --out $(2) -- $(call scan_shift_sim,$(2))
run_x_check = scripts/x_check $(1) --out $(2) -- $(call x_check_sim,$(2))

.PHONY: scan-shift scan-shift-cases x-check x-check-cases

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call run_scan_shift,$(SCAN_NETLIST) --chains $(SCAN_CHAINS),$(DFT_BUILD)/scan_shift)

x-check: $(X_CHECK_NETLIST)
	$(call run_x_check,--rtl tb/rtl.f,$(DFT_BUILD)/x_check_rtl)
	$(call run_x_check,--netlist $(X_CHECK_NETLIST),$(DFT_BUILD)/x_check_synth)

# Each check must fail on its kept faults
scan-shift-cases: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) $(DFT_CASES)/make_bad_scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --fault bypass \
	  --out $(DFT_BUILD)/cases/bypass.v
	! $(call run_scan_shift,$(DFT_BUILD)/cases/bypass.v --chains $(SCAN_CHAINS),$(DFT_BUILD)/cases/bypass)
	$(PYTHON) $(DFT_CASES)/make_bad_scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --fault swap \
	  --out $(DFT_BUILD)/cases/swap.v
	! $(call run_scan_shift,$(DFT_BUILD)/cases/swap.v --chains $(SCAN_CHAINS),$(DFT_BUILD)/cases/swap)

x-check-cases:
	$(PYTHON) $(DFT_CASES)/make_bad_reset.py --out $(DFT_BUILD)/cases/reset
	! $(call run_x_check,--rtl $(DFT_BUILD)/cases/reset/rtl.f,$(DFT_BUILD)/cases/reset/x_check)
