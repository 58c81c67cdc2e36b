# ===========================================================================
# Makefile  Unit tests of the intake, registers and APB bridge
# ===========================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit-per
RTL     := $(ROOT)/rtl
MODELS  := $(ROOT)/tb/models
HERE    := $(abspath .)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -j 4

RTL_FILES := $(RTL)/kkr_pkg.sv $(RTL)/kkr_sync.sv $(RTL)/kkr_rst_sync.sv \
             $(RTL)/kkr_icg.sv $(RTL)/kkr_sram.sv $(RTL)/kkr_regs.sv \
             $(RTL)/kkr_apb.sv $(RTL)/kkr_intake.sv
MODEL_FILES := $(MODELS)/ICGx1_ASAP7_75t_R.sv $(MODELS)/fakeram7_256x256.sv

LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

.PHONY: all intake regs apb elaborate

all: elaborate intake regs apb

# ---------------------------------------------------------------------------
# Intake against the Python model
# ---------------------------------------------------------------------------

intake:
	python3 $(HERE)/test_intake.py --build $(BUILD)/intake

# ---------------------------------------------------------------------------
# Register file, at both lane counts
# ---------------------------------------------------------------------------

regs:
	mkdir -p $(BUILD)/regs
	for lanes in 2 4; do \
	  $(VERILATE) --timescale 1ns/10ps --top-module tb_regs -GLANES=$$lanes \
	    --Mdir $(BUILD)/regs/obj_lanes$$lanes $(RTL_FILES) $(MODEL_FILES) $(HERE)/tb_regs.sv > $(BUILD)/regs_build_$$lanes.log 2>&1 || exit 1; \
	  $(BUILD)/regs/obj_lanes$$lanes/Vtb_regs | grep -v '^- ' || exit 1; \
	done

# ---------------------------------------------------------------------------
# Bridge, at several pclk periods and phases
# ---------------------------------------------------------------------------

APB_CLOCKS := 5.0:0.37 4.93:2.1 5.07:1.3 5.0:0.0

apb:
	mkdir -p $(BUILD)/apb
	for clock in $(APB_CLOCKS); do \
	  period=$${clock%%:*}; offset=$${clock##*:}; \
	  $(VERILATE) --timescale 1ns/1ps --top-module tb_apb -GPCLK_PERIOD=$$period -GPCLK_OFFSET=$$offset \
	    --Mdir $(BUILD)/apb/obj_$${period}_$${offset} $(RTL_FILES) $(MODEL_FILES) $(HERE)/tb_apb.sv > $(BUILD)/apb_build.log 2>&1 || exit 1; \
	  echo "pclk $$period ns, offset $$offset ns"; \
	  $(BUILD)/apb/obj_$${period}_$${offset}/Vtb_apb | grep -v '^- ' || exit 1; \
	done

# ---------------------------------------------------------------------------
# Elaboration in Yosys through slang
# ---------------------------------------------------------------------------

elaborate:
	mkdir -p $(BUILD)/yosys
	for top in kkr_intake kkr_regs kkr_apb; do \
	  yosys -q -p "read_liberty -lib $(LIBERTY); read_slang $(RTL_FILES) --top $$top; hierarchy -top $$top; proc; opt; check -assert" \
	    > $(BUILD)/yosys/$$top.log 2>&1 || { echo "$$top: elaboration failed"; exit 1; }; \
	  echo "$$top: elaborated"; \
	done
