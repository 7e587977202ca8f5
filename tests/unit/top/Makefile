# ============================================================================
# Makefile : top-level unit testbenches
# ============================================================================
ROOT      ?= $(abspath ../../..)
BUILD     ?= $(ROOT)/build/unit_top
SEED      ?= 1
VERILATOR ?= verilator
PYTHON    ?= python3
VFLAGS    := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint

RTL       := $(ROOT)/rtl
MODELS    := $(ROOT)/tb/models

INTAKE_SRC  := $(RTL)/vba_pkg.sv $(RTL)/vba_sram_256x128.sv $(MODELS)/fakeram_256x128.sv $(RTL)/vba_intake.sv
CONFIG_SRC  := $(RTL)/vba_pkg.sv $(RTL)/vba_config.sv
XBAR_SRC    := $(RTL)/vba_pkg.sv $(RTL)/vba_xbar.sv
RECORDS_SRC := $(RTL)/vba_pkg.sv $(RTL)/vba_clock_gate.sv $(MODELS)/ICGx1_ASAP7_75t_R.sv \
               $(MODELS)/fakeram_256x64.sv $(RTL)/vba_sram_256x64.sv $(RTL)/vba_records.sv

.PHONY: all intake config xbar records lint clean

all: intake config xbar records

intake:
	mkdir -p $(BUILD)/intake
	$(VERILATOR) $(VFLAGS) --top-module tb_intake -Mdir $(BUILD)/intake $(INTAKE_SRC) tb_intake.sv -o tb
	$(BUILD)/intake/tb +seed=$(SEED) +packets=1500

config:
	mkdir -p $(BUILD)/config
	$(VERILATOR) $(VFLAGS) --top-module tb_config -Mdir $(BUILD)/config $(CONFIG_SRC) tb_config.sv -o tb
	$(PYTHON) config_vectors.py 400 $(SEED) > $(BUILD)/config/vectors.txt
	$(BUILD)/config/tb +vectors=$(BUILD)/config/vectors.txt

xbar:
	mkdir -p $(BUILD)/xbar
	$(VERILATOR) $(VFLAGS) --top-module tb_xbar -Mdir $(BUILD)/xbar $(XBAR_SRC) tb_xbar.sv -o tb
	$(BUILD)/xbar/tb +verilator+seed+$(SEED)

records:
	mkdir -p $(BUILD)/records
	$(VERILATOR) $(VFLAGS) --top-module tb_records -Mdir $(BUILD)/records $(RECORDS_SRC) tb_records.sv -o tb
	$(BUILD)/records/tb +verilator+seed+$(SEED)

lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_intake $(INTAKE_SRC)
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_config $(CONFIG_SRC)
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_xbar $(XBAR_SRC)
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_records $(RECORDS_SRC)
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_dispatch $(RTL)/vba_pkg.sv $(RTL)/vba_dispatch.sv
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_reset_sync $(RTL)/vba_pkg.sv $(RTL)/vba_sync2.sv $(RTL)/vba_reset_sync.sv

clean:
	rm -rf $(BUILD)
