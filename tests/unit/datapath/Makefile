# ===========================================================================
# Makefile  Datapath integration test with stand-in units
# ===========================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit-dp
LANES ?= 2

RTL := $(ROOT)/rtl/kkr_pkg.sv \
       $(ROOT)/rtl/kkr_icg.sv \
       $(ROOT)/rtl/kkr_sram.sv \
       $(ROOT)/rtl/kkr_rst_sync.sv \
       $(ROOT)/rtl/kkr_seq.sv \
       $(ROOT)/rtl/kkr_bank.sv \
       $(ROOT)/rtl/kkr_select.sv \
       $(ROOT)/rtl/kkr_pack.sv \
       $(ROOT)/rtl/kkr_fmt.sv \
       $(ROOT)/rtl/kkr.sv

STUBS  := stub_lane.sv stub_apb.sv stub_regs.sv stub_intake.sv
MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tb/models/fakeram7_256x256.sv

.PHONY: all run clean

all: run

$(BUILD)/lanes$(LANES)/Vtb_datapath: $(RTL) $(STUBS) $(MODELS) tb_datapath.sv
	mkdir -p $(BUILD)/lanes$(LANES)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 \
	  --top-module tb_datapath -GLANES=$(LANES) \
	  --Mdir $(BUILD)/lanes$(LANES) -o Vtb_datapath \
	  $(RTL) $(STUBS) $(MODELS) tb_datapath.sv

run: $(BUILD)/lanes$(LANES)/Vtb_datapath
	$< | tee $(BUILD)/lanes$(LANES)/run.log
	grep -q '^PASS' $(BUILD)/lanes$(LANES)/run.log

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# One frame through the real units (the APB slave is replaced by a list of
# core requests) against a case of the reference model
# ---------------------------------------------------------------------------

CASE     ?= point
RTL_ALL  := $(ROOT)/rtl/kkr_pkg.sv $(filter-out $(ROOT)/rtl/kkr_pkg.sv $(ROOT)/rtl/kkr_apb.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

.PHONY: field

$(BUILD)/field$(LANES)/Vtb_field: $(RTL_ALL) stub_apb_script.sv $(MODELS) tb_field.sv
	mkdir -p $(BUILD)/field$(LANES)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 \
	  --top-module tb_field -GLANES=$(LANES) \
	  --Mdir $(BUILD)/field$(LANES) -o Vtb_field \
	  $(RTL_ALL) stub_apb_script.sv $(MODELS) tb_field.sv

field: $(BUILD)/field$(LANES)/Vtb_field
	$< +case=$(CASE) | tee $(BUILD)/field$(LANES)/$(CASE).log
	grep -q '^PASS' $(BUILD)/field$(LANES)/$(CASE).log
