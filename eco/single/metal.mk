# ---------------------------------------------------------------------------
# metal.mk  Release 1.3's single-frame change in metal
# ---------------------------------------------------------------------------

# No make includes this file. It made the change on release 1.2's routed
# layout with spare cells (apply.tcl, patch_GRADE.v, import.tcl and
# eco/route_changed.tcl), and runs as part of the Makefile at commit d9ae3bd,
# whose base is release 1.2's.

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

# The changed nets are routed on M2 to M4 around every other net's wiring,
# held as it is, and spliced into the patched DEF.
SINGLE_ROUTE_LAYERS = M2 M4
SINGLE_ROUTE_ENV    = PATCHED_DEF=$(SINGLE_BUILD)/1_patch.def ROUTE_NETS=$(SINGLE_BUILD)/eco_patch_nets.txt \
                      ROUTE_LAYERS="$(SINGLE_ROUTE_LAYERS)" ROUTE_THREADS=$(THREADS) ROUTE_OUT=$(SINGLE_BUILD)/route

$(SINGLE_BUILD)/2_route.def: $(SINGLE_BUILD)/1_patch.def eco/route_changed.tcl eco/splice_def.py \
                             tools/hooks/route_changed.tcl $(SINGLE_DIR)/single.mk
	@rm -rf $(SINGLE_BUILD)/route && mkdir -p $(SINGLE_BUILD)/route
	$(SINGLE_ROUTE_ENV) $(call layout_stage,eco/route_changed.tcl,$(SINGLE_BUILD)/logs/2_route.log)
	python3 eco/splice_def.py --patched $(SINGLE_BUILD)/1_patch.def --nets $(SINGLE_BUILD)/eco_patch_nets.txt \
	    --layers "$(SINGLE_ROUTE_LAYERS)" --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    --scratch $(SINGLE_BUILD)/route/scratch.def --drc $(SINGLE_BUILD)/route/route_drc.rpt \
	    --output $(SINGLE_BUILD)/route/routed.def --report $(SINGLE_BUILD)/route/report.txt \
	    > $(SINGLE_BUILD)/logs/2_splice.log 2>&1 || { tail -20 $(SINGLE_BUILD)/logs/2_splice.log; exit 1; }
	ROUTE_STEP=check $(SINGLE_ROUTE_ENV) $(call layout_stage,eco/route_changed.tcl,$(SINGLE_BUILD)/logs/2_route_check.log)
	cp $(SINGLE_BUILD)/route/routed.def $@

# The routed DEF becomes the database of the later stages, which are the
# flow's own: the finish stage, the GDS and the views.
$(SINGLE_BUILD)/3_routed.odb: $(SINGLE_BUILD)/2_route.def $(SINGLE_DIR)/import.tcl flow/corners.tcl \
                              $(STAGE_COMMON) tools/hooks/eco_import.tcl
	FLOW_OUT=$(SINGLE_BUILD) $(call layout_stage,$(SINGLE_DIR)/import.tcl,$(SINGLE_BUILD)/logs/3_import.log)

$(SINGLE_BUILD)/final.odb $(SINGLE_BUILD)/final.def $(SINGLE_BUILD)/final.v $(SINGLE_BUILD)/final.spef &: \
        $(SINGLE_BUILD)/3_routed.odb flow/finish.tcl flow/corners.tcl $(STAGE_COMMON) $(STAMPS)/finish.tcl \
        tools/hooks/finish.tcl
	FLOW_OUT=$(SINGLE_BUILD) FINISH_FROM=3_routed.odb \
	    $(call layout_stage,flow/finish.tcl,$(SINGLE_BUILD)/logs/11_finish.log)

# ---------------------------------------------------------------------------
# Sign-off of the change
# ---------------------------------------------------------------------------

# The project's checks read the change's RTL, netlists and patch; the stages
# before the patch are the base's.
ifeq ($(CHANGE),single)
signoff: single-sources $(SINGLE_BUILD)/synth/$(DESIGN).v
CHECK_PATCH = $(SINGLE_PATCH)
CHECK_RTL   = $(SINGLE_RTL)
CHECK_SYNTH = $(SINGLE_BUILD)/synth/$(DESIGN).v
endif

# Setup at SS and hold at FF of the paths through the change's new nets,
# beside the block's worst, on sign-off's netlist, parasitics and constraints
.PHONY: single-paths

single-paths: $(SINGLE_DIR)/paths.tcl
	@mkdir -p $(SINGLE_BUILD)/paths
	@for case in func_SS func_FF shift_SS shift_FF; do \
	    PATHS_MODE=$${case%_*} PATHS_CORNER=$${case#*_} PATHS_SIGNOFF=$(SIGNOFF_OUT)/$(SIGNOFF_NAME) \
	    timeout 1200 sta -no_splash -no_init -exit -threads $(THREADS) $(SINGLE_DIR)/paths.tcl \
	        > $(SINGLE_BUILD)/paths/$$case.log 2>&1 || { tail -5 $(SINGLE_BUILD)/paths/$$case.log; exit 1; }; \
	done
	@grep -h '^paths:' $(SINGLE_BUILD)/paths/*.log | tee $(SINGLE_BUILD)/paths.txt

# Wire length and vias of the rerouted nets, in the base and after the change
.PHONY: single-wiring

single-wiring: $(SINGLE_BUILD)/final.def eco/net_wiring.py
	python3 eco/net_wiring.py --before $(BUILD)/final.def --after $< \
	    --nets $(SINGLE_BUILD)/eco_patch_nets.txt | tee $(SINGLE_BUILD)/wiring.txt

# The changed part of the layout: used spares magenta, the changed nets'
# wiring black, unused spares green
.PHONY: single-picture

single-picture: $(SINGLE_BUILD)/change.png

$(SINGLE_BUILD)/change.png: $(SINGLE_BUILD)/final.def flow/picture.py
	grep '^spare_' $(SINGLE_BUILD)/eco_patch_pins.txt > $(SINGLE_BUILD)/used_spares.txt
	python3 flow/picture.py --def $< $(addprefix --lef ,$(CELL_LEFS) $(PLATFORM)/lef/fakeram7_256x256.lef) \
	    --window 36 30 96 115 --width 600 --used $(SINGLE_BUILD)/used_spares.txt \
	    --nets $(SINGLE_BUILD)/eco_patch_nets.txt --out $@
