# Seam of two stacked haarlem_ce instances, and the hand-off folder for the top

RELEASE_VERSION = 1.0
HANDOFF_DIR = $(FLOW_BUILD)/handoff
INTEGRATION_NOTES ?= doc/integration.rst
ABUTMENT_REPORT = $(REPORT_DIR)/abutment.txt

.PHONY: check-abutment check-abutment-cases handoff check-handoff check-handoff-cases

# Abutment
# Pins and straps from the abstract, the carrier bus from the slow model for setup and the fast
# one for hold, within the clock arrival window of the integration notes
check-abutment: $(VIEWS_DIR)/haarlem_ce.lef $(VIEWS_DIR)/ss/haarlem_ce_ss.lib $(VIEWS_DIR)/ff/haarlem_ce_ff.lib
	mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/check_abutment.py $(VIEWS_DIR)/haarlem_ce.lef --setup-model $(VIEWS_DIR)/ss/haarlem_ce_ss.lib \
	  --hold-model $(VIEWS_DIR)/ff/haarlem_ce_ff.lib --notes $(INTEGRATION_NOTES) --bits 64 > $(ABUTMENT_REPORT); \
	  status=$$?; cat $(ABUTMENT_REPORT); exit $$status

# The check must pass the good seam and fail each bad one for its own reason
ABUTMENT_CASES = tests/cases/abutment
ABUTMENT_CASES_OUT ?= $(FLOW_BUILD)/abutment_cases

# One kept case, printed and with the check's status: $(1) name, $(2) LEF, $(3) slow model,
# $(4) fast model, $(5) notes
abutment_case = $(PYTHON) scripts/check_abutment.py $(ABUTMENT_CASES)/$(2) --cell seam_case --notch 15,14.4 \
  --bits 2 --setup-model $(ABUTMENT_CASES)/$(3) --hold-model $(ABUTMENT_CASES)/$(4) --notes $(ABUTMENT_CASES)/$(5) \
  > $(ABUTMENT_CASES_OUT)/$(1).txt; status=$$?; cat $(ABUTMENT_CASES_OUT)/$(1).txt; exit $$status

check-abutment-cases:
	mkdir -p $(ABUTMENT_CASES_OUT)
	$(call abutment_case,good,good.lef,good_ss.lib,good_ff.lib,notes.rst)
	grep -qx 'abutment: pass' $(ABUTMENT_CASES_OUT)/good.txt
	! ($(call abutment_case,pin_shifted,pin_shifted.lef,good_ss.lib,good_ff.lib,notes.rst))
	grep -qx 'abutment: FAIL (pins: cbus_out_d\[1\] lies 0.144 um east of cbus_in_d\[1\][^;]*)' \
	  $(ABUTMENT_CASES_OUT)/pin_shifted.txt
	! ($(call abutment_case,strap_cut,strap_cut.lef,good_ss.lib,good_ff.lib,notes.rst))
	grep -qx 'abutment: FAIL (straps: VSS strap at x 12.400 to 14.000 reaches the north edge and no strap [^;]*)' \
	  $(ABUTMENT_CASES_OUT)/strap_cut.txt
	! ($(call abutment_case,hold_short,good.lef,good_ss.lib,hold_short_ff.lib,notes.rst))
	grep -qx 'abutment: FAIL (hold: -[0-9.]* ps at FF on cbus_in_d\[0\])' $(ABUTMENT_CASES_OUT)/hold_short.txt
	grep -qx 'largest window: ±[0-9.]* ps, bound by hold' $(ABUTMENT_CASES_OUT)/hold_short.txt
	! ($(call abutment_case,setup_missing,good.lef,setup_missing_ss.lib,good_ff.lib,notes.rst))
	grep -qx 'abutment: FAIL (models: no setup_rising arc from clk on cbus_in_d\[1\])' \
	  $(ABUTMENT_CASES_OUT)/setup_missing.txt
	! ($(call abutment_case,no_window,good.lef,good_ss.lib,good_ff.lib,notes_no_window.rst))
	grep -qx 'abutment: FAIL (window: no list-table row of [^;]*)' $(ABUTMENT_CASES_OUT)/no_window.txt
	@echo "check abutment cases: the good seam passes, and each of 5 bad ones fails for its own reason"

# Hand-off
# Each corner's session writes its parasitics and the constraints of both modes beside its model.
HANDOFF_FILES = $(VIEWS_DIR)/haarlem_ce.lef $(FINAL_GDS) $(VIEWS_DIR)/haarlem_ce.v \
  $(VIEWS_DIR)/haarlem_ce_physical.v $(PIN_ORDER) \
  $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS_DIR)/$(corner)/,haarlem_ce_$(corner).lib \
    haarlem_ce_$(corner).spef haarlem_ce_func.sdc haarlem_ce_shift.sdc))

$(foreach corner,$(VIEW_CORNERS),$(eval $(addprefix $(VIEWS_DIR)/$(corner)/,haarlem_ce_$(corner).spef \
  haarlem_ce_func.sdc haarlem_ce_shift.sdc): $(VIEWS_DIR)/$(corner)/haarlem_ce_$(corner).lib ;))

handoff: views gds $(HANDOFF_FILES)
	$(PYTHON) scripts/handoff.py collect $(HANDOFF_FILES) --base $(VIEWS_DIR) --release $(RELEASE_VERSION) \
	  --out $(HANDOFF_DIR)

check-handoff:
	$(PYTHON) scripts/handoff.py check $(HANDOFF_DIR) --release $(RELEASE_VERSION)

# The check must pass a folder as collected and fail one with a byte changed
HANDOFF_CASES_OUT ?= $(FLOW_BUILD)/handoff_cases
check-handoff-cases:
	rm -rf $(HANDOFF_CASES_OUT)
	$(PYTHON) scripts/handoff.py collect $(ABUTMENT_CASES)/good.lef $(ABUTMENT_CASES)/good_ss.lib \
	  --release $(RELEASE_VERSION) --out $(HANDOFF_CASES_OUT)/good
	$(PYTHON) scripts/handoff.py check $(HANDOFF_CASES_OUT)/good --release $(RELEASE_VERSION)
	cp -r $(HANDOFF_CASES_OUT)/good $(HANDOFF_CASES_OUT)/changed
	printf 'X' | dd of=$(HANDOFF_CASES_OUT)/changed/good.lef bs=1 seek=100 conv=notrunc status=none
	! $(PYTHON) scripts/handoff.py check $(HANDOFF_CASES_OUT)/changed --release $(RELEASE_VERSION) \
	  > $(HANDOFF_CASES_OUT)/changed.txt
	cat $(HANDOFF_CASES_OUT)/changed.txt
	grep -qx 'FAIL  good.lef differs from its SHA-256 in the manifest' $(HANDOFF_CASES_OUT)/changed.txt
