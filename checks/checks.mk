# ===========================================================================
# checks.mk  Targets of the project's own checks
# ===========================================================================

CHECKS_OUT     ?= build/checks
FAULTS_OUT     ?= $(CHECKS_OUT)/faults
SIMULATE       ?= tools/simulate.sh
OPENROAD       ?= openroad
export SIMULATE

RUN_CHECK       = checks/run_check.sh
OPENROAD_CHECK  = $(OPENROAD) -exit -no_init -threads 4
CHECKS_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The top Makefile's names are taken where it sets them
CHECK_RTL      ?= $(or $(RTL),rtl/kkr_pkg.sv $(filter-out rtl/kkr_pkg.sv,$(sort $(wildcard rtl/*.sv))))
CHECK_MODELS   ?= tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x256.sv
CHECK_RAM      ?= tb/models/fakeram7_256x256.sv

CHECK_FLOW     ?= $(or $(BUILD),build/flow)
CHECK_SYNTH    ?= $(or $(SYNTH),$(CHECK_FLOW)/synth)/kkr.v
CHECK_CHAINS   ?= $(CHECK_FLOW)/logs/7_cts.log
CHECK_PLACED   ?= $(CHECK_FLOW)/6_place_detail.def
CHECK_SPARES   ?= $(CHECK_FLOW)/5_spares.def
CHECK_SPEF     ?=
CHECK_SDC      ?= $(or $(SDC_FUNC),constraints/kkr_func.sdc)
CHECK_LEF      ?= $(or $(VIEWS),$(CHECK_FLOW)/views)/kkr.lef
CHECK_LEF_DIR  ?= $(or $(PLATFORM),$(FLOW_HOME)/platforms/asap7)/lef
CHECK_TECH_LEF ?= $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef
CHECK_PIN_REFERENCE ?= checks/kkr_pins_1g0.txt
FLOORPLAN_SETTINGS  ?= --settings flow/settings.tcl

# A metal change keeps the base's stages and has a final layout of its own.
CHECK_LAYOUT    ?= $(or $(LAYOUT),$(CHECK_FLOW))
CHECK_FINAL     ?= $(CHECK_LAYOUT)/final.def
CHECK_STITCHED  ?= $(CHECK_LAYOUT)/final.v
CHECK_FLOORPLAN ?= $(CHECK_FLOW)/1_floorplan.def

# The patch netlist of a metal change, empty for the base. The spares that
# it uses and the spare flops that it links into chains are held to it.
CHECK_PATCH    ?=
PATCH_OPTION    = $(if $(CHECK_PATCH),-patch $(CHECK_PATCH))
CHAINS_PATCH    = $(if $(CHECK_PATCH),--patch $(CHECK_PATCH))

# The stage table moves to the routed layout, its SPEF and propagated clocks
# once they exist.
CHECK_STAGE_LAYOUT ?= $(CHECK_PLACED)
CHECK_STAGE_CLOCKS ?= ideal
CHECK_SDC_MODES ?= func:$(CHECK_SDC) shift:$(or $(SDC_SHIFT),constraints/kkr_shift.sdc)

CELL_MODELS     = $(CHECKS_OUT)/cells/asap7_RVT.v $(CHECKS_OUT)/cells/asap7_LVT.v \
                  $(CHECKS_OUT)/cells/asap7_SLVT.v

$(CELL_MODELS) &: checks/cell_models.tcl
	tclsh checks/cell_models.tcl $(CHECKS_OUT)/cells

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

CHECK_TARGETS = check-reset-rtl check-reset-gates check-scan check-slvt \
                check-depth check-stages check-dups check-clock-slew check-lef-pins \
                check-spares check-view-ports $(if $(CHECK_PATCH),check-chains)

.PHONY: checks check-faults check-reset check-slvt-synth check-chains $(CHECK_TARGETS)

check-reset: check-reset-rtl check-reset-gates

check-reset-rtl:
	$(RUN_CHECK) reset_xcheck $(CHECKS_OUT)/reset_xcheck/rtl \
	    tclsh checks/reset_xcheck.tcl -level rtl -files "$(CHECK_RTL) $(CHECK_MODELS)" \
	    -out $(CHECKS_OUT)/reset_xcheck/rtl

check-reset-gates: $(CELL_MODELS)
	$(RUN_CHECK) reset_xcheck $(CHECKS_OUT)/reset_xcheck/gates \
	    tclsh checks/reset_xcheck.tcl -level gates -files "$(CHECK_SYNTH) $(CELL_MODELS) $(CHECK_RAM)" \
	    -out $(CHECKS_OUT)/reset_xcheck/gates

check-scan: $(CELL_MODELS)
	CHECK_OPTIONS='-netlist $(CHECK_STITCHED) -chain_report $(CHECK_CHAINS) $(PATCH_OPTION) -cells $(CHECKS_OUT)/cells -models $(CHECK_RAM) -out $(CHECKS_OUT)/scan_shift' \
	$(RUN_CHECK) scan_shift $(CHECKS_OUT)/scan_shift $(OPENROAD_CHECK) checks/scan_shift.tcl

check-slvt:
	CHECK_OPTIONS='-layout $(CHECK_PLACED) -out $(CHECKS_OUT)/slvt_share' \
	$(RUN_CHECK) slvt_share $(CHECKS_OUT)/slvt_share $(OPENROAD_CHECK) checks/slvt_share.tcl

# The synthesized netlist gives an early figure before placement
check-slvt-synth:
	CHECK_OPTIONS='-layout $(CHECK_SYNTH) -out $(CHECKS_OUT)/slvt_share_synth' \
	$(RUN_CHECK) slvt_share $(CHECKS_OUT)/slvt_share_synth $(OPENROAD_CHECK) checks/slvt_share.tcl

check-depth:
	$(RUN_CHECK) rw_depth $(CHECKS_OUT)/rw_depth \
	    tclsh checks/rw_depth.tcl -files "$(CHECK_RTL) $(CHECK_MODELS)" -out $(CHECKS_OUT)/rw_depth

check-stages:
	CHECK_OPTIONS='-layout $(CHECK_STAGE_LAYOUT) -spef "$(CHECK_SPEF)" -clocks $(CHECK_STAGE_CLOCKS) -sdc $(CHECK_SDC) -out $(CHECKS_OUT)/stage_table' \
	$(RUN_CHECK) stage_table $(CHECKS_OUT)/stage_table $(OPENROAD_CHECK) checks/stage_table.tcl

check-dups:
	CHECK_OPTIONS='-layout $(CHECK_PLACED) -sdc $(CHECK_SDC) -out $(CHECKS_OUT)/dup_list' \
	$(RUN_CHECK) dup_list $(CHECKS_OUT)/dup_list $(OPENROAD_CHECK) checks/dup_list.tcl

check-clock-slew:
	$(RUN_CHECK) clock_slew $(CHECKS_OUT)/clock_slew \
	    tclsh checks/clock_slew.tcl -layout $(CHECK_FINAL) -netlist $(CHECK_SYNTH) -spef "$(CHECK_SPEF)" \
	    -modes "$(CHECK_SDC_MODES)" -out $(CHECKS_OUT)/clock_slew

# The abstract of every grade keeps the pins of release 1.0.
check-lef-pins:
	$(RUN_CHECK) lef_pins $(CHECKS_OUT)/lef_pins \
	    python3 checks/lef_pins.py --lef $(CHECK_LEF) --reference $(CHECK_PIN_REFERENCE) \
	    --out $(CHECKS_OUT)/lef_pins

# The views' port figures against sign-off's run of the same layout, whose
# timing runs are independent and go four at a time, and the check's bad
# inputs, on which it must fail
check-view-ports:
	@status=0; $(MAKE) --no-print-directory -j4 view-ports || status=1; \
	$(MAKE) --no-print-directory -j4 view-ports-fails || status=1; exit $$status
	@if [ -n "$(CHECK_STATUS_FILE)" ]; then echo 0 > "$(CHECK_STATUS_FILE)"; fi

# The spares of the routed layout are held to the spare stage's own layout.
check-spares:
	CHECK_OPTIONS='-layout $(CHECK_FINAL) -reference $(CHECK_SPARES) $(PATCH_OPTION) -out $(CHECKS_OUT)/spares' \
	$(RUN_CHECK) spares $(CHECKS_OUT)/spares $(OPENROAD_CHECK) checks/spares.tcl

# The floorplan check's chains on the final layout. A metal change's chains
# differ from the clock tree stage's, so make checks runs this one where a
# patch is given.
check-chains:
	@mkdir -p $(CHECKS_OUT)
	python3 checks/floorplan_check.py $(FLOORPLAN_SETTINGS) --lef-dir $(CHECK_LEF_DIR) \
	    --floorplan $(CHECK_FLOORPLAN) --placed $(CHECK_FINAL) --only chains $(CHAINS_PATCH) \
	    > $(CHECKS_OUT)/chains.log 2>&1; status=$$?; cat $(CHECKS_OUT)/chains.log; \
	    if [ -n "$(CHECK_STATUS_FILE)" ]; then echo $$status > "$(CHECK_STATUS_FILE)"; fi; exit $$status

# Every check, each run even where an earlier one fails. A check that has
# nothing to judge is counted apart and does not fail the target.
checks:
	@passed=0; failed=0; unjudged=0; failures=""; skipped=""; \
	for target in $(CHECK_TARGETS); do \
	    mkdir -p $(CHECKS_OUT); rm -f $(CHECKS_OUT)/$$target.status; \
	    CHECK_STATUS_FILE=$(CHECKS_OUT)/$$target.status $(CHECKS_MAKE) $$target; made=$$?; \
	    status=$$(cat $(CHECKS_OUT)/$$target.status 2>/dev/null || echo 1); \
	    [ $$made = 0 ] || [ "$$status" = 3 ] || status=1; \
	    if [ "$$status" = 0 ]; then passed=$$((passed + 1)); \
	    elif [ "$$status" = 3 ]; then unjudged=$$((unjudged + 1)); skipped="$$skipped $$target"; \
	    else failed=$$((failed + 1)); failures="$$failures $$target"; fi; \
	done; \
	echo; [ -z "$$failures" ] || echo "failed:$$failures"; \
	[ -z "$$skipped" ] || echo "not applicable:$$skipped"; \
	echo "checks: $$passed passed, $$failed failed, $$unjudged not applicable"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Each check runs on its bad input under tests/cases and must fail there,
# with the failure that the input was made to cause.

FAULT_TARGETS = fault-reset fault-scan fault-slvt fault-depth fault-stages \
                fault-dups fault-clock-slew fault-lef-pins fault-spares \
                fault-scan-spare fault-chains-spare fault-spares-used \
                fault-scan-used fault-chains-used

.PHONY: $(FAULT_TARGETS)

fault-reset:
	$(RUN_CHECK) --expect-fail 'samples of control outputs were unknown' \
	    reset_xcheck $(FAULTS_OUT)/reset_xcheck \
	    tclsh checks/reset_xcheck.tcl -level rtl \
	    -files "$(filter-out rtl/kkr_rst_sync.sv,$(CHECK_RTL)) tests/cases/reset_xcheck_bad/kkr_rst_sync.sv $(CHECK_MODELS)" \
	    -out $(FAULTS_OUT)/reset_xcheck

fault-scan: $(CELL_MODELS)
	@mkdir -p $(FAULTS_OUT)
	BAD_SOURCE=$(CHECK_STITCHED) BAD_OUTPUT=$(FAULTS_OUT)/scan_shift/kkr_bad.v \
	    $(OPENROAD_CHECK) tests/cases/scan_shift_bad/make_bad.tcl > $(FAULTS_OUT)/make_scan_bad.log 2>&1 \
	    || { tail -5 $(FAULTS_OUT)/make_scan_bad.log; exit 1; }
	CHECK_OPTIONS='-netlist $(FAULTS_OUT)/scan_shift/kkr_bad.v $(PATCH_OPTION) -cells $(CHECKS_OUT)/cells -models $(CHECK_RAM) -out $(FAULTS_OUT)/scan_shift' \
	$(RUN_CHECK) --expect-fail 'chain 3: .* bits out at the traced length' \
	    scan_shift $(FAULTS_OUT)/scan_shift $(OPENROAD_CHECK) checks/scan_shift.tcl

fault-slvt:
	@mkdir -p $(FAULTS_OUT)
	BAD_SOURCE=$(CHECK_PLACED) BAD_OUTPUT=$(FAULTS_OUT)/slvt_share/kkr_bad.def \
	    $(OPENROAD_CHECK) tests/cases/slvt_share_bad/make_bad.tcl > $(FAULTS_OUT)/make_slvt_bad.log 2>&1 \
	    || { tail -5 $(FAULTS_OUT)/make_slvt_bad.log; exit 1; }
	CHECK_OPTIONS='-layout $(FAULTS_OUT)/slvt_share/kkr_bad.def -out $(FAULTS_OUT)/slvt_share' \
	$(RUN_CHECK) --expect-fail 'SLVT share .* is over' \
	    slvt_share $(FAULTS_OUT)/slvt_share $(OPENROAD_CHECK) checks/slvt_share.tcl

fault-depth:
	$(RUN_CHECK) --expect-fail 'depth 19 is over 17' \
	    rw_depth $(FAULTS_OUT)/rw_depth \
	    tclsh checks/rw_depth.tcl \
	    -files "$(filter-out rtl/kkr_sram.sv,$(CHECK_RTL)) tests/cases/rw_depth_bad/kkr_sram.sv $(CHECK_MODELS)" \
	    -out $(FAULTS_OUT)/rw_depth

fault-stages:
	@mkdir -p $(FAULTS_OUT)
	BAD_SOURCE=$(CHECK_PLACED) BAD_OUTPUT=$(FAULTS_OUT)/stage_table/kkr_bad.def \
	    $(OPENROAD_CHECK) tests/cases/stage_table_bad/make_bad.tcl > $(FAULTS_OUT)/make_stages_bad.log 2>&1 \
	    || { tail -5 $(FAULTS_OUT)/make_stages_bad.log; exit 1; }
	CHECK_OPTIONS='-layout $(FAULTS_OUT)/stage_table/kkr_bad.def -sdc $(CHECK_SDC) -out $(FAULTS_OUT)/stage_table' \
	$(RUN_CHECK) --expect-fail "stages spread over .* \('lane 5 to 6' against" \
	    stage_table $(FAULTS_OUT)/stage_table $(OPENROAD_CHECK) checks/stage_table.tcl

fault-dups:
	@mkdir -p $(FAULTS_OUT)
	BAD_SOURCE=$(CHECK_PLACED) BAD_OUTPUT=$(FAULTS_OUT)/dup_list/kkr_bad.def \
	    $(OPENROAD_CHECK) tests/cases/dup_list_bad/make_bad.tcl > $(FAULTS_OUT)/make_dups_bad.log 2>&1 \
	    || { tail -5 $(FAULTS_OUT)/make_dups_bad.log; exit 1; }
	CHECK_OPTIONS='-layout $(FAULTS_OUT)/dup_list/kkr_bad.def -sdc $(CHECK_SDC) -out $(FAULTS_OUT)/dup_list' \
	$(RUN_CHECK) --expect-fail 'no register named dup_\* has a copy' \
	    dup_list $(FAULTS_OUT)/dup_list $(OPENROAD_CHECK) checks/dup_list.tcl

fault-clock-slew:
	$(RUN_CHECK) --expect-fail 'func at SS: [0-9]+ pins of clk over 5 ps' \
	    clock_slew $(FAULTS_OUT)/clock_slew \
	    tclsh checks/clock_slew.tcl -layout $(CHECK_FINAL) -netlist $(CHECK_SYNTH) -spef "$(CHECK_SPEF)" \
	    -modes "func:tests/cases/clock_slew_bad/tight_limit.sdc" -out $(FAULTS_OUT)/clock_slew
	$(RUN_CHECK) clock_slew $(FAULTS_OUT)/clock_slew_unlimited \
	    tclsh checks/clock_slew.tcl -layout $(CHECK_FINAL) -netlist $(CHECK_SYNTH) -spef "$(CHECK_SPEF)" \
	    -modes "func:tests/cases/clock_slew_bad/no_limit.sdc" -out $(FAULTS_OUT)/clock_slew_unlimited; \
	    status=$$?; [ $$status = 3 ] || { echo "clock_slew without a limit exited $$status, not 3"; exit 1; }

fault-lef-pins:
	@mkdir -p $(FAULTS_OUT)/lef_pins
	python3 tests/cases/lef_pins_bad/make_bad.py --lef $(CHECK_LEF) --tech $(CHECK_TECH_LEF) \
	    --pin pix_sof --out $(FAULTS_OUT)/lef_pins/kkr_bad.lef
	$(RUN_CHECK) --expect-fail 'pin pix_sof: moved by 0\.064 um in x' \
	    lef_pins $(FAULTS_OUT)/lef_pins \
	    python3 checks/lef_pins.py --lef $(FAULTS_OUT)/lef_pins/kkr_bad.lef \
	    --reference $(CHECK_PIN_REFERENCE) --out $(FAULTS_OUT)/lef_pins

# Bad copies of the routed layout, one fault of the spare plan in each,
# beside a clean copy on which the checks must pass
SPARES_BAD = $(FAULTS_OUT)/spares_bad

define make_spares_bad
	@mkdir -p $(SPARES_BAD)
	BAD_SOURCE=$(CHECK_FINAL) BAD_PATCH=$(CHECK_PATCH) BAD_DIR=$(SPARES_BAD) \
	    $(OPENROAD_CHECK) tests/cases/spares_bad/make_bad.tcl > $(FAULTS_OUT)/make_spares_bad.log 2>&1 \
	    || { tail -5 $(FAULTS_OUT)/make_spares_bad.log; exit 1; }
	@grep '^make_bad:' $(FAULTS_OUT)/make_spares_bad.log
endef

# $(1) case, $(2) a failure that the case must cause. A miss is noted and
# the cases after it still run.
define spare_fault
	CHECK_OPTIONS='-layout $(SPARES_BAD)/$(1).def -reference $(CHECK_SPARES) $(PATCH_OPTION) -out $(FAULTS_OUT)/spares/$(1)' \
	$(RUN_CHECK) --expect-fail '$(2)' spares $(FAULTS_OUT)/spares/$(1) $(OPENROAD_CHECK) checks/spares.tcl \
	    || echo $(1) >> $(FAULTS_OUT)/spares/missed
endef

fault-spares:
	$(make_spares_bad)
	@mkdir -p $(FAULTS_OUT)/spares; rm -f $(FAULTS_OUT)/spares/missed
	CHECK_OPTIONS='-layout $(SPARES_BAD)/clean.def -reference $(CHECK_SPARES) $(PATCH_OPTION) -out $(FAULTS_OUT)/spares/clean' \
	$(RUN_CHECK) spares $(FAULTS_OUT)/spares/clean $(OPENROAD_CHECK) checks/spares.tcl \
	    || echo "clean (did not pass)" >> $(FAULTS_OUT)/spares/missed
	$(call spare_fault,missing,group spare_[0-9_]+ lacks xor2_0 \(XOR2x1_ASAP7_75t_R\))
	$(call spare_fault,renamed,spare cell spare_[0-9_]+_inverter_1 breaks the naming scheme)
	$(call spare_fault,resized,spare_[0-9_]+_buf_0 is BUFx4_ASAP7_75t_R. the spare stage placed BUFx2_ASAP7_75t_R)
	$(call spare_fault,moved,spare_[0-9_]+_nor2_1 moved from .* after the spare stage)
	$(call spare_fault,untied,spare_[0-9_]+_nand2_0 input A is open)
	$(call spare_fault,crosstied,spare_[0-9_]+_aoi22_0 input B2 is on spare_[0-9_]+_tie_lo. not on spare_[0-9_]+_tie_hi)
	$(call spare_fault,output,spare_[0-9_]+_inv_0 output Y is connected to)
	$(call spare_fault,unclocked,spare flop spare_[0-9_]+_flop_0 has its CLK open)
	$(call spare_fault,chain,spare flop spare_[0-9_]+_flop_1 is on chain 2)
	$(call spare_fault,far,cell [^ ]+ lies [0-9.]+ um from the nearest full group)
	@if [ -s $(FAULTS_OUT)/spares/missed ]; then echo "spares: not caught: $$(tr '\n' ' ' < $(FAULTS_OUT)/spares/missed)"; exit 1; fi

# The scan checks take a spare flop on a chain as a fault.
fault-scan-spare: $(CELL_MODELS)
	$(make_spares_bad)
	CHECK_OPTIONS='-netlist $(SPARES_BAD)/chain.v $(PATCH_OPTION) -cells $(CHECKS_OUT)/cells -models $(CHECK_RAM) -out $(FAULTS_OUT)/scan_shift_spare' \
	$(RUN_CHECK) --expect-fail 'chain 2 passes spare flop spare_[0-9_]+_flop_1' \
	    scan_shift $(FAULTS_OUT)/scan_shift_spare $(OPENROAD_CHECK) checks/scan_shift.tcl

fault-chains-spare:
	$(make_spares_bad)
	python3 checks/floorplan_check.py $(FLOORPLAN_SETTINGS) --lef-dir $(CHECK_LEF_DIR) \
	    --floorplan $(SPARES_BAD)/clean.def --placed $(SPARES_BAD)/clean.def --only chains $(CHAINS_PATCH) \
	    > $(FAULTS_OUT)/chains_spare_clean.log 2>&1 || { cat $(FAULTS_OUT)/chains_spare_clean.log; exit 1; }
	! python3 checks/floorplan_check.py $(FLOORPLAN_SETTINGS) --lef-dir $(CHECK_LEF_DIR) \
	    --floorplan $(SPARES_BAD)/chain.def --placed $(SPARES_BAD)/chain.def --only chains $(CHAINS_PATCH) \
	    > $(FAULTS_OUT)/chains_spare.log 2>&1 || { cat $(FAULTS_OUT)/chains_spare.log; exit 1; }
	grep 'FAIL chains chain 2 passes spare flop spare_' $(FAULTS_OUT)/chains_spare.log

# Patched copies of the routed layout, one fault of a used spare in each.
# The base has no patch of its own, so the case writes a small one.
USED_BAD   = $(FAULTS_OUT)/spares_used_bad
USED_PATCH = $(or $(CHECK_PATCH),$(USED_BAD)/patch.v)

define make_used_bad
	@mkdir -p $(USED_BAD)
	BAD_SOURCE=$(CHECK_FINAL) BAD_PATCH=$(CHECK_PATCH) BAD_DIR=$(USED_BAD) \
	    $(OPENROAD_CHECK) tests/cases/spares_used_bad/make_bad.tcl > $(FAULTS_OUT)/make_used_bad.log 2>&1 \
	    || { tail -5 $(FAULTS_OUT)/make_used_bad.log; exit 1; }
	@grep '^make_bad:' $(FAULTS_OUT)/make_used_bad.log
endef

# $(1) case, $(2) a failure that the case must cause
define used_fault
	CHECK_OPTIONS='-layout $(USED_BAD)/$(1).def -reference $(CHECK_SPARES) -patch $(USED_PATCH) -out $(FAULTS_OUT)/spares_used/$(1)' \
	$(RUN_CHECK) --expect-fail '$(2)' spares $(FAULTS_OUT)/spares_used/$(1) $(OPENROAD_CHECK) checks/spares.tcl \
	    || echo $(1) >> $(FAULTS_OUT)/spares_used/missed
endef

fault-spares-used:
	$(make_used_bad)
	@mkdir -p $(FAULTS_OUT)/spares_used; rm -f $(FAULTS_OUT)/spares_used/missed
	CHECK_OPTIONS='-layout $(USED_BAD)/clean.def -reference $(CHECK_SPARES) -patch $(USED_PATCH) -out $(FAULTS_OUT)/spares_used/clean' \
	$(RUN_CHECK) spares $(FAULTS_OUT)/spares_used/clean $(OPENROAD_CHECK) checks/spares.tcl \
	    || echo "clean (did not pass)" >> $(FAULTS_OUT)/spares_used/missed
	$(call used_fault,used_tied,used spare spare_[0-9_]+_flop_[01] pin SE is left on tie net spare_[0-9_]+_tie_lo)
	$(call used_fault,used_wrong,used spare spare_[0-9_]+_[a-z0-9]+_[0-9]+ pin [A-Z0-9]+ is on [^ ]+. the patch puts it on )
	$(call used_fault,base_open,[^ ]+ pin [A-Z0-9]+ is open. the patch moves it to eco_)
	$(call used_fault,unused_output,spare_[0-9_]+_[a-z0-9]+_[0-9]+ output Y is connected to eco_)
	$(call used_fault,chain_other,spare flop spare_[0-9_]+_flop_[01] is on chain [0-7])
	@if [ -s $(FAULTS_OUT)/spares_used/missed ]; then echo "spares_used: not caught: $$(tr '\n' ' ' < $(FAULTS_OUT)/spares_used/missed)"; exit 1; fi

# The shift runs through the chain that the patch lengthens. It must lose
# the pattern where the linked spare's SE is left tied, and the trace must
# fail on a spare flop that the patch does not name.
fault-scan-used: $(CELL_MODELS)
	$(make_used_bad)
	CHECK_OPTIONS='-netlist $(USED_BAD)/clean.v -chain_report $(CHECK_CHAINS) -patch $(USED_PATCH) -cells $(CHECKS_OUT)/cells -models $(CHECK_RAM) -out $(FAULTS_OUT)/scan_shift_used/clean' \
	$(RUN_CHECK) scan_shift $(FAULTS_OUT)/scan_shift_used/clean $(OPENROAD_CHECK) checks/scan_shift.tcl
	CHECK_OPTIONS='-netlist $(USED_BAD)/used_tied.v -patch $(USED_PATCH) -cells $(CHECKS_OUT)/cells -models $(CHECK_RAM) -out $(FAULTS_OUT)/scan_shift_used/used_tied' \
	$(RUN_CHECK) --expect-fail 'chain [0-7]: [0-9]+ of 64 bits out at the traced length' \
	    scan_shift $(FAULTS_OUT)/scan_shift_used/used_tied $(OPENROAD_CHECK) checks/scan_shift.tcl
	CHECK_OPTIONS='-netlist $(USED_BAD)/chain_other.v -patch $(USED_PATCH) -cells $(CHECKS_OUT)/cells -models $(CHECK_RAM) -out $(FAULTS_OUT)/scan_shift_used/chain_other' \
	$(RUN_CHECK) --expect-fail 'chain [0-7] passes spare flop spare_[0-9_]+_flop_[01]' \
	    scan_shift $(FAULTS_OUT)/scan_shift_used/chain_other $(OPENROAD_CHECK) checks/scan_shift.tcl

fault-chains-used:
	$(make_used_bad)
	python3 checks/floorplan_check.py $(FLOORPLAN_SETTINGS) --lef-dir $(CHECK_LEF_DIR) \
	    --floorplan $(USED_BAD)/clean.def --placed $(USED_BAD)/clean.def --only chains --patch $(USED_PATCH) \
	    > $(FAULTS_OUT)/chains_used_clean.log 2>&1 || { cat $(FAULTS_OUT)/chains_used_clean.log; exit 1; }
	! python3 checks/floorplan_check.py $(FLOORPLAN_SETTINGS) --lef-dir $(CHECK_LEF_DIR) \
	    --floorplan $(USED_BAD)/chain_other.def --placed $(USED_BAD)/chain_other.def --only chains --patch $(USED_PATCH) \
	    > $(FAULTS_OUT)/chains_used.log 2>&1 || { cat $(FAULTS_OUT)/chains_used.log; exit 1; }
	grep 'FAIL chains chain [0-7] passes spare flop spare_' $(FAULTS_OUT)/chains_used.log

check-faults:
	@mkdir -p $(FAULTS_OUT)
	@caught=0; missed=0; misses=""; \
	for target in $(FAULT_TARGETS); do \
	    if $(CHECKS_MAKE) $$target; then caught=$$((caught + 1)); \
	    else missed=$$((missed + 1)); misses="$$misses $$target"; fi; \
	done; \
	echo; [ -z "$$misses" ] || echo "not caught:$$misses"; \
	echo "faults: $$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]
