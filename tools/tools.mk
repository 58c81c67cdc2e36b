# ---------------------------------------------------------------------------
# tools.mk  Command lines of synthesis, layout and equivalence
# ---------------------------------------------------------------------------

THREADS    ?= 4
LIB_DIR     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_TAGS     = LVT RVT SLVT
LIB_GROUPS  = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
              OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
              SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIBS   = $(foreach vt,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS))))
MACRO_LIB   = $(LIB_DIR)/fakeram7_256x256.lib

# ---------------------------------------------------------------------------
# Synthesis (gatesyn)
# ---------------------------------------------------------------------------

# $(1) result folder. The macro library goes last, since the first sets units.
define synthesize
	rm -rf $(1) && mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIB)" SYNTH_THREADS=$(THREADS) \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	    || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]|PROOF-001' $(1)/synth.log
endef

# ---------------------------------------------------------------------------
# Layout (laypnr)
# ---------------------------------------------------------------------------

# --no-guess stops a stage at a constraint that matches nothing; each stage's
# hook in tools/hooks names the checks by which it ends.
PNR = FLOW_HOOKS=tools/hooks laypnr --no-guess -exit

# Checks of the project's own make their verdict themselves.
PNR_CHECK = laypnr -exit

# $(1) stage script, $(2) log
define layout_stage
	$(PNR) $(1) > $(2) 2>&1 || { grep -v '^read ' $(2) | tail -30; exit 1; }
	@grep -E '^(floorplan|scan_swap|scan_stitch|spares|cts|eco):|^worst slack|^tns|^Design area|The run ends' $(2) || true
endef

# ---------------------------------------------------------------------------
# Equivalence (gatesyn ref, eqcheck)
# ---------------------------------------------------------------------------

# $(1) netlist, $(2) job folder, $(3) synthesis folder. eqcheck refuses inputs
# behind a symbolic link and in its own folder, so the job runs in the real
# path with its inputs one level below. The scan outputs leave both sides.
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top $(DESIGN) --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    --lib $(MACRO_LIB) --remove-port scan_out \
	    -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL) > $(2)/ref.log 2>&1 \
	    || { tail -20 $(2)/ref.log; exit 1; }
	python3 tools/strip_ports.py scan_out < $(1) > $(2)/in/net.v
	cp -r $(3)/stages $(2)/in/stages
	sed "s|LIBRARIES|$(foreach lib,$(SLOW_LIBS) $(MACRO_LIB),'$(lib)',)|; s|,]|]|" \
	    tools/eqcheck.yaml > $(2)/job.yaml
	cd $$(readlink -f $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -20 eqcheck.log; exit 1; }
	@grep Verdict $(2)/eqcheck.log
endef
