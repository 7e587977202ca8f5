# ============================================================================
# Makefile : top-level unit testbenches
# ============================================================================
ROOT      ?= $(abspath ../../..)
BUILD     ?= $(ROOT)/build/unit_top
SEED      ?= 1
VERILATOR ?= verilator
YOSYS     ?= yosys
PYTHON    ?= python3
VFLAGS    := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint

RTL       := $(ROOT)/rtl
MODELS    := $(ROOT)/tb/models

INTAKE_SRC   := $(RTL)/vba_pkg.sv $(RTL)/vba_clock_gate.sv $(MODELS)/ICGx1_ASAP7_75t_R.sv \
                $(RTL)/vba_sram_256x128.sv $(MODELS)/fakeram_256x128.sv $(RTL)/vba_intake.sv
CONFIG_SRC   := $(RTL)/vba_pkg.sv $(RTL)/vba_config.sv
DISPATCH_SRC := $(RTL)/vba_pkg.sv $(RTL)/vba_dispatch.sv
XBAR_SRC     := $(RTL)/vba_pkg.sv $(RTL)/vba_xbar.sv
RECORDS_SRC  := $(RTL)/vba_pkg.sv $(RTL)/vba_clock_gate.sv $(MODELS)/ICGx1_ASAP7_75t_R.sv \
                $(MODELS)/fakeram_256x64.sv $(RTL)/vba_sram_256x64.sv $(RTL)/vba_records.sv
RESET_SRC    := $(RTL)/vba_pkg.sv $(RTL)/vba_sync2.sv $(RTL)/vba_reset_sync.sv
TOP_SRC      := $(RTL)/vba_pkg.sv $(filter-out $(RTL)/vba_pkg.sv,$(wildcard $(RTL)/*.sv)) $(wildcard $(MODELS)/*.sv)

.PHONY: all intake config dispatch xbar records reset_sync reset_depth ports lint clean

all: intake config dispatch xbar records reset_sync reset_depth ports

intake:
	mkdir -p $(BUILD)/intake
	$(VERILATOR) $(VFLAGS) --top-module tb_intake -Mdir $(BUILD)/intake $(INTAKE_SRC) tb_intake.sv -o tb
	$(BUILD)/intake/tb +seed=$(SEED) +packets=1500

config:
	mkdir -p $(BUILD)/config
	$(VERILATOR) $(VFLAGS) --top-module tb_config -Mdir $(BUILD)/config $(CONFIG_SRC) tb_config.sv -o tb
	$(PYTHON) config_vectors.py 400 $(SEED) > $(BUILD)/config/vectors.txt
	$(BUILD)/config/tb +vectors=$(BUILD)/config/vectors.txt

dispatch:
	mkdir -p $(BUILD)/dispatch
	$(VERILATOR) $(VFLAGS) --top-module tb_dispatch -Mdir $(BUILD)/dispatch $(DISPATCH_SRC) tb_dispatch.sv -o tb
	$(BUILD)/dispatch/tb +verilator+seed+$(SEED)

xbar:
	mkdir -p $(BUILD)/xbar
	$(VERILATOR) $(VFLAGS) --top-module tb_xbar -Mdir $(BUILD)/xbar $(XBAR_SRC) tb_xbar.sv -o tb
	$(BUILD)/xbar/tb +verilator+seed+$(SEED)

records:
	mkdir -p $(BUILD)/records
	$(VERILATOR) $(VFLAGS) --top-module tb_records -Mdir $(BUILD)/records $(RECORDS_SRC) tb_records.sv -o tb
	$(BUILD)/records/tb +verilator+seed+$(SEED)

reset_sync:
	mkdir -p $(BUILD)/reset_sync
	$(VERILATOR) $(VFLAGS) --top-module tb_reset_sync -Mdir $(BUILD)/reset_sync $(RESET_SRC) tb_reset_sync.sv -o tb
	$(BUILD)/reset_sync/tb

# The slices' units against the top's, through the whole top
reset_depth:
	mkdir -p $(BUILD)/reset_depth
	$(VERILATOR) $(VFLAGS) --top-module tb_reset_depth -Mdir $(BUILD)/reset_depth $(TOP_SRC) tb_reset_depth.sv -o tb
	$(BUILD)/reset_depth/tb

# Every top input other than clk and scan_en goes straight to flip-flops
ports:
	mkdir -p $(BUILD)/ports
	$(YOSYS) -q -l $(BUILD)/ports/yosys.log \
	  -p "read_slang --blackboxed-module vba_slice $(TOP_SRC) --top vba_top" \
	  -p "hierarchy -top vba_top; proc; flatten; opt_clean; opt_dff; opt_clean" \
	  -p "write_json $(BUILD)/ports/vba_top.json"
	$(PYTHON) port_registers.py $(BUILD)/ports/vba_top.json vba_top

lint:
	$(VERILATOR) --lint-only -Wall --top-module vba_top $(TOP_SRC)
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_intake $(INTAKE_SRC)
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_config $(CONFIG_SRC)
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_dispatch $(DISPATCH_SRC)
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_xbar $(XBAR_SRC)
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_records $(RECORDS_SRC)
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_reset_sync $(RESET_SRC)

clean:
	rm -rf $(BUILD)
