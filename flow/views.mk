# ---------------------------------------------------------------------------
# views.mk  Hand-off views of kkr, included by the Makefile
# ---------------------------------------------------------------------------

VIEWS     ?= $(BUILD)/views
VIEW_MODES = func shift
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v $(VIEW_MODES:%=_%.sdc) \
             _SS.lib _FF.lib _SS.spef _FF.spef)
VIEW_DEPS  = $(BUILD)/final.odb flow/views.tcl flow/corners.tcl flow/settings.tcl tools/hooks/views.tcl \
             $(STAMPS)/period.txt

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

# Each mode's constraints are written whole, driving cells included, with the
# port budgets resolved on the final layout. Every session that reads the
# functional SDC takes the grade's period from CLK_PERIOD_PS in the environment.
$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(VIEW_DEPS)
	VIEWS=$(VIEWS) VIEW_MODE=$* SDC=$< $(call layout_stage,flow/views.tcl,$(LOGS)/13_views_$*.log)

# The timing models count no driving cell into their arcs.
VIEW_MODEL_SDC = $(BUILD)/views_func.sdc

$(VIEW_MODEL_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# Each corner is written in a session that loads that corner alone.
$(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_SS.spef $(VIEWS)/$(DESIGN).lef &: $(VIEW_MODEL_SDC) $(VIEW_DEPS)
	CORNERS=slow VIEWS=$(VIEWS) VIEW_MODE=func SDC=$< \
	    $(call layout_stage,flow/views.tcl,$(LOGS)/13_views_SS.log)

$(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN)_FF.spef &: $(VIEW_MODEL_SDC) $(VIEW_DEPS)
	CORNERS=fast VIEWS=$(VIEWS) VIEW_MODE=func SDC=$< \
	    $(call layout_stage,flow/views.tcl,$(LOGS)/13_views_FF.log)

# The integrator's reading of the views, for the release record. The models
# are judged at the clock periods of the functional SDC view, which must give
# clk the grade's period, and against the port budgets of the limits.
.PHONY: view-summary view-summary-fails

VIEW_SUMMARY = python3 flow/view_summary.py --design $(DESIGN) --limits signoff/$(DESIGN).limits.toml

view-summary: $(VIEW_FILES) flow/view_summary.py
	$(VIEW_SUMMARY) --views $(VIEWS) --period clk $(CLK_PERIOD_PS) > $(BUILD)/view_summary.txt 2>&1 \
	    || { cat $(BUILD)/view_summary.txt; exit 1; }
	cat $(BUILD)/view_summary.txt

# The reading must stop on a Liberty model that ends early, and on views
# whose clk period is not the grade's.
view-summary-fails: $(VIEW_FILES) flow/view_summary.py
	@rm -rf $(BUILD)/views_cut && mkdir -p $(BUILD)/views_cut
	cp $(filter-out %_SS.lib %.gds %.spef,$(VIEW_FILES)) $(BUILD)/views_cut/
	ln -sf $(abspath $(VIEWS))/$(DESIGN)_SS.spef $(abspath $(VIEWS))/$(DESIGN)_FF.spef \
	    $(abspath $(VIEWS))/$(DESIGN).gds $(BUILD)/views_cut/
	head -n 3000 $(VIEWS)/$(DESIGN)_SS.lib > $(BUILD)/views_cut/$(DESIGN)_SS.lib
	! $(VIEW_SUMMARY) --views $(BUILD)/views_cut --period clk $(CLK_PERIOD_PS) \
	    > $(BUILD)/view_summary_fails.log 2>&1 || { cat $(BUILD)/view_summary_fails.log; exit 1; }
	grep 'view_summary: $(DESIGN)_SS.lib' $(BUILD)/view_summary_fails.log
	! $(VIEW_SUMMARY) --views $(VIEWS) --period clk 1 \
	    > $(BUILD)/view_summary_period.log 2>&1 || { cat $(BUILD)/view_summary_period.log; exit 1; }
	grep 'view_summary: $(DESIGN)_func.sdc: clock clk has period' $(BUILD)/view_summary_period.log
