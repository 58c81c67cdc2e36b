# ---------------------------------------------------------------------------
# single.mk  Single-frame capture on release 1.2's layout
# ---------------------------------------------------------------------------

SINGLE_DIR     = eco/single
SINGLE_SOURCES = build/single
SINGLE_RTL    := $(addprefix $(SINGLE_SOURCES)/,$(RTL))
SINGLE_BENCH   = $(SINGLE_SOURCES)/tb/kkr_tb.sv
SINGLE_DESIGN  = $(SINGLE_SOURCES)/design.json

.PHONY: single-sources

single-sources: $(SINGLE_RTL) $(SINGLE_BENCH) $(SINGLE_DESIGN)

# Patched copies of the frozen RTL and bench
$(SINGLE_RTL) &: $(RTL) $(SINGLE_DIR)/rtl.patch
	rm -rf $(SINGLE_SOURCES)/rtl && mkdir -p $(SINGLE_SOURCES)
	cp -r $(RTL_DIR) $(SINGLE_SOURCES)/rtl
	patch -d $(SINGLE_SOURCES) -p1 --quiet --no-backup-if-mismatch < $(SINGLE_DIR)/rtl.patch

$(SINGLE_BENCH): tb/kkr_tb.sv $(SINGLE_DIR)/tb.patch
	rm -rf $(SINGLE_SOURCES)/tb && mkdir -p $(SINGLE_SOURCES)/tb
	cp tb/kkr_tb.sv $@
	patch -d $(SINGLE_SOURCES) -p1 --quiet --no-backup-if-mismatch < $(SINGLE_DIR)/tb.patch

# The design file names the patched copies and the change's bench runs.
$(SINGLE_DESIGN): design.json $(SINGLE_DIR)/runs.txt $(SINGLE_DIR)/design_json.py
	@mkdir -p $(@D)
	python3 $(SINGLE_DIR)/design_json.py --base design.json --runs $(SINGLE_DIR)/runs.txt \
	    --sources $(SINGLE_SOURCES) > $@

# ---------------------------------------------------------------------------
# Layout of the change
# ---------------------------------------------------------------------------

SINGLE_BUILD = $(GRADE_BUILD)/single
SINGLE_PATCH = $(SINGLE_DIR)/patch_$(GRADE).v

.PHONY: single-synth single-patch

single-synth: $(SINGLE_BUILD)/synth/$(DESIGN).v
single-patch: $(SINGLE_BUILD)/1_patch.odb

# The patch is applied only to the layout of release 1.2 itself.
$(SINGLE_BUILD)/base.sums: $(BUILD)/final.def $(BUILD)/final.gds $(BASE_SUMS)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory base-sums > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# The patched RTL, synthesized as the base was, is the netlist that the
# changed layout is proved against.
$(SINGLE_BUILD)/synth/$(DESIGN).v: RTL = $(SINGLE_RTL)
$(SINGLE_BUILD)/synth/$(DESIGN).v: $(SINGLE_RTL) $(SDC_FUNC) $(STAMPS)/period.txt tools/synth.tcl tools/tools.mk
	$(call synthesize,$(SINGLE_BUILD)/synth)

$(SINGLE_BUILD)/1_patch.odb $(SINGLE_BUILD)/1_patch.def $(SINGLE_BUILD)/1_patch.v &: $(SINGLE_BUILD)/base.sums $(BUILD)/final.odb \
        $(SINGLE_PATCH) $(SINGLE_DIR)/apply.tcl flow/corners.tcl $(STAGE_COMMON) tools/hooks/eco_patch.tcl
	@mkdir -p $(SINGLE_BUILD)/logs
	FLOW_OUT=$(SINGLE_BUILD) ECO_BASE=$(BUILD)/final.odb ECO_PATCH=$(SINGLE_PATCH) \
	    $(call layout_stage,$(SINGLE_DIR)/apply.tcl,$(SINGLE_BUILD)/logs/1_patch.log)

# The patched layout's netlist against the patched RTL, before routing
.PHONY: single-equivalence

single-equivalence: RTL = $(SINGLE_RTL)
single-equivalence: $(SINGLE_BUILD)/1_patch.odb $(SINGLE_RTL)
	$(call equivalence,$(SINGLE_BUILD)/1_patch.v,$(SINGLE_BUILD)/equivalence,$(SYNTH))
