# ============================================================================
# Makefile : slice unit testbench in Verilator
# ============================================================================
ROOT   := $(abspath ../../..)
RTL    := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models
BUILD  ?= $(ROOT)/build/unit/slice
SEED   ?= 1

SOURCES := $(RTL)/vba_pkg.sv \
           $(RTL)/vba_hash.sv \
           $(RTL)/vba_clock_gate.sv \
           $(RTL)/vba_sram_256x128.sv \
           $(RTL)/vba_sram_256x64.sv \
           $(RTL)/vba_dda.sv \
           $(RTL)/vba_walker_beat.sv \
           $(RTL)/vba_walker_ray.sv \
           $(RTL)/vba_walker_band.sv \
           $(RTL)/vba_walker_filter.sv \
           $(RTL)/vba_walker.sv \
           $(RTL)/vba_subbank.sv \
           $(RTL)/vba_pool.sv \
           $(RTL)/vba_slice.sv \
           $(MODELS)/fakeram_256x128.sv \
           $(MODELS)/fakeram_256x64.sv \
           $(MODELS)/ICGx1_ASAP7_75t_R.sv \
           tb_slice.sv

# Registers start from random values, so the reset path is exercised.
run: $(BUILD)/Vtb_slice
	$(BUILD)/Vtb_slice +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(BUILD)/Vtb_slice: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique \
	  --top-module tb_slice -Mdir $(BUILD) -o Vtb_slice $(SOURCES)

clean:
	rm -rf $(BUILD)

.PHONY: run clean
