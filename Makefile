# ---------------------------------------------------------------------------
# Makefile  Build, layout and checks of kkr
# ---------------------------------------------------------------------------

DESIGN    = kkr
RTL_DIR  ?= rtl
RTL       = $(RTL_DIR)/kkr_pkg.sv $(filter-out $(RTL_DIR)/kkr_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FUNC  = constraints/kkr_func.sdc
SDC_SHIFT = constraints/kkr_shift.sdc

# Speed grade: 1g0 is the 1.0 GHz grade of release 1.0, 1g2 the 1.2 GHz
# grade. Each grade's sign-off file, signoff/kkr.grade_GRADE.toml, sets the
# core period that the functional SDC reads; the flow takes it from there,
# so that both read one figure. Each grade builds in a folder of its own.
GRADE      ?= 1g0

# Sign-off configuration: kkr is the base. A revision, kkr_REVISION, is a new
# RTL (the base's with its patches in eco/REVISION) with a whole layout of its
# own, from synthesis on, in build/GRADE/REVISION: single is the single-frame
# change, lowpower the low-power revision on top of it.
# A derivative, kkr_DERIVATIVE, lays out a revision's synthesized netlist
# again in a floorplan of its own, in build/GRADE/DERIVATIVE from the
# floorplan on, with the settings of flow/settings.tcl overlaid by its own in
# eco/DERIVATIVE/settings.tcl.
CONFIG     ?= $(DESIGN)
CHANGE      = $(patsubst $(DESIGN)_%,%,$(filter $(DESIGN)_%,$(CONFIG)))
REVISIONS   = lowpower single
REVISION    = $(filter $(REVISIONS),$(CHANGE))
DERIVATIVES = compact
DERIVATIVE  = $(filter $(DERIVATIVES),$(CHANGE))
DERIVED_FROM_compact = lowpower
# The revision whose RTL and netlist the stages read
NETLIST_REVISION = $(or $(REVISION),$(DERIVED_FROM_$(DERIVATIVE)))

# A revision's stages read its patched copy of the RTL, and so do a
# derivative's checks.
FROZEN_RTL := $(RTL)
ifneq ($(NETLIST_REVISION),)
RTL        := $(addprefix build/$(NETLIST_REVISION)/,$(FROZEN_RTL))
endif
GRADE_FILE  = signoff/$(CONFIG).grade_$(GRADE).toml
CLK_PERIOD_PS := $(shell sed -n 's/^vars *= *{ *CLK_PERIOD_PS *= *"\([0-9.]*\)" *}.*/\1/p' $(GRADE_FILE) 2>/dev/null)
ifneq ($(words $(CLK_PERIOD_PS)),1)
$(error $(GRADE_FILE) does not give one CLK_PERIOD_PS for GRADE '$(GRADE)')
endif
export CLK_PERIOD_PS

GRADE_BUILD  = build/$(GRADE)
BASE_BUILD   = $(GRADE_BUILD)/flow
BUILD       ?= $(if $(REVISION)$(DERIVATIVE),$(GRADE_BUILD)/$(REVISION)$(DERIVATIVE),$(BASE_BUILD))
LAYOUT       = $(if $(CHANGE),$(GRADE_BUILD)/$(CHANGE),$(BUILD))
CHECKS_OUT  ?= $(if $(CHANGE),$(LAYOUT)/checks,$(GRADE_BUILD)/checks)
# The run's name is the one that the grade file gives ahead of its first
# table, else the level's.
SIGNOFF_NAME := $(or $(shell sed -n '/^\[/q; s/^name *= *"\([^"]*\)".*/\1/p' $(GRADE_FILE)),$(DESIGN))
SIGNOFF      = signoff run signoff/$(CONFIG).toml -D grade=$(GRADE)
SIGNOFF_OUT  = $(GRADE_BUILD)/signoff
SYNTH     = $(if $(DERIVATIVE),$(GRADE_BUILD)/$(NETLIST_REVISION),$(BUILD))/synth
LOGS      = $(BUILD)/logs
STAMPS    = $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  = $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS = $(addprefix $(PLATFORM)/lef/asap7sc7p5t_28_,$(addsuffix _1x_220121a.lef,L R SL))

include tools/tools.mk

# Settings that a derivative lays over flow/settings.tcl, which reads them last
FLOW_SETTINGS = $(if $(DERIVATIVE),eco/$(DERIVATIVE)/settings.tcl)

export FLOW_HOME
export FLOW_SETTINGS
export FLOW_OUT = $(BUILD)
export NETLIST  = $(SYNTH)/$(DESIGN).v
export SDC      = $(SDC_FUNC)

.PHONY: all synth floorplan pdn scan-swap place-global scan-stitch place \
        spares cts route-global route-detail eco finish gds views \
        ci-flow flow-check equivalence early floorplan-check floorplan-check-fails \
        ci ci-function spares-cts picture clean
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------------------
# Settings by stage
# ---------------------------------------------------------------------------

# Each stage depends on the sections of flow/settings.tcl that it reads, and
# on the same sections of a derivative's own settings. A stamp is rewritten
# only when its sections' text changes, so an edit restarts the flow at the
# first stage that reads it.
$(STAMPS)/%.tcl: flow/settings.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	@awk -v wanted="$*" 'FNR == 1 { section = "" } rule && /^# [A-Z]/ { section = tolower(substr($$0, 3)); gsub(/ /, "_", section) } \
	    { rule = /^# -+$$/ } section == wanted' $^ > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The grade's period, rewritten only when it changes, so that a new period
# restarts the flow at synthesis.
$(STAMPS)/period.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(CLK_PERIOD_PS)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

STAGE_COMMON = flow/libraries.tcl $(SDC_FUNC) $(STAMPS)/design.tcl $(STAMPS)/period.txt

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH)/$(DESIGN).v

ifeq ($(DERIVATIVE),)
$(SYNTH)/$(DESIGN).v: $(RTL) $(SDC_FUNC) $(STAMPS)/period.txt tools/synth.tcl tools/tools.mk
	$(call synthesize,$(SYNTH))
	python3 flow/report_units.py $(SYNTH)/$(DESIGN).hier.v $(CELL_LEFS) > $(SYNTH)/units.txt
	cat $(SYNTH)/units.txt
else
# A derivative's netlist is its revision's, which that revision's own make
# builds or finds up to date, after this make has copied the revision's
# sources once; it is never synthesized here a second time.
$(SYNTH)/$(DESIGN).v: $(NETLIST_REVISION)-sources FORCE
	$(MAKE) --no-print-directory synth CONFIG=$(DESIGN)_$(NETLIST_REVISION) GRADE=$(GRADE)
endif

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

floorplan:    $(BUILD)/1_floorplan.odb
pdn:          $(BUILD)/2_pdn.odb
scan-swap:    $(BUILD)/3_scan_swap.odb
place-global: $(BUILD)/4_place_global.odb
scan-stitch:  $(BUILD)/5_scan_stitch.odb
spares:       $(BUILD)/5_spares.odb
place:        $(BUILD)/6_place_detail.odb

$(BUILD)/1_floorplan.odb: $(SYNTH)/$(DESIGN).v flow/floorplan.tcl flow/pins.txt $(STAGE_COMMON) \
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

# Spare cells are added on the stitched global placement, on the pattern of
# the specification's spare plan, and fixed where they stand.
$(BUILD)/5_spares.odb: $(BUILD)/5_scan_stitch.odb flow/spares.tcl $(STAGE_COMMON) \
                       $(STAMPS)/spares.tcl tools/hooks/spares.tcl
	$(call layout_stage,flow/spares.tcl,$(LOGS)/5_spares.log)

$(BUILD)/6_place_detail.odb: $(BUILD)/5_spares.odb flow/place_detail.tcl \
                             $(STAGE_COMMON) $(STAMPS)/placement.tcl tools/hooks/place_detail.tcl
	$(call layout_stage,flow/place_detail.tcl,$(LOGS)/6_place_detail.log)

cts:          $(BUILD)/7_cts.odb
route-global: $(BUILD)/8_route_global.odb
route-detail: $(BUILD)/9_route_detail.odb
eco:          $(BUILD)/10_eco.odb
finish:       $(BUILD)/final.odb
gds:          $(BUILD)/final.gds

# The clock tree stage stitches the chains again along the tree, and the
# hold misses before repair are counted by class on the tree as built and
# on the new chains.
$(BUILD)/7_cts.odb: $(BUILD)/6_place_detail.odb flow/cts.tcl flow/corners.tcl flow/scan_restitch.tcl \
                    flow/netlist_walk.tcl flow/hold_classes.tcl $(SDC_SHIFT) $(STAGE_COMMON) \
                    $(STAMPS)/clock_tree.tcl $(STAMPS)/scan.tcl tools/hooks/cts.tcl tools/hooks/hold_classes.tcl
	$(call layout_stage,flow/cts.tcl,$(LOGS)/7_cts.log)
	HOLD_DB=$(BUILD)/7_cts_tree.odb HOLD_TAG=tree SDC_SHIFT=$(SDC_SHIFT) \
	    $(call layout_stage,flow/hold_classes.tcl,$(LOGS)/7_cts_hold_tree.log)
	HOLD_DB=$(BUILD)/7_cts_restitched.odb HOLD_TAG=restitched SDC_SHIFT=$(SDC_SHIFT) \
	    $(call layout_stage,flow/hold_classes.tcl,$(LOGS)/7_cts_hold_restitched.log)

$(BUILD)/8_route_global.odb: $(BUILD)/7_cts.odb flow/route_global.tcl flow/corners.tcl \
                             $(STAGE_COMMON) $(STAMPS)/routing.tcl tools/hooks/route_global.tcl
	$(call layout_stage,flow/route_global.tcl,$(LOGS)/8_route_global.log)

$(BUILD)/9_route_detail.odb: $(BUILD)/8_route_global.odb flow/route_detail.tcl flow/corners.tcl \
                             $(STAGE_COMMON) $(STAMPS)/routing.tcl tools/hooks/route_detail.tcl
	$(call layout_stage,flow/route_detail.tcl,$(LOGS)/9_route_detail.log)

# The ECO repairs setup and hold on the extracted wires of the routed
# database, with the constraints read after them, and the finish stage reads
# its result.
$(BUILD)/10_eco.odb: $(BUILD)/9_route_detail.odb flow/eco.tcl flow/port_skew.tcl flow/corners.tcl flow/netlist_walk.tcl \
                     $(STAGE_COMMON) $(STAMPS)/routing.tcl tools/hooks/eco.tcl
	$(call layout_stage,flow/eco.tcl,$(LOGS)/10_eco.log)

ROUTED ?= $(BUILD)/10_eco.odb

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: \
        $(ROUTED) flow/finish.tcl flow/corners.tcl $(STAGE_COMMON) $(STAMPS)/finish.tcl \
        tools/hooks/finish.tcl
	FINISH_FROM=$(notdir $(ROUTED)) $(call layout_stage,flow/finish.tcl,$(LOGS)/11_finish.log)

# Cells are kept as instances, on the kit's layer map. The SRAM has no
# layout in the kit and stays a black box.
GDS_TECH  = $(PLATFORM)/KLayout/asap7.lyt
GDS_LEFS  = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM)/lef/fakeram7_256x256.lef
GDS_CELLS = $(addprefix $(PLATFORM)/gds/asap7sc7p5t_28_,$(addsuffix _220121a.gds,L R SL))

%/final.gds: %/final.def flow/gds_merge.py
	@mkdir -p $*/logs
	$(KLAYOUT_PYTHON) flow/gds_merge.py --tech $(GDS_TECH) $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_CELLS)) --def $< --top $(DESIGN) \
	    --black-boxes 'fakeram7_256x256' --out $@ > $*/logs/12_gds.log 2>&1 \
	    || { tail -20 $*/logs/12_gds.log; exit 1; }
	@tail -1 $*/logs/12_gds.log

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

include flow/views.mk

# ---------------------------------------------------------------------------
# Changes on the released layout
# ---------------------------------------------------------------------------

include eco/eco.mk

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

picture: $(LAYOUT)/$(DESIGN).png

# Logic cells are shaded by how much of each pixel they cover, fillers left
# out. Macros are grey, clock buffers red and hold buffers orange.
$(LAYOUT)/$(DESIGN).png: $(LAYOUT)/final.def flow/picture.py flow/def_wires.py flow/power_table.py
	@mkdir -p $(LAYOUT)/logs
	python3 flow/picture.py --def $< $(addprefix --lef ,$(CELL_LEFS) $(PLATFORM)/lef/fakeram7_256x256.lef) \
	    --width 900 --out $@ > $(LAYOUT)/logs/picture.log 2>&1 || { cat $(LAYOUT)/logs/picture.log; exit 1; }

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

# The spares stand in the netlist and must leave its function as it was.
equivalence: $(BUILD)/5_spares.odb
	$(call equivalence,$(BUILD)/5_spares.v,$(BUILD)/equivalence,$(SYNTH))

# Early sign-off reads the legal placement.
early: $(BUILD)/6_place_detail.odb
	$(SIGNOFF) --early $(BUILD)/6_place_detail.def --out $(BUILD)/early

# The chains are stitched again along the clock tree, so their group reads
# the clock tree stage (FLOORPLAN_CHAINS, the stage's database without its
# suffix; CI reads a derivative's chains as stitched after global placement).
FLOORPLAN_CHAINS ?= $(BUILD)/7_cts

floorplan-check: $(BUILD)/6_place_detail.odb $(FLOORPLAN_CHAINS).odb
	python3 checks/floorplan_check.py $(FLOORPLAN_SETTINGS) --lef-dir $(PLATFORM)/lef \
	    --floorplan $(BUILD)/1_floorplan.def --placed $(BUILD)/6_place_detail.def \
	    --only outline utilization keepouts pins macros layers
	python3 checks/floorplan_check.py $(FLOORPLAN_SETTINGS) --lef-dir $(PLATFORM)/lef \
	    --floorplan $(BUILD)/1_floorplan.def --placed $(FLOORPLAN_CHAINS).def --only chains

# The check must reject a floorplan whose macros are mirrored the wrong way,
# and an outline of the earlier shape.
floorplan-check-fails:
	@mkdir -p $(BUILD)
	! python3 checks/floorplan_check.py --settings flow/settings.tcl --lef-dir $(PLATFORM)/lef \
	    --floorplan tests/cases/floorplan_mirrored.def --placed tests/cases/floorplan_mirrored.def \
	    --only macros > $(BUILD)/floorplan_check_fails.log 2>&1 \
	    || { cat $(BUILD)/floorplan_check_fails.log; exit 1; }
	grep 'FAIL macros u_mem_fa1.u_macro is N, expected FN' $(BUILD)/floorplan_check_fails.log
	! python3 checks/floorplan_check.py --settings flow/settings.tcl --lef-dir $(PLATFORM)/lef \
	    --floorplan tests/cases/floorplan_old_outline.def --placed tests/cases/floorplan_old_outline.def \
	    --only outline > $(BUILD)/floorplan_outline_fails.log 2>&1 \
	    || { cat $(BUILD)/floorplan_outline_fails.log; exit 1; }
	grep 'FAIL outline die 402.354 x 116.640 um has aspect ratio 3.450' $(BUILD)/floorplan_outline_fails.log

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_STEPS = ci-function ci-flow equivalence early floorplan-check floorplan-check-fails \
           spares-cts signoff-verdict-fails ci-single ci-lowpower ci-lowpower-layout \
           ci-compact

ci-function: base-sources
	$(SIGNOFF) --only $(CI_FUNCTION_CHECKS) --out build/ci/function

# The single-frame change's bench runs on its patched RTL and bench copies
CI_SINGLE_CHECKS ?= design,bench

ci-single: single-sources
	signoff run signoff/$(DESIGN)_single.toml -D grade=$(GRADE) --only $(CI_SINGLE_CHECKS) --out build/ci/single

# The spare check on the clock tree stage, which CI builds for the chains
spares-cts: $(BUILD)/7_cts.odb
	$(MAKE) --no-print-directory check-spares CHECK_FINAL=$(BUILD)/7_cts.def CHECKS_OUT=$(BUILD)/checks_cts

# Every step runs, and the last line counts them. The revision's layout is
# built in its own folder beside the first steps, with the derivative's
# placement beside it once the revision's netlist is synthesized, and the
# revision's step waits for both.
ci:
	@mkdir -p $(BUILD); passed=0; failed=0; failures=""; \
	$(MAKE) --no-print-directory ci-lowpower-build > $(GRADE_BUILD)/ci_lowpower_build.log 2>&1 & build=$$!; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if [ $$step = ci-lowpower-layout ] && ! wait $$build; then tail -20 $(GRADE_BUILD)/ci_lowpower_build.log; fi; \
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

.PHONY: bench signoff release signoff-verdict signoff-verdict-fails bumps signoff-timing

# Every run of the configuration's bench on its RTL, as sign-off runs them
CONFIG_SOURCES = $(if $(NETLIST_REVISION),$(NETLIST_REVISION),base)-sources

bench: $(CONFIG_SOURCES)
	$(SIGNOFF) --only bench --out build/bench

include model/model.mk

# The project's own checks read the routed layout, its parasitics and the
# propagated clocks.
CHECK_SPEF         = $(LAYOUT)/final.spef
CHECK_FINAL        = $(LAYOUT)/final.def
CHECK_STITCHED     = $(LAYOUT)/final.v
CHECK_STAGE_LAYOUT = $(LAYOUT)/final.def
CHECK_STAGE_CLOCKS = propagated
# A derivative's abstract is held to its own pin listing of its grade.
CHECK_PIN_REFERENCE = $(if $(DERIVATIVE),checks/$(CONFIG)_pins_$(GRADE).txt,checks/kkr_pins_1g0.txt)
# Settings that the floorplan check reads, a derivative's own last
FLOORPLAN_SETTINGS  = --settings flow/settings.tcl $(addprefix --settings ,$(FLOW_SETTINGS))
include checks/checks.mk

# The low-power revision's sources and the guard on its check inputs, which
# reads the names that checks.mk sets, and the compact derivative's, which
# reads the revision's list
include eco/lowpower/lowpower.mk
include eco/compact/compact.mk

# Every result is rebuilt where its sources changed, through the GDS and the
# views. Sign-off and the project's checks both run and leave their reports,
# and either fails the target. SIGNOFF_FLAGS=--record records the run.
SIGNOFF_FLAGS ?=
SIGNOFF_LOG   ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME).log

signoff: views $(LAYOUT)/final.gds $(BUMPS_FILE)
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) \
	    > $(SIGNOFF_LOG) 2>&1; echo $$? > $(SIGNOFF_OUT)/$(SIGNOFF_NAME).status
	@tail -3 $(SIGNOFF_LOG)
	$(MAKE) --no-print-directory checks; echo $$? > $(SIGNOFF_OUT)/checks.status
	@$(MAKE) --no-print-directory signoff-verdict; verdict=$$?; \
	checks=$$(cat $(SIGNOFF_OUT)/checks.status); \
	[ "$$checks" = 0 ] || echo "make signoff: the project's checks failed"; \
	[ $$verdict = 0 ] && [ "$$checks" = 0 ]

# The release run applies the release bars, under which nothing may be open.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"

# Sign-off exits 0 on SIGNOFF OPEN and PARTIAL as well, so its last line is
# read. Only SIGNOFF PASS, with no check at FAIL or ERROR, passes.
signoff-verdict:
	@verdict=$$(tail -n 1 $(SIGNOFF_LOG)); \
	failing=$$(grep -cE '^(FAIL|ERROR) ' $(SIGNOFF_LOG)); \
	echo "verdict: $$verdict"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) echo "signoff-verdict: not signed off"; exit 1 ;; esac; \
	[ "$$failing" = 0 ] || { echo "signoff-verdict: $$failing checks at FAIL or ERROR"; exit 1; }

# The verdict check must reject a run that is only open.
signoff-verdict-fails:
	@mkdir -p $(BUILD)
	! $(MAKE) --no-print-directory signoff-verdict SIGNOFF_LOG=tests/cases/signoff_open.log \
	    > $(BUILD)/signoff_verdict_fails.log 2>&1 || { cat $(BUILD)/signoff_verdict_fails.log; exit 1; }
	grep 'signoff-verdict: not signed off' $(BUILD)/signoff_verdict_fails.log

# Feed points of the IR-drop check, under the bumps over the M9 straps. A
# derivative has a file of its own, from its own die (eco/compact/compact.mk).
BUMPS_FILE = signoff/$(if $(DERIVATIVE),$(CONFIG),$(DESIGN)).bumps.toml

bumps: $(BUMPS_FILE)

# The base's file comes from the base's own power grid alone, which a
# revision's make has the base's make build first ($(REVISION)-base).
ifeq ($(REVISION),)
signoff/$(DESIGN).bumps.toml: $(BASE_BUILD)/2_pdn.odb signoff/bump_sources.py $(BASE_BUILD)/stamps/power_grid.tcl
else
signoff/$(DESIGN).bumps.toml: $(REVISION)-base signoff/bump_sources.py
endif
	python3 signoff/bump_sources.py --def $(BASE_BUILD)/2_pdn.def --settings flow/settings.tcl > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Timing, limits and clocks alone, between layouts
signoff-timing: $(LAYOUT)/final.def $(LAYOUT)/final.gds
	$(SIGNOFF) --only slack,electrical,clocks --out $(SIGNOFF_OUT)/timing
