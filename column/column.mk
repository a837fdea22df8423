# The column: two instances merged flat from the routed block of release 1.5, for the seam's
# sign-off, and its own checks
ifndef ECO_VIEWS

COLUMN_BUILD = $(BUILD)/column
COLUMN_FINAL = $(COLUMN_BUILD)/final
COLUMN_DEF = $(COLUMN_FINAL)/haarlem_ce_column.def
COLUMN_GDS = $(COLUMN_FINAL)/haarlem_ce_column.gds
COLUMN_SYNTH = $(COLUMN_BUILD)/synth/haarlem_ce_column.v
COLUMN_LOG_DIR = $(COLUMN_BUILD)/logs
COLUMN_BLOCK_DEF = $(ECO15_FINAL_DEF)

.PHONY: column-layout column-def column-gds column-synth column-compare check-column-compare-cases column-picture column-scan-unread check-column-scan-unread-cases

column-layout: column-def column-gds column-synth

# Both halves from the routed 1.5 DEF, merged again when it or the script changes
column-def: eco15-layout
	@if $(STAMP) check $(COLUMN_BUILD)/def.stamp $(COLUMN_BLOCK_DEF) column/merge_def.py; then \
	  echo "column DEF up to date"; else mkdir -p $(COLUMN_FINAL) $(COLUMN_LOG_DIR) && \
	  $(PYTHON) column/merge_def.py $(COLUMN_BLOCK_DEF) --out $(COLUMN_DEF) && \
	  $(STAMP) write $(COLUMN_BUILD)/def.stamp $(COLUMN_BLOCK_DEF) column/merge_def.py; fi

# Streamed as the block's GDS is
column-gds: column-def
	@if $(STAMP) check $(COLUMN_BUILD)/gds.stamp $(COLUMN_DEF) scripts/merge_gds.py; then \
	  echo "column GDS up to date"; else rm -f $(COLUMN_GDS) && \
	  $(PYTHON) scripts/merge_gds.py --def $(COLUMN_DEF) --platform $(FLOW_HOME)/platforms/asap7 \
	    --out $(COLUMN_GDS) > $(COLUMN_LOG_DIR)/gds.log 2>&1 && tail -n 1 $(COLUMN_LOG_DIR)/gds.log && \
	  $(STAMP) write $(COLUMN_BUILD)/gds.stamp $(COLUMN_DEF) scripts/merge_gds.py; fi

# The 1.5 synthesis under the column's wrapper, which holds no logic and is written as plain
# Verilog
column-synth: eco15-synth
	mkdir -p $(dir $(COLUMN_SYNTH))
	{ cat $(ECO15_SYNTH_NETLIST); echo; sed -E 's/\blogic\b/wire/' column/rtl/haarlem_ce_column.sv; } > $(COLUMN_SYNTH).tmp
	mv $(COLUMN_SYNTH).tmp $(COLUMN_SYNTH)

# Picture of the bus band at the seam
column-picture: column-def
	COLUMN_DIR=$(COLUMN_BUILD) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -threads 4 \
	  -gui column/picture_seam.tcl > $(COLUMN_LOG_DIR)/picture_seam.log 2>&1
	test -s $(COLUMN_BUILD)/seam.jpg

# Each half of the merged DEF against the 1.5 DEF, shifted
column-compare: column-def
	$(PYTHON) column/compare_halves.py $(COLUMN_BLOCK_DEF) $(COLUMN_DEF) | tee $(COLUMN_BUILD)/compare.txt

# The comparison must fail on a column whose upper half has one wire moved by one M3 track
check-column-compare-cases: column-def
	mkdir -p $(COLUMN_BUILD)/cases
	$(PYTHON) tests/cases/column/move_wire.py $(COLUMN_DEF) $(COLUMN_BUILD)/cases/moved_wire.def
	! $(PYTHON) column/compare_halves.py $(COLUMN_BLOCK_DEF) $(COLUMN_BUILD)/cases/moved_wire.def \
	  > $(COLUMN_BUILD)/cases/compare.txt
	cat $(COLUMN_BUILD)/cases/compare.txt
	grep -q "u_upper/ net .*: wiring" $(COLUMN_BUILD)/cases/compare.txt
	grep -qx "column compare: FAIL, 1 differences" $(COLUMN_BUILD)/cases/compare.txt

# The block's RTL reads none of its scan inputs, which the column's mutants at those pins rest on
COLUMN_SCAN_UNREAD = read_slang -top haarlem_ce $(1) $(shell cat tb/models.f); hierarchy -top haarlem_ce; proc; \
  flatten; opt_clean; select -assert-none w:scan_in %co1 c:* %i

column-scan-unread: eco15-source
	yosys -q -p "$(call COLUMN_SCAN_UNREAD,$(COLUMN_RTL))" && echo "scan inputs: unread by the 1.5 RTL"

# The check must fail on a block whose scan outputs are its scan inputs gated by scan_en
check-column-scan-unread-cases: eco15-source
	mkdir -p $(COLUMN_BUILD)/cases
	sed "s/assign scan_out = '0;/assign scan_out = scan_in \& {16{scan_en}};/" $(ECO15_SOURCE)/rtl/haarlem_ce.sv > $(COLUMN_BUILD)/cases/haarlem_ce.sv
	! grep -q "assign scan_out = '0;" $(COLUMN_BUILD)/cases/haarlem_ce.sv
	! yosys -q -p "$(call COLUMN_SCAN_UNREAD,$(filter-out %/haarlem_ce.sv,$(COLUMN_RTL)) $(COLUMN_BUILD)/cases/haarlem_ce.sv)" \
	  > $(COLUMN_BUILD)/cases/scan_unread.log 2>&1
	grep -q "Assertion failed: selection is not empty" $(COLUMN_BUILD)/cases/scan_unread.log

endif
