# Carrier-bus seam of the column timed flat against the clk offset between the two instances

BUILD ?= build
PYTHON ?= python3
STA ?= sta

COLUMN_SIGNOFF ?= build/signoff/column
COLUMN_SEAM ?= $(BUILD)/column/seam
COLUMN_SEAM_WINDOW ?= 60
COLUMN_SEAM_STEP ?= 10
COLUMN_SEAM_MODELS ?= $(BUILD)/haarlem_ce_eco15/handoff
COLUMN_SEAM_CASES := $(COLUMN_SEAM)/cases

SEAM_DIR ?= $(COLUMN_SEAM)
SEAM_WINDOW ?= $(COLUMN_SEAM_WINDOW)
SEAM_SESSIONS := func_SS func_FF shift_SS shift_FF

.PHONY: column-seam-sweep check-column-seam-cases column-seam-sessions

# Sessions
# One per mode and corner, because with several corners loaded the clock latencies mix corners. Each
# holds about 2.5 GB, so the four run side by side.
seam_sessions = $(MAKE) --no-print-directory -j4 -f column/seam.mk SEAM_DIR=$(1) SEAM_WINDOW=$(2) \
  COLUMN_SIGNOFF=$(COLUMN_SIGNOFF) column-seam-sessions

seam_report = $(PYTHON) column/seam_report.py $(1) --signoff $(COLUMN_SIGNOFF) --window $(2) \
  --setup-model $(COLUMN_SEAM_MODELS)/ss/haarlem_ce_ss.lib --hold-model $(COLUMN_SEAM_MODELS)/ff/haarlem_ce_ff.lib \
  --out $(1)

column-seam-sessions: $(addprefix $(SEAM_DIR)/,$(addsuffix .tsv,$(SEAM_SESSIONS)))

$(SEAM_DIR)/%.tsv:
	@mkdir -p $(SEAM_DIR)
	@echo "seam session $* of $(COLUMN_SIGNOFF), window ±$(SEAM_WINDOW) ps"
	@SEAM_SIGNOFF=$(COLUMN_SIGNOFF) SEAM_MODE=$(word 1,$(subst _, ,$*)) SEAM_CORNER=$(word 2,$(subst _, ,$*)) \
	  SEAM_OUT=$(SEAM_DIR)/$* SEAM_WINDOW=$(SEAM_WINDOW) SEAM_STEP=$(COLUMN_SEAM_STEP) \
	  $(STA) -no_init -no_splash -threads 4 -exit column/seam_sweep.tcl > $(SEAM_DIR)/$*.log 2>&1 || \
	  { tail -n 5 $(SEAM_DIR)/$*.log; rm -f $@; exit 1; }
	@tail -n 1 $(SEAM_DIR)/$*.log

# Sweep
column-seam-sweep:
	mkdir -p $(COLUMN_SEAM)
	rm -f $(foreach session,$(SEAM_SESSIONS),$(COLUMN_SEAM)/$(session).*) $(COLUMN_SEAM)/seam.* $(COLUMN_SEAM)/report.log
	$(call seam_sessions,$(COLUMN_SEAM),$(COLUMN_SEAM_WINDOW))
	$(call seam_report,$(COLUMN_SEAM),$(COLUMN_SEAM_WINDOW)) > $(COLUMN_SEAM)/report.log; \
	  status=$$?; tail -n 1 $(COLUMN_SEAM)/report.log; exit $$status

# Wider than the hold bound, the same sweep must fail on hold at FF in both modes. The sessions
# themselves must still run through, so that the failure is the seam's and not a missing file.
check-column-seam-cases:
	rm -rf $(COLUMN_SEAM_CASES) && mkdir -p $(COLUMN_SEAM_CASES)
	$(call seam_sessions,$(COLUMN_SEAM_CASES),150)
	! $(call seam_report,$(COLUMN_SEAM_CASES),150) > $(COLUMN_SEAM_CASES)/report.log
	tail -n 1 $(COLUMN_SEAM_CASES)/report.log
	grep -q "^seam sweep: FAIL, window ±150 ps: .*hold at FF fails in func from +.*hold at FF fails in shift from +" \
	  $(COLUMN_SEAM_CASES)/seam.txt
