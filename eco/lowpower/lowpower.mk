# ---------------------------------------------------------------------------
# lowpower.mk  Low-power revision: sources and input guard
# ---------------------------------------------------------------------------

LOWPOWER_DIR     = eco/lowpower
LOWPOWER_SOURCES = build/lowpower
LOWPOWER_RTL    := $(addprefix $(LOWPOWER_SOURCES)/,$(FROZEN_RTL))
LOWPOWER_BENCH   = $(LOWPOWER_SOURCES)/tb/kkr_tb.sv
LOWPOWER_DESIGN  = $(LOWPOWER_SOURCES)/design.json

.PHONY: lowpower-sources lowpower-inputs-fails

lowpower-sources: $(LOWPOWER_RTL) $(LOWPOWER_BENCH) $(LOWPOWER_DESIGN)

# The single-frame change's RTL with the revision's patch on top, and the
# change's bench unchanged
$(LOWPOWER_RTL) &: $(SINGLE_RTL) $(LOWPOWER_DIR)/rtl.patch
	rm -rf $(LOWPOWER_SOURCES)/rtl && mkdir -p $(LOWPOWER_SOURCES)
	cp -r $(SINGLE_SOURCES)/rtl $(LOWPOWER_SOURCES)/rtl
	patch -d $(LOWPOWER_SOURCES) -p1 --quiet --no-backup-if-mismatch < $(LOWPOWER_DIR)/rtl.patch

$(LOWPOWER_BENCH): $(SINGLE_BENCH)
	@mkdir -p $(@D)
	cp $< $@

$(LOWPOWER_DESIGN): design.json $(SINGLE_DIR)/runs.txt eco/design_json.py
	@mkdir -p $(@D)
	python3 eco/design_json.py --base design.json --runs $(SINGLE_DIR)/runs.txt \
	    --sources $(LOWPOWER_SOURCES) > $@

ifeq ($(REVISION),lowpower)
signoff: lowpower-sources lowpower-base
endif

# ---------------------------------------------------------------------------
# Input guard
# ---------------------------------------------------------------------------

# Every input of the revision's own checks comes from its build and its
# patched RTL; one left on the base's build or on the frozen RTL would judge
# the base and pass.
REVISION_INPUTS = $(CHECK_RTL) $(CHECK_SYNTH) $(CHECK_CHAINS) $(CHECK_PLACED) $(CHECK_SPARES) \
                  $(CHECK_SPEF) $(CHECK_FINAL) $(CHECK_STITCHED) $(CHECK_FLOORPLAN) $(CHECK_LEF) \
                  $(CHECK_STAGE_LAYOUT) $(CHECK_PATCH) $(VIEWS) $(VIEW_SIGNOFF) $(CHECKS_OUT)
REVISION_STRAY  = $(filter $(BASE_BUILD)/% $(RTL_DIR)/%,$(REVISION_INPUTS))

ifneq ($(REVISION),)
ifneq ($(REVISION_STRAY),)
$(error revision $(REVISION): check inputs outside its own build: $(REVISION_STRAY))
endif
endif

# The guard must stop make on one check input that names the base's build.
lowpower-inputs-fails:
	@mkdir -p $(GRADE_BUILD)
	$(call guard_fails,$(DESIGN)_lowpower,CHECK_PLACED=$(BASE_BUILD)/6_place_detail.def,\
	    revision lowpower: check inputs outside its own build: $(BASE_BUILD)/6_place_detail.def,\
	    $(GRADE_BUILD)/lowpower_inputs_fails.log)

# ---------------------------------------------------------------------------
# Macro clock gates
# ---------------------------------------------------------------------------

# Each macro's clk pin on a tap fed by its own gate, on the final layout in
# make checks and on the clock tree stage in CI
CHECK_GATES_LAYOUT ?= $(CHECK_FINAL)
GATES_BAD           = $(FAULTS_OUT)/macro_gates
GATES_BAD_MACRO     = u_mem_fb0.u_macro

.PHONY: check-macro-gates fault-macro-gates

# The revision's checks, and a derivative's of its netlist
ifeq ($(NETLIST_REVISION),lowpower)
CHECK_TARGETS += check-macro-gates
endif

check-macro-gates:
	CHECK_OPTIONS='-layout $(CHECK_GATES_LAYOUT) -out $(CHECKS_OUT)/macro_gates' \
	$(RUN_CHECK) macro_gates $(CHECKS_OUT)/macro_gates $(OPENROAD_CHECK) checks/macro_gates.tcl

# The check must fail on the base's clock tree stage, whose taps hang on the
# tree, and on the revision's with one gate bypassed, and with its enable or
# test enable tied high, as the two gate mutants of the bench's draw build it
# (doc/verification.rst). Each case fails on its own macro alone.
fault-macro-gates:
	CHECK_OPTIONS='-layout $(BASE_BUILD)/7_cts.def -out $(GATES_BAD)/base' \
	$(RUN_CHECK) --expect-fail 'u_mem_fa0.u_macro clock tap [^ ]+ is fed by [^ ]+, not by a clock gate' \
	    macro_gates $(GATES_BAD)/base $(OPENROAD_CHECK) checks/macro_gates.tcl
	$(call gate_fault,bypass,$(GATES_BAD_MACRO) clock tap [^ ]+ is fed by [^ ]+, not by a clock gate)
	$(call gate_fault,enable,$(GATES_BAD_MACRO) clock gate [^ ]+ ENA does not come from the ce register)
	$(call gate_fault,test_enable,$(GATES_BAD_MACRO) clock gate [^ ]+ SE is not driven from scan_en)

# $(1) kind, $(2) the failure that it must cause
define gate_fault
	@mkdir -p $(GATES_BAD)
	BAD_SOURCE=$(CHECK_GATES_LAYOUT) BAD_MACRO=$(GATES_BAD_MACRO) BAD_KIND=$(1) BAD_OUTPUT=$(GATES_BAD)/$(1).def \
	    $(OPENROAD_CHECK) tests/cases/macro_gates_bad/make_bad.tcl > $(GATES_BAD)/make_$(1).log 2>&1 \
	    || { tail -5 $(GATES_BAD)/make_$(1).log; exit 1; }
	CHECK_OPTIONS='-layout $(GATES_BAD)/$(1).def -out $(GATES_BAD)/$(1)' \
	$(RUN_CHECK) --expect-fail '$(2)' macro_gates $(GATES_BAD)/$(1) $(OPENROAD_CHECK) checks/macro_gates.tcl
	@grep -c '^failure:' $(GATES_BAD)/$(1)/report.txt | grep -qx 1 \
	    || { echo "fault-macro-gates: the $(1) case failed on more than its own macro"; exit 1; }
endef

# Each macro's clock arrival against its bank-port registers, and the setup
# at SS and hold at FF of every new gate's enable, on a sign-off run's
# netlist, parasitics and constraints (a run of the change gives the
# arrivals alone)
GATES_SIGNOFF ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
GATES_OUT     ?= $(LAYOUT)/gates

.PHONY: lowpower-gates

lowpower-gates: $(LOWPOWER_DIR)/gates.tcl
	@mkdir -p $(GATES_OUT)
	@for case in func_SS func_FF shift_SS shift_FF; do \
	    GATES_MODE=$${case%_*} GATES_CORNER=$${case#*_} GATES_SIGNOFF=$(GATES_SIGNOFF) \
	    timeout 1200 sta -no_splash -no_init -exit -threads $(THREADS) $(LOWPOWER_DIR)/gates.tcl \
	        > $(GATES_OUT)/$$case.log 2>&1 || { tail -5 $(GATES_OUT)/$$case.log; exit 1; }; \
	done
	@grep -h '^gates:' $(GATES_OUT)/*.log | tee $(GATES_OUT)/gates.txt

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# The revision's bench on its patched RTL with the power table's bad input,
# and its layout at 1.0 GHz: the
# gates on the clock tree stage with the check's two bad inputs, the input
# guard, and sign-off's frozen check of the final layout against the base's.
# CI runs these from the base's configuration, whose clock tree stage and
# final layout the steps before have built; make ci builds the revision's
# layout beside its first steps (ci-lowpower-build).
CI_LOWPOWER_CHECKS ?= design,bench

.PHONY: ci-lowpower ci-lowpower-build ci-lowpower-layout

# The revision's netlist is synthesized first; the derivative's placement,
# which reads it, then runs beside the revision's layout and never remakes
# it (eco/compact/compact.mk).
ci-lowpower-build: lowpower-sources
	$(MAKE) --no-print-directory synth CONFIG=$(DESIGN)_lowpower
	@$(MAKE) --no-print-directory ci-compact-build > $(GRADE_BUILD)/ci_compact_build.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory finish CONFIG=$(DESIGN)_lowpower; status=$$?; \
	wait $$compact || { tail -20 $(GRADE_BUILD)/ci_compact_build.log; status=1; }; exit $$status

ci-lowpower: lowpower-sources
	signoff run signoff/$(DESIGN)_lowpower.toml -D grade=$(GRADE) --only $(CI_LOWPOWER_CHECKS) --out build/ci/lowpower
	$(MAKE) --no-print-directory power-table-fails

ci-lowpower-layout: lowpower-sources $(BASE_BUILD)/7_cts.odb $(BASE_BUILD)/final.def
	$(MAKE) --no-print-directory finish CONFIG=$(DESIGN)_lowpower
	$(MAKE) --no-print-directory check-macro-gates fault-macro-gates CONFIG=$(DESIGN)_lowpower \
	    CHECK_GATES_LAYOUT=$(GRADE_BUILD)/lowpower/7_cts.def
	$(MAKE) --no-print-directory lowpower-inputs-fails
	signoff run signoff/$(DESIGN)_lowpower.toml -D grade=$(GRADE) --only frozen --out build/ci/lowpower-frozen

include $(LOWPOWER_DIR)/power.mk
