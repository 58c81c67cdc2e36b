# ---------------------------------------------------------------------------
# compact.mk  Compact derivative: pin file, start, bumps and input guard
# ---------------------------------------------------------------------------

# The derivative lays out the low-power revision's synthesized netlist of its
# grade again, in a die of the base's height and 80% of its area, from the
# floorplan on in build/GRADE/compact (CONFIG=kkr_compact).
COMPACT_DIR        = eco/compact
COMPACT_BUILD      = $(GRADE_BUILD)/compact
COMPACT_REVISION   = $(GRADE_BUILD)/$(DERIVED_FROM_compact)
COMPACT_START_SUMS = $(COMPACT_DIR)/start.sha256
MACRO_LEF          = $(PLATFORM)/lef/fakeram7_256x256.lef

.PHONY: compact-start compact-inputs-fails compact-floorplan-fails compact-pins-reference ci-compact-build ci-compact

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# The floorplan stage of a derivative reads its own pin file, written from
# flow/pins.txt over its macro positions. PIN_FILE is set, empty, for every
# other configuration too, so that a make called from a derivative's does not
# inherit it.
PIN_FILE = $(if $(DERIVATIVE),$(BUILD)/pins.txt)
export PIN_FILE

ifneq ($(DERIVATIVE),)
$(BUILD)/1_floorplan.odb: $(PIN_FILE)

$(PIN_FILE): flow/pins.txt $(COMPACT_DIR)/pins.py flow/settings.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	python3 $(COMPACT_DIR)/pins.py --pins flow/pins.txt --settings flow/settings.tcl --settings $(FLOW_SETTINGS) \
	    --lef $(MACRO_LEF) > $@.new
	@grep '^# \(north\|south\)' $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endif

# The LEF pin check holds the derivative's abstract to a listing of its own
# of each grade (CHECK_PIN_REFERENCE), written from its first signed-off
# abstract and committed, so that its release compares its own pins and
# supply shapes and not release 1.0's.
compact-pins-reference: $(VIEWS)/$(DESIGN).lef
	python3 checks/lef_pins.py --lef $< --write $(CHECK_PIN_REFERENCE) --grade $(GRADE) \
	    --made-by 'make compact-pins-reference CONFIG=$(CONFIG) GRADE=$(GRADE)'

# ---------------------------------------------------------------------------
# Start of the frozen check
# ---------------------------------------------------------------------------

# Sign-off's frozen check holds the derivative's ports and pin order to the
# revision's final DEF of its grade, which must be the released one. The
# revision's layout is built once its netlist is, so that no two makes work
# on its files at once.
compact-start: $(if $(DERIVATIVE),$(SYNTH)/$(DESIGN).v)
	$(MAKE) --no-print-directory gds CONFIG=$(DESIGN)_$(DERIVED_FROM_compact) GRADE=$(GRADE)
	$(call release_sums,compact-start,$(COMPACT_REVISION),$(COMPACT_START_SUMS),$(RELEASE))

ifeq ($(DERIVATIVE),compact)
signoff: lowpower-sources compact-start
endif

# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------

# The derivative's IR-drop feed points come from the same bump array laid on
# its own die, from its own power grid, in a file of its own that its
# sign-off configuration includes in place of the base's.
ifeq ($(DERIVATIVE),compact)
signoff/$(DESIGN)_compact.bumps.toml: $(BUILD)/2_pdn.odb signoff/bump_sources.py $(STAMPS)/power_grid.tcl
	python3 signoff/bump_sources.py --def $(BUILD)/2_pdn.def --settings flow/settings.tcl \
	    --made-by 'make bumps CONFIG=$(CONFIG)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endif

# ---------------------------------------------------------------------------
# Input guard
# ---------------------------------------------------------------------------

# Every input of the derivative's own checks comes from its own build, apart
# from its revision's synthesized netlist and RTL; one left on another
# configuration's build, or on the frozen RTL, would judge that layout and
# pass. Sign-off's run of the derivative is its own.
COMPACT_OTHERS = $(BASE_BUILD)/% $(COMPACT_REVISION)/% $(GRADE_BUILD)/single/% $(GRADE_BUILD)/checks/% \
                 $(GRADE_BUILD)/checks_cts/% $(RTL_DIR)/%
COMPACT_STRAY  = $(filter-out $(CHECK_SYNTH),$(filter $(COMPACT_OTHERS),$(REVISION_INPUTS))) \
                 $(filter-out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/%,$(filter $(SIGNOFF_OUT)/%,$(REVISION_INPUTS)))

ifeq ($(DERIVATIVE),compact)
ifneq ($(strip $(COMPACT_STRAY)),)
$(error derivative compact: check inputs outside its own build: $(strip $(COMPACT_STRAY)))
endif
endif

# The guard must stop make on one check input that names the revision's
# build, and on one that names the base's.
compact-inputs-fails:
	@mkdir -p $(GRADE_BUILD)
	$(call guard_fails,$(DESIGN)_compact,CHECK_SPEF=$(COMPACT_REVISION)/final.spef,\
	    derivative compact: check inputs outside its own build: $(COMPACT_REVISION)/final.spef,\
	    $(GRADE_BUILD)/compact_inputs_fails.log)
	$(call guard_fails,$(DESIGN)_compact,CHECK_PLACED=$(BASE_BUILD)/6_place_detail.def,\
	    derivative compact: check inputs outside its own build: $(BASE_BUILD)/6_place_detail.def,\
	    $(GRADE_BUILD)/compact_inputs_fails_base.log)

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------

# The floorplan check holds the derivative to its own outline rule (its
# settings' outline_rule and utilization) and every layout to the pin order
# of flow/pins.txt. Each new rule must fail on a bad copy of the
# derivative's own floorplan: a die a site wider (over the area ceiling), a
# die two rows taller than the base's, and two pins of the south edge
# swapped.
COMPACT_BAD = $(BUILD)/floorplan_bad

compact-floorplan-fails: $(BUILD)/1_floorplan.odb
	@mkdir -p $(COMPACT_BAD)
	$(call compact_bad,wide,outline,FAIL outline die 324.324 x 115.830 um covers 37566.4 um2$(comma) over the 37564 um2 of the outline rule)
	$(call compact_bad,tall,outline,FAIL outline die 324.270 x 116.370 um is not 115.830 um high$(comma) as the outline rule has it)
	$(call compact_bad,order,pins,FAIL pins the bottom edge holds 67 pins$(comma) flow/pins.txt holds 67; they part at position [0-9]+ .fld_data\[(19|52)\] here)

# $(1) case, $(2) group, $(3) failure that it must cause
define compact_bad
	python3 tests/cases/floorplan_compact_bad/make_bad.py --def $(BUILD)/1_floorplan.def --case $(1) \
	    --out $(COMPACT_BAD)/$(1).def
	! python3 checks/floorplan_check.py $(FLOORPLAN_SETTINGS) --lef-dir $(PLATFORM)/lef \
	    --floorplan $(COMPACT_BAD)/$(1).def --placed $(COMPACT_BAD)/$(1).def --only $(2) \
	    > $(COMPACT_BAD)/$(1).log 2>&1 || { cat $(COMPACT_BAD)/$(1).log; exit 1; }
	grep -E '$(3)' $(COMPACT_BAD)/$(1).log
endef

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# CI builds the derivative at 1.0 GHz through detailed placement, beside the
# revision's layout (ci-lowpower-build), from the revision's netlist as that
# build synthesized it: make is told that the netlist is old, so that it is
# never made a second time.
COMPACT_CI = $(MAKE) --no-print-directory CONFIG=$(DESIGN)_compact GRADE=$(GRADE) \
             -o $(COMPACT_REVISION)/synth/$(DESIGN).v

ci-compact-build:
	$(COMPACT_CI) place

# The floorplan check on the derivative's placement, with its chains as
# stitched after global placement, the new rules' bad inputs and the input
# guard's
ci-compact: ci-compact-build
	$(COMPACT_CI) floorplan-check FLOORPLAN_CHAINS=$(COMPACT_BUILD)/5_scan_stitch
	$(COMPACT_CI) compact-floorplan-fails
	$(MAKE) --no-print-directory compact-inputs-fails
