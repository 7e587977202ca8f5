# ============================================================================
# Makefile : walker lane unit testbench
# ============================================================================
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit/walker
SEED    ?= 1
PYTHON  ?= python3
RTL_DIR ?= $(ROOT)/rtl

RTL := $(addprefix $(RTL_DIR)/, vba_pkg.sv vba_hash.sv vba_walker_beat.sv vba_walker_ray.sv \
       vba_walker_band.sv vba_dda.sv vba_walker_filter.sv vba_walker.sv)

.PHONY: all lint run directed clean FORCE

all: run

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module vba_walker $(RTL)

# Rebuild when RTL_DIR changes
$(BUILD)/rtl_dir: FORCE
	mkdir -p $(BUILD)
	echo "$(RTL_DIR)" | cmp -s - $@ || echo "$(RTL_DIR)" > $@

$(BUILD)/obj/Vwalker_tb: $(RTL) walker_tb.sv $(BUILD)/rtl_dir
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module walker_tb \
	  --Mdir $(BUILD)/obj -o Vwalker_tb $(RTL) walker_tb.sv

run: $(BUILD)/obj/Vwalker_tb
	$(PYTHON) walker_golden.py gen $(SEED) $(BUILD)/stimulus_$(SEED).txt
	$(BUILD)/obj/Vwalker_tb +stimulus=$(BUILD)/stimulus_$(SEED).txt +log=$(BUILD)/events_$(SEED).log +seed=$(SEED)
	$(PYTHON) walker_golden.py check $(BUILD)/stimulus_$(SEED).txt $(BUILD)/events_$(SEED).log

# Directed cases of the speed-grade review; the checker runs even when the
# bench fails
directed: $(BUILD)/obj/Vwalker_tb
	$(PYTHON) walker_golden.py gen-directed $(BUILD)/directed.txt
	$(BUILD)/obj/Vwalker_tb +stimulus=$(BUILD)/directed.txt +log=$(BUILD)/directed.log +seed=$(SEED); \
	  bench=$$?; \
	  $(PYTHON) walker_golden.py check $(BUILD)/directed.txt $(BUILD)/directed.log; \
	  check=$$?; \
	  test $$bench -eq 0 && test $$check -eq 0

clean:
	rm -rf $(BUILD)
