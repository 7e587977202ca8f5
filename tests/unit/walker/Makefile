# ============================================================================
# Makefile : walker lane unit testbench
# ============================================================================
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/unit/walker
SEED   ?= 1
PYTHON ?= python3

RTL := $(addprefix $(ROOT)/rtl/, vba_pkg.sv vba_hash.sv vba_walker_beat.sv vba_walker_ray.sv \
       vba_walker_band.sv vba_dda.sv vba_walker_filter.sv vba_walker.sv)

.PHONY: all lint run clean

all: run

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_walker $(RTL)

$(BUILD)/obj/Vwalker_tb: $(RTL) walker_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module walker_tb \
	  --Mdir $(BUILD)/obj -o Vwalker_tb $(RTL) walker_tb.sv

run: $(BUILD)/obj/Vwalker_tb
	$(PYTHON) walker_golden.py gen $(SEED) $(BUILD)/stimulus_$(SEED).txt
	$(BUILD)/obj/Vwalker_tb +stimulus=$(BUILD)/stimulus_$(SEED).txt +log=$(BUILD)/events_$(SEED).log +seed=$(SEED)
	$(PYTHON) walker_golden.py check $(BUILD)/stimulus_$(SEED).txt $(BUILD)/events_$(SEED).log

clean:
	rm -rf $(BUILD)
