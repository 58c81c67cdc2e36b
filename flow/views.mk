# ---------------------------------------------------------------------------
# views.mk  Hand-off views of kkr, included by the Makefile
# ---------------------------------------------------------------------------

VIEWS         ?= $(LAYOUT)/views
VIEW_LOGS      = $(LAYOUT)/logs
VIEW_MODES     = func shift
VIEW_CORNERS   = SS FF
VIEW_CASES     = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
VIEW_SPEFS     = $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)
VIEW_SDCS      = $(VIEW_CASES:%=$(VIEWS)/$(DESIGN)_%.sdc)
VIEW_LIBS      = $(VIEW_CASES:%=$(VIEWS)/$(DESIGN)_%.lib)
VIEW_FILES     = $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v) $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_SPEFS)
VIEW_DEPS      = flow/views.tcl flow/port_tree.tcl flow/corners.tcl flow/settings.tcl $(STAMPS)/period.txt

# Each run takes VIEW_THREADS threads, so that make -j4 views keeps to four
# in all.
VIEW_THREADS  ?= 1
VIEW_ENV       = FLOW_OUT=$(LAYOUT) VIEWS=$(VIEWS) VIEW_THREADS=$(VIEW_THREADS)

# Parasitics and constraints are written by sign-off's timer, so that they
# refer to the wires and registers that sign-off times (flow/views.tcl).
VIEW_TIMER     = openroad -no_splash -no_init -exit

.PHONY: views

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(LAYOUT)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(LAYOUT)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_SPEFS) &: $(LAYOUT)/final.def $(VIEW_DEPS)
	@mkdir -p $(VIEWS)
	VIEW_STEP=spef $(VIEW_ENV) $(VIEW_TIMER) flow/views.tcl > $(VIEW_LOGS)/13_views_spef.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/13_views_spef.log; exit 1; }

# One run for each mode and corner writes the mode's constraints whole,
# driving cells included, with the port budgets resolved on the final layout.
# Every run that reads the functional SDC takes the grade's period from
# CLK_PERIOD_PS in the environment.
$(VIEWS)/$(DESIGN)_%_SS.sdc: constraints/$(DESIGN)_%.sdc $(VIEW_SPEFS) $(VIEW_DEPS)
	CORNERS=slow VIEW_STEP=sdc VIEW_MODE=$* SDC=$< $(VIEW_ENV) $(VIEW_TIMER) flow/views.tcl \
	    > $(VIEW_LOGS)/13_views_$*_SS.log 2>&1 || { grep '^views\|Error' $(VIEW_LOGS)/13_views_$*_SS.log; exit 1; }
	@grep '^views:' $(VIEW_LOGS)/13_views_$*_SS.log

$(VIEWS)/$(DESIGN)_%_FF.sdc: constraints/$(DESIGN)_%.sdc $(VIEW_SPEFS) $(VIEW_DEPS)
	CORNERS=fast VIEW_STEP=sdc VIEW_MODE=$* SDC=$< $(VIEW_ENV) $(VIEW_TIMER) flow/views.tcl \
	    > $(VIEW_LOGS)/13_views_$*_FF.log 2>&1 || { grep '^views\|Error' $(VIEW_LOGS)/13_views_$*_FF.log; exit 1; }
	@grep '^views:' $(VIEW_LOGS)/13_views_$*_FF.log

# Each model is written from the SDC view of its mode and corner into
# views/written, and the run of the functional model at SS writes the
# abstract too. The sign-off timer then times the reset paths and each input
# with its driving cell (flow/model_drivers.tcl).
VIEW_WRITTEN   = $(VIEWS)/written
VIEW_DRIVERS   = CORNERS=$(2) VIEW_MODE=$(1) VIEWS=$(VIEWS) sta -no_splash -no_init -exit -threads $(VIEW_THREADS) \
                 flow/model_drivers.tcl > $(VIEW_LOGS)/13_views_$(1)_$(3)_drivers.log 2>&1 \
                 || { grep -v '^read\|Warning' $(VIEW_LOGS)/13_views_$(1)_$(3)_drivers.log | tail -10; exit 1; }

$(VIEW_WRITTEN)/$(DESIGN)_func_SS.lib $(VIEWS)/$(DESIGN).lef &: $(VIEWS)/$(DESIGN)_func_SS.sdc $(LAYOUT)/final.odb \
                                                                $(VIEW_DEPS) tools/hooks/views.tcl
	CORNERS=slow VIEW_STEP=model VIEW_MODE=func VIEW_LEF=1 $(VIEW_ENV) \
	    $(call layout_stage,flow/views.tcl,$(VIEW_LOGS)/13_views_func_SS_model.log)

$(VIEW_WRITTEN)/$(DESIGN)_%_SS.lib: $(VIEWS)/$(DESIGN)_%_SS.sdc $(LAYOUT)/final.odb $(VIEW_DEPS) tools/hooks/views.tcl
	CORNERS=slow VIEW_STEP=model VIEW_MODE=$* $(VIEW_ENV) \
	    $(call layout_stage,flow/views.tcl,$(VIEW_LOGS)/13_views_$*_SS_model.log)

$(VIEW_WRITTEN)/$(DESIGN)_%_FF.lib: $(VIEWS)/$(DESIGN)_%_FF.sdc $(LAYOUT)/final.odb $(VIEW_DEPS) tools/hooks/views.tcl
	CORNERS=fast VIEW_STEP=model VIEW_MODE=$* $(VIEW_ENV) \
	    $(call layout_stage,flow/views.tcl,$(VIEW_LOGS)/13_views_$*_FF_model.log)

$(VIEW_WRITTEN)/$(DESIGN)_%_SS.ports: $(VIEW_WRITTEN)/$(DESIGN)_%_SS.lib $(VIEWS)/$(DESIGN).v flow/model_drivers.tcl flow/port_path.tcl
	$(call VIEW_DRIVERS,$*,slow,SS)
	@grep '^model_drivers:' $(VIEW_LOGS)/13_views_$*_SS_drivers.log

$(VIEW_WRITTEN)/$(DESIGN)_%_FF.ports: $(VIEW_WRITTEN)/$(DESIGN)_%_FF.lib $(VIEWS)/$(DESIGN).v flow/model_drivers.tcl flow/port_path.tcl
	$(call VIEW_DRIVERS,$*,fast,FF)
	@grep '^model_drivers:' $(VIEW_LOGS)/13_views_$*_FF_drivers.log

# The hand-off model is the written one with the reset arcs made for a chip
# that reads it alone and each input's arcs corrected for its driving cell
# (flow/model_arcs.tcl).
$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_WRITTEN)/$(DESIGN)_%.lib $(VIEW_WRITTEN)/$(DESIGN)_%.ports $(VIEWS)/$(DESIGN)_%.sdc \
                          $(VIEWS)/$(DESIGN).v flow/model_arcs.tcl
	MODEL_WRITTEN=$< MODEL_PORTS=$(<:.lib=.ports) MODEL_SDC=$(VIEWS)/$(DESIGN)_$*.sdc \
	MODEL_NETLIST=$(VIEWS)/$(DESIGN).v \
	MODEL_CORNER=$(call view_corner,$*) MODEL_OUT=$@ \
	    sta -no_splash -no_init -exit -threads 1 flow/model_arcs.tcl > $(VIEW_LOGS)/13_views_$*_arcs.log 2>&1 \
	    || { grep -v '^read\|Warning' $(VIEW_LOGS)/13_views_$*_arcs.log | tail -10; exit 1; }
	@grep '^model_arcs:' $(VIEW_LOGS)/13_views_$*_arcs.log

# ---------------------------------------------------------------------------
# Committed views and checksums
# ---------------------------------------------------------------------------

# The abstract, the models and the constraints of the grade are committed in
# views/GRADE. Netlist, GDS and parasitics stay in the build.
VIEW_COMMITTED = views/$(if $(CHANGE),$(CHANGE)/)$(GRADE)

.PHONY: views-commit view-sums

views-commit: $(VIEWS)/$(DESIGN).lef $(VIEW_LIBS) $(VIEW_SDCS)
	@mkdir -p $(VIEW_COMMITTED)
	cp $^ $(VIEW_COMMITTED)/

# Checksums of the grade's layout views, for the release notes
view-sums: $(VIEWS)/$(DESIGN).gds $(LAYOUT)/final.def $(VIEWS)/$(DESIGN).v $(VIEW_SPEFS)
	@sha256sum $^ | sed 's|  $(LAYOUT)/|  |'

# ---------------------------------------------------------------------------
# Integrator's reading
# ---------------------------------------------------------------------------

# The integrator's reading of the views, for the release record. Each model
# is judged at the clock periods of the SDC view of its mode and corner, and
# the functional views must give clk the grade's period.
.PHONY: view-summary view-summary-fails

VIEW_SUMMARY = python3 flow/view_summary.py --design $(DESIGN) --limits signoff/$(DESIGN).limits.toml

view-summary: $(VIEW_FILES) flow/view_summary.py
	$(VIEW_SUMMARY) --views $(VIEWS) --period clk $(CLK_PERIOD_PS) > $(LAYOUT)/view_summary.txt 2>&1 \
	    || { cat $(LAYOUT)/view_summary.txt; exit 1; }
	cat $(LAYOUT)/view_summary.txt

# The reading must stop on a Liberty model that ends early, and on views
# whose clk period is not the grade's.
view-summary-fails: $(VIEW_FILES) flow/view_summary.py
	@rm -rf $(LAYOUT)/views_cut && mkdir -p $(LAYOUT)/views_cut
	cp $(filter-out %_func_SS.lib %.gds %.spef,$(VIEW_FILES)) $(LAYOUT)/views_cut/
	ln -sf $(abspath $(VIEW_SPEFS) $(VIEWS)/$(DESIGN).gds) $(LAYOUT)/views_cut/
	head -n 3000 $(VIEWS)/$(DESIGN)_func_SS.lib > $(LAYOUT)/views_cut/$(DESIGN)_func_SS.lib
	! $(VIEW_SUMMARY) --views $(LAYOUT)/views_cut --period clk $(CLK_PERIOD_PS) \
	    > $(LAYOUT)/view_summary_fails.log 2>&1 || { cat $(LAYOUT)/view_summary_fails.log; exit 1; }
	grep 'view_summary: $(DESIGN)_func_SS.lib' $(LAYOUT)/view_summary_fails.log
	! $(VIEW_SUMMARY) --views $(VIEWS) --period clk 1 \
	    > $(LAYOUT)/view_summary_period.log 2>&1 || { cat $(LAYOUT)/view_summary_period.log; exit 1; }
	grep 'view_summary: $(DESIGN)_func_SS.sdc: clock clk has period' $(LAYOUT)/view_summary_period.log

# ---------------------------------------------------------------------------
# Port figures against sign-off
# ---------------------------------------------------------------------------

# The flat timing of the views is one run for each mode and corner (netlist
# view, the kit's Liberty of the corner, the SRAM's, the SPEF view and the
# SDC view), held to the same port groups of sign-off's run, timed on its own
# layout, parasitics and constraints as read. Each model is read alone, as a
# chip reads it: in a wrapper that instantiates it under the SDC view's
# clocks, port delays, drives and loads, without the exceptions on the
# resets, and each of its ports is held to the flat timing. Both are timed
# at the SDC view's clock drive and again with 50 ps at the clocks. At the
# second drive each reset's setup figure, by data edge, is judged net of the
# change in its clock's arrival at the model's pin, which the model's own
# runs read, with the flat runs' change at the block's pin beside it
# (integration notes, section 4.3). The models and SDC views judged are the
# committed ones, which are the hand-off. On sign-off's own layout,
# parasitics and constraints the layout tool's timer put output figures up to
# 13 ps below sign-off's, and OpenSTA gave sign-off's, so the check times in
# OpenSTA.
VIEW_SIGNOFF  ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
VIEW_PORTS    ?= $(LAYOUT)/view_ports
VIEW_JUDGED   ?= $(VIEW_COMMITTED)
VIEW_RESETS    = rst_n presetn
VIEW_STA       = timeout 1200 sta -no_splash -no_init -exit -threads $(VIEW_THREADS)
VIEW_COMPARE   = python3 checks/view_ports.py compare --cases $(VIEW_CASES) \
                 --layout $(LAYOUT)/final.def --signoff-layout $(VIEW_SIGNOFF)/layout/final.def
view_mode      = $(firstword $(subst _, ,$(1)))
view_corner    = $(lastword $(subst _, ,$(1)))
view_spef      = $(VIEWS)/$(DESIGN)_$(call view_corner,$(1)).spef
signoff_sdc    = $(VIEW_SIGNOFF)/timing/$(call view_mode,$(1))/$(call view_corner,$(1))/effective.sdc
signoff_spef   = $(VIEW_SIGNOFF)/parasitics/$(call view_corner,$(1)).spef
VIEW_RUNS      = signoff views views50 model model50

.PHONY: view-ports view-ports-fails

view-ports: $(foreach run,$(VIEW_RUNS),$(VIEW_CASES:%=$(VIEW_PORTS)/$(run)_%.txt)) checks/view_ports.py
	$(VIEW_COMPARE) --figures $(VIEW_PORTS) --report $(VIEW_SIGNOFF)/report.json \
	    > $(VIEW_PORTS)/view_ports.txt 2>&1; status=$$?; cat $(VIEW_PORTS)/view_ports.txt; exit $$status

# $(1) side, $(2) mode and corner, $(3) netlist, $(4) SDC, $(5) its time unit, $(6) SPEF, $(7) figure
# file, $(8) clock transition, empty for the SDC's drive
define view_timing
	@mkdir -p $(dir $(7))
	VIEW_SIDE=$(1) VIEW_MODE=$(call view_mode,$(2)) VIEW_CORNER=$(call view_corner,$(2)) \
	VIEW_NETLIST=$(3) VIEW_TOP=$(DESIGN) VIEW_SDC=$(4) VIEW_SDC_UNIT=$(5) VIEW_SPEF=$(6) \
	VIEW_CLOCK_SLEW=$(8) VIEW_FIGURES=$(7).new $(VIEW_STA) checks/view_ports.tcl > $(7:.txt=.log) 2>&1 \
	    || { grep -v '^read\|Warning' $(7:.txt=.log) | tail -10; exit 1; }
	mv $(7).new $(7)
endef

# $(1) mode and corner, $(2) model, $(3) SDC view, $(4) flat figure file, $(5) figure file, $(6) clock
# transition
define model_timing
	python3 checks/view_ports.py wrapper --netlist $(VIEWS)/$(DESIGN).v --design $(DESIGN) \
	    --sdc $(3) --figures $(4) --resets $(VIEW_RESETS) --out $(5:.txt=_wrapper)
	VIEW_SIDE=model VIEW_MODE=$(call view_mode,$(1)) VIEW_CORNER=$(call view_corner,$(1)) VIEW_MODEL=$(2) \
	VIEW_NETLIST=$(5:.txt=_wrapper).v VIEW_TOP=$(DESIGN)_wrapper VIEW_SDC=$(5:.txt=_wrapper).sdc \
	VIEW_SDC_UNIT=ps VIEW_CLOCK_SLEW=$(6) VIEW_FIGURES=$(5).new $(VIEW_STA) checks/view_ports.tcl \
	    > $(5:.txt=.log) 2>&1 || { grep -v '^read\|Warning' $(5:.txt=.log) | tail -10; exit 1; }
	mv $(5).new $(5)
endef

$(VIEW_PORTS)/views_%.txt: $(VIEW_JUDGED)/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN).v $(VIEW_SPEFS) checks/view_ports.tcl flow/port_path.tcl
	$(call view_timing,views,$*,$(VIEWS)/$(DESIGN).v,$<,ps,$(call view_spef,$*),$@,)

$(VIEW_PORTS)/views50_%.txt: $(VIEW_JUDGED)/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN).v $(VIEW_SPEFS) checks/view_ports.tcl flow/port_path.tcl
	$(call view_timing,views,$*,$(VIEWS)/$(DESIGN).v,$<,ps,$(call view_spef,$*),$@,50)

$(VIEW_PORTS)/signoff_%.txt: $(VIEW_SIGNOFF)/report.json checks/view_ports.tcl flow/port_tree.tcl flow/port_path.tcl
	$(call view_timing,signoff,$*,$(VIEW_SIGNOFF)/layout/final.v,$(call signoff_sdc,$*),ns,$(call signoff_spef,$*),$@,)

$(VIEW_PORTS)/model_%.txt: $(VIEW_JUDGED)/$(DESIGN)_%.lib $(VIEW_JUDGED)/$(DESIGN)_%.sdc $(VIEW_PORTS)/views_%.txt \
                          checks/view_ports.tcl flow/port_path.tcl checks/view_ports.py
	$(call model_timing,$*,$<,$(VIEW_JUDGED)/$(DESIGN)_$*.sdc,$(VIEW_PORTS)/views_$*.txt,$@,)

$(VIEW_PORTS)/model50_%.txt: $(VIEW_JUDGED)/$(DESIGN)_%.lib $(VIEW_JUDGED)/$(DESIGN)_%.sdc $(VIEW_PORTS)/views50_%.txt \
                            checks/view_ports.tcl flow/port_path.tcl checks/view_ports.py
	$(call model_timing,$*,$<,$(VIEW_JUDGED)/$(DESIGN)_$*.sdc,$(VIEW_PORTS)/views50_$*.txt,$@,50)

# The check must fail on ten bad inputs, each in a folder of its own that
# holds the good figures and the bad input's, for its own reason only: every
# FAIL line must match the case's pattern, and the named lines must be there.
#   sdc_fld          an SDC view whose fld_* output budget at FF is 2 ps longer
#   scan_en_port     a shift view that holds scan_en at 1 on the port, which
#                    leaves the registers behind the clock gates unclocked
#   written          the functional model at SS as written, which is release
#                    1.3's, with the writer's reset arcs
#   shifted          the functional model at FF with one input that is not
#                    its group's worst read 3 ps optimistic
#   fold_first       the shift model at FF with the writer's fold along the
#                    clock transition put back on the rst_n arcs, counted from
#                    the table's first row
#   fold_presetn     the functional model at SS with that fold on presetn,
#                    counted from the SDC view's clock transition at the pin:
#                    it passes at the SDC view's drive, and at 50 ps its
#                    judged figure fails
#   slope_rst_n      the functional model at SS with rst_n's arcs unchanged at
#                    the SDC view's clock transition and 3 ps less at 50 ps:
#                    the judged figure fails
#   slope_presetn    the same on presetn, in the shift model at SS
#   no_arrival       a 50 ps run of the functional model at SS that could not
#                    read pclk's arrival at the model's pin
#   arrivals_apart   the flat 50 ps run of the functional view at FF with
#                    clk's arrival at the block's pin moved by 1 ps
VIEW_BAD      ?= $(LAYOUT)/view_ports_bad
VIEW_MAKE_BAD  = python3 tests/cases/view_ports_bad/make_bad.py
VIEW_GOOD      = $(foreach run,$(VIEW_RUNS),$(VIEW_CASES:%=$(VIEW_PORTS)/$(run)_%.txt))
VIEW_BAD_CASES = sdc_fld scan_en_port written shifted fold_first fold_presetn slope_rst_n slope_presetn \
                 no_arrival arrivals_apart
VIEW_BAD_DEPS  = $(VIEW_GOOD) checks/view_ports.py checks/view_ports.tcl flow/port_path.tcl tests/cases/view_ports_bad/make_bad.py
SDC_DRIVE      = at the SDC.s clock drive
DRIVE_50       = at 50 ps at the clocks

view-ports-fails: $(VIEW_BAD_CASES:%=$(VIEW_BAD)/%/caught)

# $(1) folder
define bad_folder
	@rm -rf $(1) && mkdir -p $(1)
	cp $(VIEW_GOOD) $(1)/
endef

# $(1) folder, $(2) pattern that every FAIL line matches, $(3) patterns of lines that must be found,
# separated by |&, $(4) pattern of a line that must not be found, or empty
define bad_caught
	! $(VIEW_COMPARE) --figures $(1) --report $(VIEW_SIGNOFF)/report.json > $(1)/view_ports.txt 2>&1 \
	    || { cat $(1)/view_ports.txt; echo "view-ports-fails: $(notdir $(1)) was not caught"; exit 1; }
	@grep -q '^view_ports: FAIL ' $(1)/view_ports.txt \
	    || { tail -5 $(1)/view_ports.txt; echo "view-ports-fails: $(notdir $(1)) failed without a FAIL line"; exit 1; }
	@! grep '^view_ports: FAIL ' $(1)/view_ports.txt | grep -vE -- "^view_ports: FAIL $(2)" \
	    || { echo "view-ports-fails: $(notdir $(1)) failed for another reason too"; exit 1; }
	@$(foreach pattern,$(subst |&, ,$(subst $(space),~,$(3))),grep -E -- "$(subst ~, ,$(pattern))" $(1)/view_ports.txt \
	    || { echo "view-ports-fails: $(notdir $(1)) lacks '$(subst ~, ,$(pattern))'"; exit 1; };) true
	@$(if $(4),! grep -E -- "$(4)" $(1)/view_ports.txt || { echo "view-ports-fails: $(notdir $(1)) has '$(4)'"; exit 1; })
	touch $(1)/caught
endef
space := $(subst ,, )

$(VIEW_BAD)/sdc_fld/caught: $(VIEW_BAD_DEPS)
	$(call bad_folder,$(@D))
	sed 's/^\(set_output_delay \)450\.0000\( .* -max .*fld_\)/\1452.0000\2/' \
	    $(VIEW_JUDGED)/$(DESIGN)_func_FF.sdc > $(@D)/$(DESIGN)_func_FF.sdc
	! cmp -s $(@D)/$(DESIGN)_func_FF.sdc $(VIEW_JUDGED)/$(DESIGN)_func_FF.sdc
	$(call view_timing,views,func_FF,$(VIEWS)/$(DESIGN).v,$(@D)/$(DESIGN)_func_FF.sdc,ps,$(call view_spef,FF),$(@D)/views_func_FF.txt,)
	$(call bad_caught,$(@D),func_FF.* fld_,FAIL func_FF fld_ setup: views .* more than 1 ps,)

$(VIEW_BAD)/scan_en_port/caught: $(VIEW_BAD_DEPS)
	$(call bad_folder,$(@D))
	sed '/^set_case_analysis 1 \[get_pins {.*\/SE}\]$$/d' \
	    $(VIEW_JUDGED)/$(DESIGN)_shift_SS.sdc > $(@D)/$(DESIGN)_shift_SS.sdc
	echo 'set_case_analysis 1 [get_ports {scan_en}]' >> $(@D)/$(DESIGN)_shift_SS.sdc
	$(call view_timing,views,shift_SS,$(VIEWS)/$(DESIGN).v,$(@D)/$(DESIGN)_shift_SS.sdc,ps,$(call view_spef,SS),$(@D)/views_shift_SS.txt,)
	$(call bad_caught,$(@D),shift_SS,FAIL shift_SS views: [1-9][0-9]* registers unclocked,)

$(VIEW_BAD)/written/caught: $(VIEW_BAD_DEPS) $(VIEW_WRITTEN)/$(DESIGN)_func_SS.lib
	$(call bad_folder,$(@D))
	$(call model_timing,func_SS,$(VIEW_WRITTEN)/$(DESIGN)_func_SS.lib,$(VIEW_JUDGED)/$(DESIGN)_func_SS.sdc,$(VIEW_PORTS)/views_func_SS.txt,$(@D)/model_func_SS.txt,)
	$(call bad_caught,$(@D),func_SS $(SDC_DRIVE): ,FAIL func_SS $(SDC_DRIVE): presetn setup: .* optimistic,)

$(VIEW_BAD)/shifted/caught: $(VIEW_BAD_DEPS)
	$(call bad_folder,$(@D))
	$(VIEW_MAKE_BAD) pick --flat $(VIEW_PORTS)/views_func_FF.txt --figures $(VIEW_PORTS)/model_func_FF.txt > $(@D)/shifted.pin
	read pin check < $(@D)/shifted.pin && $(VIEW_MAKE_BAD) shift --model $(VIEW_JUDGED)/$(DESIGN)_func_FF.lib \
	    --pin "$$pin" --check $$check --out $(@D)/$(DESIGN)_func_FF.lib
	$(call model_timing,func_FF,$(@D)/$(DESIGN)_func_FF.lib,$(VIEW_JUDGED)/$(DESIGN)_func_FF.sdc,$(VIEW_PORTS)/views_func_FF.txt,$(@D)/model_func_FF.txt,)
	! $(VIEW_COMPARE) --figures $(@D) --report $(VIEW_SIGNOFF)/report.json > $(@D)/view_ports.txt 2>&1 \
	    || { cat $(@D)/view_ports.txt; echo "view-ports-fails: shifted was not caught"; exit 1; }
	@read pin check < $(@D)/shifted.pin && line="view_ports: FAIL func_FF at the SDC's clock drive: $$pin $$check: " && \
	grep -F -- "$$line" $(@D)/view_ports.txt | grep -- '+[0-9.]* ps optimistic' \
	    || { echo "view-ports-fails: shifted lacks '$$line'"; exit 1; }; \
	! grep '^view_ports: FAIL ' $(@D)/view_ports.txt | grep -vF -- "$$line" \
	    || { echo "view-ports-fails: shifted failed for another reason too"; exit 1; }
	touch $(@D)/caught

$(VIEW_BAD)/fold_first/caught: $(VIEW_BAD_DEPS) $(VIEW_WRITTEN)/$(DESIGN)_shift_FF.lib
	$(call bad_folder,$(@D))
	$(VIEW_MAKE_BAD) fold --model $(VIEW_JUDGED)/$(DESIGN)_shift_FF.lib --written $(VIEW_WRITTEN)/$(DESIGN)_shift_FF.lib \
	    --pin rst_n --out $(@D)/$(DESIGN)_shift_FF.lib
	$(call model_timing,shift_FF,$(@D)/$(DESIGN)_shift_FF.lib,$(VIEW_JUDGED)/$(DESIGN)_shift_FF.sdc,$(VIEW_PORTS)/views50_shift_FF.txt,$(@D)/model50_shift_FF.txt,50)
	$(call bad_caught,$(@D),shift_FF $(DRIVE_50): rst_n setup (rise|fall): judged ,FAIL shift_FF $(DRIVE_50): rst_n setup (rise|fall): judged .* optimistic,)

# $(1) case, $(2) pin, $(3) clock: the bad model at both drives, of which only
# the judged figure at 50 ps fails. Its raw figure passes or fails with the
# layout's reset arrival: presetn's lies past the 10 ps bound in release
# 1.7's layouts even in the good models.
define bad_reset
	$(call model_timing,$(1),$(@D)/$(DESIGN)_$(1).lib,$(VIEW_JUDGED)/$(DESIGN)_$(1).sdc,$(VIEW_PORTS)/views_$(1).txt,$(@D)/model_$(1).txt,)
	$(call model_timing,$(1),$(@D)/$(DESIGN)_$(1).lib,$(VIEW_JUDGED)/$(DESIGN)_$(1).sdc,$(VIEW_PORTS)/views50_$(1).txt,$(@D)/model50_$(1).txt,50)
	$(call bad_caught,$(@D),$(1) $(DRIVE_50): $(2) setup (rise|fall): judged .* optimistic,FAIL $(1) $(DRIVE_50): $(2) setup (rise|fall): judged .* optimistic|&^  $(1) +$(2) +(rise|fall) +$(3) .* judged outside,)
endef
comma := ,

$(VIEW_BAD)/fold_presetn/caught: $(VIEW_BAD_DEPS) $(VIEW_WRITTEN)/$(DESIGN)_func_SS.lib
	$(call bad_folder,$(@D))
	$(VIEW_MAKE_BAD) fold --model $(VIEW_JUDGED)/$(DESIGN)_func_SS.lib --written $(VIEW_WRITTEN)/$(DESIGN)_func_SS.lib \
	    --pin presetn --clock pclk --at $(VIEW_PORTS)/model_func_SS.txt --out $(@D)/$(DESIGN)_func_SS.lib
	$(call bad_reset,func_SS,presetn,pclk)

$(VIEW_BAD)/slope_rst_n/caught: $(VIEW_BAD_DEPS)
	$(call bad_folder,$(@D))
	$(VIEW_MAKE_BAD) slope --model $(VIEW_JUDGED)/$(DESIGN)_func_SS.lib --pin rst_n --clock clk \
	    --at $(VIEW_PORTS)/model_func_SS.txt --to $(VIEW_PORTS)/model50_func_SS.txt --by 3 --out $(@D)/$(DESIGN)_func_SS.lib
	$(call bad_reset,func_SS,rst_n,clk)

$(VIEW_BAD)/slope_presetn/caught: $(VIEW_BAD_DEPS)
	$(call bad_folder,$(@D))
	$(VIEW_MAKE_BAD) slope --model $(VIEW_JUDGED)/$(DESIGN)_shift_SS.lib --pin presetn --clock pclk \
	    --at $(VIEW_PORTS)/model_shift_SS.txt --to $(VIEW_PORTS)/model50_shift_SS.txt --by 3 --out $(@D)/$(DESIGN)_shift_SS.lib
	$(call bad_reset,shift_SS,presetn,pclk)

$(VIEW_BAD)/no_arrival/caught: $(VIEW_BAD_DEPS)
	$(call bad_folder,$(@D))
	sed 's/^\(arrival pclk \S*\) .*/\1 none none/' $(VIEW_PORTS)/model50_func_SS.txt > $(@D)/model50_func_SS.txt
	! cmp -s $(@D)/model50_func_SS.txt $(VIEW_PORTS)/model50_func_SS.txt
	$(call bad_caught,$(@D),func_SS $(DRIVE_50): presetn setup (rise|fall): no arrival of pclk at the model.s pin,FAIL func_SS $(DRIVE_50): presetn setup (rise|fall): no arrival of pclk at the model.s pin,)

$(VIEW_BAD)/arrivals_apart/caught: $(VIEW_BAD_DEPS)
	$(call bad_folder,$(@D))
	awk '$$1 == "arrival" && $$2 == "clk" { $$4 = sprintf("%.6f", $$4 + 1) } { print }' \
	    $(VIEW_PORTS)/views50_func_FF.txt > $(@D)/views50_func_FF.txt
	! cmp -s $(@D)/views50_func_FF.txt $(VIEW_PORTS)/views50_func_FF.txt
	$(call bad_caught,$(@D),func_FF: clock clk arrives ,FAIL func_FF: clock clk arrives .* more than 0.5 ps apart,)
