# ---------------------------------------------------------------------------
# Makefile  Build, layout and checks of kkr
# ---------------------------------------------------------------------------

DESIGN    = kkr
RTL_DIR  ?= rtl
RTL       = $(RTL_DIR)/kkr_pkg.sv $(filter-out $(RTL_DIR)/kkr_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FUNC  = constraints/kkr_func.sdc
SDC_SHIFT = constraints/kkr_shift.sdc
BUILD    ?= build/flow
SYNTH     = $(BUILD)/synth
LOGS      = $(BUILD)/logs
STAMPS    = $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(addprefix $(PLATFORM)/lef/asap7sc7p5t_28_,$(addsuffix _1x_220121a.lef,L R SL))

include tools/tools.mk

export FLOW_HOME
export FLOW_OUT = $(BUILD)
export NETLIST  = $(SYNTH)/$(DESIGN).v
export SDC      = $(SDC_FUNC)

.PHONY: all synth floorplan pdn scan-swap place-global scan-stitch place \
        ci-flow flow-check eqcheck early floorplan-check floorplan-check-fails \
        ci ci-function picture clean
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------------------
# Settings by stage
# ---------------------------------------------------------------------------

# Each stage depends on the sections of flow/settings.tcl that it reads. A
# stamp is rewritten only when its section's text changes, so an edit restarts
# the flow at the first stage that reads it.
$(STAMPS)/%.tcl: flow/settings.tcl
	@mkdir -p $(@D)
	@awk -v wanted="$*" 'rule && /^# [A-Z]/ { section = tolower(substr($$0, 3)); gsub(/ /, "_", section) } \
	    { rule = /^# -+$$/ } section == wanted' $< > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

STAGE_COMMON = flow/libraries.tcl $(SDC_FUNC) $(STAMPS)/design.tcl

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH)/$(DESIGN).v

$(SYNTH)/$(DESIGN).v: $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
	$(call synthesize,$(SYNTH))
	python3 flow/report_units.py $(SYNTH)/$(DESIGN).hier.v $(CELL_LEFS) > $(SYNTH)/units.txt
	cat $(SYNTH)/units.txt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

floorplan:    $(BUILD)/1_floorplan.odb
pdn:          $(BUILD)/2_pdn.odb
scan-swap:    $(BUILD)/3_scan_swap.odb
place-global: $(BUILD)/4_place_global.odb
scan-stitch:  $(BUILD)/5_scan_stitch.odb
place:        $(BUILD)/6_place_detail.odb

$(BUILD)/1_floorplan.odb: $(SYNTH)/$(DESIGN).v flow/floorplan.tcl $(STAGE_COMMON) \
                          $(STAMPS)/floorplan.tcl tools/hooks/floorplan.tcl
	@mkdir -p $(LOGS)
	$(call layout_stage,flow/floorplan.tcl,$(LOGS)/1_floorplan.log)

$(BUILD)/2_pdn.odb: $(BUILD)/1_floorplan.odb flow/pdn.tcl $(STAGE_COMMON) \
                    $(STAMPS)/power_grid.tcl tools/hooks/pdn.tcl
	$(call layout_stage,flow/pdn.tcl,$(LOGS)/2_pdn.log)

$(BUILD)/3_scan_swap.odb: $(BUILD)/2_pdn.odb flow/scan_swap.tcl flow/netlist_walk.tcl \
                          $(STAGE_COMMON) $(STAMPS)/scan.tcl tools/hooks/scan_swap.tcl
	$(call layout_stage,flow/scan_swap.tcl,$(LOGS)/3_scan_swap.log)

$(BUILD)/4_place_global.odb: $(BUILD)/3_scan_swap.odb flow/place_global.tcl \
                             $(STAGE_COMMON) $(STAMPS)/placement.tcl tools/hooks/place_global.tcl
	$(call layout_stage,flow/place_global.tcl,$(LOGS)/4_place_global.log)

$(BUILD)/5_scan_stitch.odb: $(BUILD)/4_place_global.odb flow/scan_stitch.tcl flow/netlist_walk.tcl \
                            $(STAGE_COMMON) $(STAMPS)/scan.tcl tools/hooks/scan_stitch.tcl
	$(call layout_stage,flow/scan_stitch.tcl,$(LOGS)/5_scan_stitch.log)

$(BUILD)/6_place_detail.odb: $(BUILD)/5_scan_stitch.odb flow/place_detail.tcl \
                             $(STAGE_COMMON) $(STAMPS)/placement.tcl tools/hooks/place_detail.tcl
	$(call layout_stage,flow/place_detail.tcl,$(LOGS)/6_place_detail.log)

picture: $(BUILD)/$(DESIGN).png

$(BUILD)/$(DESIGN).png: $(BUILD)/6_place_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) \
	PICTURE_DEF=$(BUILD)/6_place_detail.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The flow that CI runs: through global placement and the stitched chains
ci-flow: $(BUILD)/5_scan_stitch.odb flow-check

flow-check: $(BUILD)/5_scan_stitch.odb
	@mkdir -p $(BUILD)/check
	CHECK_DB=$< CHECK_OUT=$(BUILD)/check $(PNR_CHECK) checks/flow_check.tcl > $(LOGS)/flow_check.log 2>&1 \
	    || { grep 'flow_check' $(LOGS)/flow_check.log; tail -5 $(LOGS)/flow_check.log; exit 1; }
	grep 'flow_check' $(LOGS)/flow_check.log

eqcheck: $(BUILD)/5_scan_stitch.odb
	$(call equivalence,$(BUILD)/5_scan_stitch.v,$(BUILD)/eqcheck,$(SYNTH))

# Early sign-off and the floorplan check read the legal placement.
early: $(BUILD)/6_place_detail.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/6_place_detail.def --out $(BUILD)/early

floorplan-check: $(BUILD)/6_place_detail.odb
	python3 checks/floorplan_check.py --settings flow/settings.tcl --lef-dir $(PLATFORM)/lef \
	    --floorplan $(BUILD)/1_floorplan.def --placed $(BUILD)/6_place_detail.def

# The check must reject a floorplan whose macros are mirrored the wrong way.
floorplan-check-fails:
	@mkdir -p $(BUILD)
	! python3 checks/floorplan_check.py --settings flow/settings.tcl --lef-dir $(PLATFORM)/lef \
	    --floorplan tests/cases/floorplan_mirrored.def --placed tests/cases/floorplan_mirrored.def \
	    --only macros > $(BUILD)/floorplan_check_fails.log 2>&1 \
	    || { cat $(BUILD)/floorplan_check_fails.log; exit 1; }
	grep 'FAIL macros' $(BUILD)/floorplan_check_fails.log

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

CI_FUNCTION_CHECKS ?= lock,design,bench
CI_STEPS = ci-function ci-flow eqcheck early floorplan-check floorplan-check-fails

ci-function:
	signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION_CHECKS) --out build/ci/function

# Every step runs, and the last line counts them.
ci:
	@mkdir -p $(BUILD); passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Model, bench and sign-off
# ---------------------------------------------------------------------------

.PHONY: model bench signoff

model:
	@echo "make model: the protocol models are not in the repository yet" >&2; exit 1

bench:
	@echo "make bench: the testbench is not in the repository yet" >&2; exit 1

signoff:
	@echo "make signoff: the flow does not reach GDS yet" >&2; exit 1
