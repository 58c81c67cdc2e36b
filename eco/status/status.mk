# ---------------------------------------------------------------------------
# status.mk  Base bench with the STATUS timing test
# ---------------------------------------------------------------------------

# The bench stays locked as release 1.0 had it, so the base's bench is a
# patched copy with the runs of eco/status/runs.txt, and every later
# configuration's bench starts from that copy.
STATUS_DIR   = eco/status
BASE_SOURCES = build/base
BASE_BENCH   = $(BASE_SOURCES)/tb/kkr_tb.sv
BASE_DESIGN  = $(BASE_SOURCES)/design.json

.PHONY: base-sources

base-sources: $(BASE_BENCH) $(BASE_DESIGN)

$(BASE_BENCH): tb/kkr_tb.sv $(STATUS_DIR)/tb.patch
	rm -rf $(BASE_SOURCES)/tb && mkdir -p $(BASE_SOURCES)/tb
	cp tb/kkr_tb.sv $@
	patch -d $(BASE_SOURCES) -p1 --quiet --no-backup-if-mismatch < $(STATUS_DIR)/tb.patch

# The base's design file names the RTL where it stands.
$(BASE_DESIGN): design.json $(STATUS_DIR)/runs.txt eco/design_json.py
	@mkdir -p $(@D)
	python3 eco/design_json.py --base design.json --runs $(STATUS_DIR)/runs.txt \
	    --sources $(BASE_SOURCES) --bench-only > $@

ifeq ($(CHANGE),)
signoff: base-sources
endif
