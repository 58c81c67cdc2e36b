# ---------------------------------------------------------------------------
# single.mk  Single-frame capture: patched sources
# ---------------------------------------------------------------------------

SINGLE_DIR     = eco/single
SINGLE_SOURCES = build/single
SINGLE_RTL    := $(addprefix $(SINGLE_SOURCES)/,$(FROZEN_RTL))
SINGLE_BENCH   = $(SINGLE_SOURCES)/tb/kkr_tb.sv
SINGLE_DESIGN  = $(SINGLE_SOURCES)/design.json

.PHONY: single-sources

single-sources: $(SINGLE_RTL) $(SINGLE_BENCH) $(SINGLE_DESIGN)

# Patched copies of the RTL and of the base's bench
$(SINGLE_RTL) &: $(FROZEN_RTL) $(SINGLE_DIR)/rtl.patch
	rm -rf $(SINGLE_SOURCES)/rtl && mkdir -p $(SINGLE_SOURCES)
	cp -r $(RTL_DIR) $(SINGLE_SOURCES)/rtl
	patch -d $(SINGLE_SOURCES) -p1 --quiet --no-backup-if-mismatch < $(SINGLE_DIR)/rtl.patch

$(SINGLE_BENCH): $(BASE_BENCH) $(SINGLE_DIR)/tb.patch
	rm -rf $(SINGLE_SOURCES)/tb && mkdir -p $(SINGLE_SOURCES)/tb
	cp $(BASE_BENCH) $@
	patch -d $(SINGLE_SOURCES) -p1 --quiet --no-backup-if-mismatch < $(SINGLE_DIR)/tb.patch

# The design file names the patched copies and the change's bench runs.
$(SINGLE_DESIGN): design.json $(SINGLE_DIR)/runs.txt eco/design_json.py
	@mkdir -p $(@D)
	python3 eco/design_json.py --base design.json --runs $(SINGLE_DIR)/runs.txt \
	    --sources $(SINGLE_SOURCES) > $@


# ---------------------------------------------------------------------------
# Layout and sign-off
# ---------------------------------------------------------------------------

# The change is a revision: its RTL is laid out from synthesis on in
# build/GRADE/single, in the base's floorplan. The metal change of release
# 1.3 on the base's layout is kept in metal.mk, which no make includes.
ifeq ($(REVISION),single)
signoff: single-sources single-base
endif
