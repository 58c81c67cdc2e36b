# ---------------------------------------------------------------------------
# power.mk  Power table of the low-power revision against the change
# ---------------------------------------------------------------------------

# The change's run of this grade, by the name its grade file gives
POWER_CHANGE_FILE  = signoff/$(DESIGN)_single.grade_$(GRADE).toml
POWER_BEFORE_NAME ?= $(or $(shell sed -n '/^\[/q; s/^name *= *"\([^"]*\)".*/\1/p' $(POWER_CHANGE_FILE)),\
                          $(error $(POWER_CHANGE_FILE) gives no run name))
POWER_BEFORE      ?= $(SIGNOFF_OUT)/$(POWER_BEFORE_NAME)
POWER_AFTER       ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
POWER_TABLE        = $(LAYOUT)/power_table
POWER_BAD          = tests/cases/power_table_bad

.PHONY: power-table power-table-fails

# Run with CONFIG=$(DESIGN)_lowpower once both runs are signed off.
power-table:
	@mkdir -p $(LAYOUT)
	python3 flow/power_table.py --before $(POWER_BEFORE) --after $(POWER_AFTER) \
	    --label-before $(notdir $(POWER_BEFORE)) --label-after $(notdir $(POWER_AFTER)) \
	    --rst $(POWER_TABLE).rst > $(POWER_TABLE).txt.part || { rm -f $(POWER_TABLE).txt.part; exit 1; }
	mv $(POWER_TABLE).txt.part $(POWER_TABLE).txt
	@cat $(POWER_TABLE).txt

# The bad run's instances.tsv ends in a row cut short at line 11; the rest of
# the run adds up, so the read must stop on that row and on nothing else.
power-table-fails:
	@output=$$(python3 flow/power_table.py --before $(POWER_BAD) --after $(POWER_BAD) 2>&1); \
	status=$$?; echo "$$output"; \
	[ $$status -ne 0 ] || { echo "power-table-fails: $(POWER_BAD) was read without an error"; exit 1; }; \
	echo "$$output" | grep -q '^power_table: $(POWER_BAD)/power/instances.tsv:11: 4 fields, expected 6$$'
